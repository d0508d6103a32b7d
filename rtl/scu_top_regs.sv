// Top registers on the geo_clk register bus
module scu_top_regs
  import scu_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Register access
  input  logic                 write,
  input  logic [CF_ADDR_W-1:0] addr,
  input  logic [CF_DATA_W-1:0] wdata,
  output logic [CF_DATA_W-1:0] rdata,
  output logic                 unmapped,

  // Apply
  output logic [7:0]           enable,
  output logic                 apply_pending,
  input  logic                 apply_taken,
  input  logic [7:0]           active_enable,

  // Status sources
  input  logic [3:0]           bank_states,
  input  logic [1:0]           queue_count,
  input  logic                 replay_busy,
  input  logic                 w_ready,
  input  logic [1:0]           bank_read,
  input  logic [5:0]           credits,

  // Counter events
  input  logic                 batch_closed,
  input  logic                 eob_sent,
  input  logic [1:0]           survivors_sent
);

  localparam logic [CF_ADDR_W-1:0] ID            = 6'h00;
  localparam logic [CF_ADDR_W-1:0] ENABLE        = 6'h01;
  localparam logic [CF_ADDR_W-1:0] APPLY         = 6'h02;
  localparam logic [CF_ADDR_W-1:0] ACTIVE_ENABLE = 6'h03;
  localparam logic [CF_ADDR_W-1:0] STATUS        = 6'h04;
  localparam logic [CF_ADDR_W-1:0] BATCHES       = 6'h05;
  localparam logic [CF_ADDR_W-1:0] REPLAYED      = 6'h06;
  localparam logic [CF_ADDR_W-1:0] SURVIVORS     = 6'h07;

  localparam logic [7:0] SLICE_MASK = 8'((1 << SLICES) - 1);

  logic [31:0] batches;
  logic [31:0] replayed;
  logic [31:0] survivors;

  // Programmed registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
    end else if (write && (addr == ENABLE)) begin
      enable <= wdata[7:0] & SLICE_MASK;
    end
  end

  // A write of APPLY in the cycle that a first beat takes the pending request has no effect,
  // because the request was already pending when it arrived.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
    end else if (apply_taken) begin
      apply_pending <= 1'b0;
    end else if (write && (addr == APPLY) && wdata[0]) begin
      apply_pending <= 1'b1;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batches   <= '0;
      replayed  <= '0;
      survivors <= '0;
    end else begin
      batches   <= batches + batch_closed;
      replayed  <= replayed + eob_sent;
      survivors <= survivors + 32'(survivors_sent);
    end
  end

  // Read mux
  always_comb begin
    rdata    = '0;
    unmapped = 1'b0;
    case (addr)
      ID:            rdata = {16'h5343, 8'h00, 8'(SLICES)};
      ENABLE:        rdata = {24'h0, enable};
      APPLY:         rdata = {31'h0, apply_pending};
      ACTIVE_ENABLE: rdata = {24'h0, active_enable};
      STATUS:        rdata = {10'h0, credits, 6'h0, bank_read, w_ready, replay_busy, queue_count, bank_states};
      BATCHES:       rdata = batches;
      REPLAYED:      rdata = replayed;
      SURVIVORS:     rdata = survivors;
      default:       unmapped = 1'b1;
    endcase
  end

endmodule
