// geo_clk half of the register bridge.
// A request level from the fab_clk side is served only after it has been seen low since reset or
// since the last acknowledge. The access goes to the top registers in one cycle or to a slice over
// cf_* as four byte beats on consecutive cycles, each read beat answered after a fixed round trip,
// and its read data and error bit are held while the acknowledge is raised. A request that falls
// before the acknowledge was abandoned by a fab_clk reset, so the access is finished, all four
// beats included, without an acknowledge.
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
  output logic [CF_BUS_ADDR_W-1:0] cf_addr,
  output logic [CF_BUS_W-1:0]  cf_wdata,
  input  logic [CF_BUS_W-1:0]  far_rdata,
  input  logic [CF_BUS_W-1:0]  near_rdata
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    SLICE_ACCESS,
    ACKNOWLEDGE
  } state_t;

  // The countdown runs from the first beat's request to the last beat's capture.
  localparam int ACCESS_EDGES = CF_ROUND_TRIP + CF_BEATS - 1;
  localparam int COUNT_W      = $clog2(ACCESS_EDGES);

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

  // Beats of a slice access
  // The first beat is issued with the start and the other three on the following edges. Read
  // beat k is captured CF_ROUND_TRIP edges after it was issued, in the last four counts.
  logic                 slice_start;
  logic                 next_beat;
  logic                 capture;
  logic                 slice_done;
  logic [CF_BYTE_W-1:0] beat;
  logic [CF_BYTE_W-1:0] next_byte;

  assign slice_start = start && !top_access;
  assign next_beat   = (state == SLICE_ACCESS) && (countdown > COUNT_W'(CF_ROUND_TRIP - 1));
  assign capture     = (state == SLICE_ACCESS) && (countdown < COUNT_W'(CF_BEATS));
  assign slice_done  = (state == SLICE_ACCESS) && (countdown == '0);
  assign next_byte   = beat + 1'b1;

  // Slice request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cf_sel <= '0;
      cf_we  <= 1'b0;
      cf_re  <= 1'b0;
      beat   <= '0;
    end else if (slice_start) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        cf_sel[slice] <= (region == 4'(slice + 1));
      end
      cf_we <= hold_write;
      cf_re <= !hold_write;
      beat  <= '0;
    end else if (next_beat) begin
      beat <= next_byte;
    end else begin
      cf_sel <= '0;
      cf_we  <= 1'b0;
      cf_re  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_start) begin
      cf_addr  <= {hold_addr[7:2], CF_BYTE_W'(0)};
      cf_wdata <= hold_wdata[CF_BUS_W-1:0];
    end else if (next_beat) begin
      cf_addr  <= {hold_addr[7:2], next_byte};
      cf_wdata <= hold_wdata[next_byte * CF_BUS_W +: CF_BUS_W];
    end
  end

  // Answers of columns 1 and 2 are taken from the spine's late copy
  logic near_slice;

  always_ff @(posedge clk) begin
    if (slice_start) begin
      near_slice <= (region <= 4'(NEAR_SLICES));
    end
  end

  // Access state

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
              countdown <= COUNT_W'(ACCESS_EDGES - 1);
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

  assign answer_enable = (start && top_access) || capture;

  scu_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (answer_enable),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  // Read beats arrive least significant byte first and shift in from the top.
  always_ff @(posedge answer_clk) begin
    if (capture) begin
      ack_rdata <= {near_slice ? near_rdata : far_rdata, ack_rdata[31:CF_BUS_W]};
      ack_error <= 1'b0;
    end else begin
      ack_rdata <= reg_rdata;
      ack_error <= reg_unmapped;
    end
  end

endmodule
