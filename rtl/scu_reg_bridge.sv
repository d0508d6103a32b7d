// geo_clk half of the register bridge.
// A request level from the fab_clk side is served only after it has been seen low since reset or
// since the last acknowledge. The access goes to the top registers in one cycle or to a slice over
// cf_* with a fixed round trip, and its read data and error bit are held while the acknowledge is
// raised. A request that falls before the acknowledge was abandoned by a fab_clk reset, so the
// access is finished without an acknowledge.
module scu_reg_bridge
  import scu_pkg::*;
#(
  parameter int SLICES        = 8,
  // Edges from the cf_* request register to the capture of the spine's read data
  parameter int CF_ROUND_TRIP = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // From the fab_clk side, held while req is high
  input  logic                 req,
  input  logic [11:2]          hold_addr,
  input  logic                 hold_write,
  input  logic [31:0]          hold_wdata,

  // To the fab_clk side
  output logic                 ack,
  output logic [31:0]          ack_rdata,
  output logic                 ack_error,

  // Top registers
  output logic                 reg_write,
  output logic [CF_ADDR_W-1:0] reg_addr,
  output logic [CF_DATA_W-1:0] reg_wdata,
  input  logic [CF_DATA_W-1:0] reg_rdata,
  input  logic                 reg_unmapped,

  // Slice register bus
  output logic [SLICES-1:0]    cf_sel,
  output logic                 cf_we,
  output logic                 cf_re,
  output logic [CF_ADDR_W-1:0] cf_addr,
  output logic [CF_DATA_W-1:0] cf_wdata,
  input  logic [CF_DATA_W-1:0] cf_rdata
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    SLICE_ACCESS,
    ACKNOWLEDGE
  } state_t;

  localparam int COUNT_W = $clog2(CF_ROUND_TRIP);

  state_t             state;
  logic               request;
  logic [COUNT_W-1:0] countdown;
  logic               abandoned;

  scu_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (req),
    .out   (request)
  );

  // Decode
  logic       start;
  logic       top_access;
  logic [3:0] region;

  assign start      = (state == IDLE) && request;
  assign region     = hold_addr[11:8];
  assign top_access = (region == 4'd0);

  assign reg_write = start && top_access && hold_write;
  assign reg_addr  = hold_addr[7:2];
  assign reg_wdata = hold_wdata;

  // Slice request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cf_sel <= '0;
      cf_we  <= 1'b0;
      cf_re  <= 1'b0;
    end else if (start && !top_access) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        cf_sel[slice] <= (region == 4'(slice + 1));
      end
      cf_we <= hold_write;
      cf_re <= !hold_write;
    end else begin
      cf_sel <= '0;
      cf_we  <= 1'b0;
      cf_re  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !top_access) begin
      cf_addr  <= hold_addr[7:2];
      cf_wdata <= hold_wdata;
    end
  end

  // Access state
  logic slice_done;

  assign slice_done = (state == SLICE_ACCESS) && (countdown == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= WAIT_LOW;
      ack       <= 1'b0;
      countdown <= '0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request) begin
            if (top_access) begin
              state <= ACKNOWLEDGE;
              ack   <= 1'b1;
            end else begin
              state     <= SLICE_ACCESS;
              countdown <= COUNT_W'(CF_ROUND_TRIP - 1);
              abandoned <= 1'b0;
            end
          end
        end
        SLICE_ACCESS: begin
          if (slice_done) begin
            if (abandoned || !request) begin
              state <= IDLE;
            end else begin
              state <= ACKNOWLEDGE;
              ack   <= 1'b1;
            end
          end else begin
            countdown <= countdown - 1'b1;
            if (!request) begin
              abandoned <= 1'b1;
            end
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Answer holding registers
  // They keep no reset, so an answer already acknowledged stays intact while a geo_clk reset
  // races the fab_clk side's capture of it.
  logic answer_enable;
  logic answer_clk;

  assign answer_enable = (start && top_access) || slice_done;

  scu_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (answer_enable),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (slice_done) begin
      ack_rdata <= cf_rdata;
      ack_error <= 1'b0;
    end else begin
      ack_rdata <= reg_rdata;
      ack_error <= reg_unmapped;
    end
  end

endmodule
