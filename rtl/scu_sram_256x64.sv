// One survivor bitmask bank: the 256 x 64 platform SRAM with a write port and a read port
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

  // Port arbitration, the write wins
  logic                   access;
  logic [WORD_ADDR_W-1:0] address;

  assign access  = write_en || read_en;
  assign address = write_en ? write_address : read_address;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (access),
    .we_in   (write_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // The writer and the replay reader of one bank never meet in a working system. The check starts
  // once a reset has been seen, because a gate-level run powers the request registers up at random.
  // The reset serves the check alone.
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(write_en && read_en))
        else $error("scu_sram_256x64: write and read requested in one cycle, the read is dropped");
    end
  end
`endif

endmodule
