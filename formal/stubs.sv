// Free stand-ins for the units that a replay proof cuts away. Every output is left undriven, and
// the proof script turns each undriven bit into a free input that may change in every cycle, so
// these stand for any behaviour of the real unit.

module scu_replay_reader
  import scu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              start,
  input  logic                              start_bank,
  input  logic [WORD_ADDR_W-1:0]            last_word,
  input  logic                              go,
  input  logic [1:0][WORDS-1:0]             word_map,
  input  logic [1:0]                        bank_nonempty,
  input  logic [1:0][WORD_ADDR_W-1:0]       first_word,
  output logic [1:0]                        read_en,
  output logic [WORD_ADDR_W-1:0]            read_address,
  input  logic [1:0][WORD_BITS-1:0]         read_data,
  output logic                              busy,
  output logic [LANES-1:0]                  send_valid,
  output logic [LANES*INDEX_W-1:0]          send_index,
  output logic                              done,
  output logic                              last_read
);

  // A reader sends only in the cycle after its go input was high, as the real one does. Without
  // this the sequencer's FIFO could be overrun by transfers that no slice can send.
  logic                   allowed;
  logic [LANES-1:0]       any_valid;

  always_ff @(posedge clk) begin
    allowed <= rst_n && go;
  end

  assign send_valid = any_valid & {LANES{allowed}};

endmodule

module scu_slice_cull
  import scu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANES-1:0]     in_valid,
  input  logic [LANES-1:0]     in_keep,
  input  logic [BOX_BUS_W-1:0] in_box,
  input  logic [BOX_W-1:0]     act_bound,
  input  logic [BOX_W-1:0]     act_finer_bound,
  input  logic                 act_finer_en,
  input  logic [COORD_W-1:0]   act_origin_x,
  input  logic [COORD_W-1:0]   act_origin_y,
  input  logic [SCALE_W-1:0]   act_scale_x,
  input  logic [SCALE_W-1:0]   act_scale_y,
  output logic [LANES-1:0]     pass
);
endmodule

module scu_slice_regs
  import scu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic                 read,
  input  logic [CF_ADDR_W-1:0] address,
  input  logic [CF_BYTE_W-1:0] byte_index,
  input  logic [CF_BUS_W-1:0]  write_data,
  input  logic                 load,
  input  logic [2:0]           status,
  output logic [CF_BUS_W-1:0]  read_data,
  output logic [BOX_W-1:0]     act_bound,
  output logic [BOX_W-1:0]     act_finer_bound,
  output logic                 act_finer_en,
  output logic [COORD_W-1:0]   act_origin_x,
  output logic [COORD_W-1:0]   act_origin_y,
  output logic [SCALE_W-1:0]   act_scale_x,
  output logic [SCALE_W-1:0]   act_scale_y
);
endmodule

module scu_sram_256x64
  import scu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   write_en,
  input  logic [WORD_ADDR_W-1:0] write_address,
  input  logic [WORD_BITS-1:0]   write_data,
  input  logic                   read_en,
  input  logic [WORD_ADDR_W-1:0] read_address,
  output logic [WORD_BITS-1:0]   read_data
);
endmodule

module scu_float_to_fixed
  import scu_pkg::*;
(
  input  logic               clk,
  input  logic [31:0]        in_value,
  output logic [COORD_W-1:0] out_floor,
  output logic [COORD_W-1:0] out_ceil,
  output logic               out_nan
);
endmodule

module scu_vis_assembler
  import scu_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LANES-1:0]        far_valid,
  input  logic                    far_first,
  input  logic                    far_bank,
  input  logic [BEAT_W-1:0]       far_beat,
  input  logic [LANES*SLICES-1:0] pass_aligned,
  input  logic                    mask_event,
  input  logic                    mask_bank,
  input  logic [7:0]              mask_value,
  output logic [LANES-1:0]        e_vis_valid,
  output logic [LANES*8-1:0]      e_vis,
  output logic [INDEX_W-1:0]      e_vis_idx,
  output logic [7:0]              seen0,
  output logic [7:0]              seen1
);
endmodule

module scu_ahb_slave #(
  parameter int SLICES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        req,
  output logic [11:2] hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        geo_rst_n
);
endmodule

module scu_reg_bridge
  import scu_pkg::*;
#(
  parameter int SLICES        = 8,
  parameter int CF_ROUND_TRIP = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     req,
  input  logic [11:2]              hold_addr,
  input  logic                     hold_write,
  input  logic [31:0]              hold_wdata,
  output logic                     ack,
  output logic [31:0]              ack_rdata,
  output logic                     ack_error,
  output logic                     reg_write,
  output logic [CF_ADDR_W-1:0]     reg_addr,
  output logic [CF_DATA_W-1:0]     reg_wdata,
  input  logic [CF_DATA_W-1:0]     reg_rdata,
  input  logic                     reg_unmapped,
  output logic [SLICES-1:0]        cf_sel,
  output logic                     cf_we,
  output logic                     cf_re,
  output logic [CF_BUS_ADDR_W-1:0] cf_addr,
  output logic [CF_BUS_W-1:0]      cf_wdata,
  input  logic [CF_BUS_W-1:0]      far_rdata,
  input  logic [CF_BUS_W-1:0]      near_rdata
);
endmodule

// The only gated registers left are the bitmask writer's, and each of them holds unless the
// beat is valid or reset is low, which is the gate's enable, so a free-running clock gives them
// the same values.
module scu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
