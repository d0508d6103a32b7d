// Slice register block. Software writes the programmed set over the register bus, and a beat that
// carries a load copies it into the active set, which the cull datapath uses. The copy lands at the
// edge that moves the load beat out of the input register, so in that one cycle the datapath is
// given the programmed set directly and the load beat is judged with the new set like every beat
// after it. The bus carries one byte of a word a cycle, so a write stores its byte into the addressed
// register and a read returns the addressed byte a cycle after the request, and zero in every other
// cycle. Registers hold 24 bits, so a write of byte 3 changes nothing.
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

  localparam int FIELDS       = SLICE_SET_REGS - 1;
  localparam int FIELD_W      = 4;
  localparam int FIELD_BYTES  = COORD_W / CF_BUS_W;

  logic [COORD_W-1:0] programmed [FIELDS];
  logic               programmed_finer_en;
  logic [COORD_W-1:0] active [FIELDS];
  logic               active_finer_en;

  // Programmed set
  logic programmed_enable;
  logic programmed_clk;

  assign programmed_enable = write || !rst_n;

  scu_clock_gate u_programmed_gate (
    .clk       (clk),
    .enable    (programmed_enable),
    .scan_en   (scan_en),
    .gated_clk (programmed_clk)
  );

  always_ff @(posedge programmed_clk) begin
    if (!rst_n) begin
      for (int field = 0; field < FIELDS; field++) begin
        programmed[field] <= '0;
      end
      programmed_finer_en <= 1'b0;
    end else if (write) begin
      for (int field = 0; field < FIELDS; field++) begin
        for (int lane = 0; lane < FIELD_BYTES; lane++) begin
          if (address == CF_ADDR_W'(field) && byte_index == CF_BYTE_W'(lane)) begin
            programmed[field][lane * CF_BUS_W +: CF_BUS_W] <= write_data;
          end
        end
      end
      if (address == SR_CONTROL && byte_index == '0) begin
        programmed_finer_en <= write_data[0];
      end
    end
  end

  // Active set
  logic active_enable;
  logic active_clk;

  assign active_enable = load || !rst_n;

  scu_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (active_enable),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      for (int field = 0; field < FIELDS; field++) begin
        active[field] <= '0;
      end
      active_finer_en <= 1'b0;
    end else if (load) begin
      active          <= programmed;
      active_finer_en <= programmed_finer_en;
    end
  end

  // Set seen by the datapath
  logic [COORD_W-1:0] current [FIELDS];
  logic               current_finer_en;

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      current[field] = load ? programmed[field] : active[field];
    end
  end

  assign current_finer_en = load ? programmed_finer_en : active_finer_en;

  for (genvar field = 0; field < BOX_FIELDS; field++) begin : g_bound
    assign act_bound[field * COORD_W +: COORD_W]       = current[int'(SR_XLO) + field];
    assign act_finer_bound[field * COORD_W +: COORD_W] = current[int'(SR_FINER_XLO) + field];
  end

  assign act_finer_en = current_finer_en;
  assign act_origin_x = current[int'(SR_ORIGIN_X)];
  assign act_origin_y = current[int'(SR_ORIGIN_Y)];
  assign act_scale_x  = current[int'(SR_SCALE_X)];
  assign act_scale_y  = current[int'(SR_SCALE_Y)];

  // Read back
  function automatic logic [CF_DATA_W-1:0] widen(input logic [COORD_W-1:0] value,
                                                 input logic [FIELD_W-1:0] field);
    if (field >= SR_SCALE_X[FIELD_W-1:0]) begin
      return CF_DATA_W'(value);
    end
    return {{(CF_DATA_W - COORD_W){value[COORD_W-1]}}, value};
  endfunction

  logic [CF_DATA_W-1:0] read_value;

  always_comb begin
    read_value = '0;
    case (address[CF_ADDR_W-1:FIELD_W])
      2'b00: read_value = widen(programmed[address[FIELD_W-1:0]], address[FIELD_W-1:0]);
      2'b01: begin
        if (address == SR_CONTROL) begin
          read_value = CF_DATA_W'(programmed_finer_en);
        end
      end
      2'b10: read_value = widen(active[address[FIELD_W-1:0]], address[FIELD_W-1:0]);
      default: begin
        if (address == SR_ACTIVE + SR_CONTROL) begin
          read_value = CF_DATA_W'(active_finer_en);
        end
        if (address == SR_STATUS) begin
          read_value = CF_DATA_W'(status);
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read ? read_value[byte_index * CF_BUS_W +: CF_BUS_W] : '0;
    end
  end

endmodule
