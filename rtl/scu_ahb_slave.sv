// AHB-Lite slave on fab_clk and the fab_clk half of the register bridge.
// A transfer that passes the decode is held in fab_clk registers and raised as a request level,
// which the geo_clk half acknowledges once the access is done. Bad sizes, misaligned or unmapped
// addresses and a geo_clk side in reset end with the two-cycle ERROR response, and every other
// transfer waits until the acknowledge arrives.
module scu_ahb_slave
  import scu_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AHB-Lite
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

  // Bridge, towards geo_clk
  output logic        req,
  output logic [11:2] hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,

  // Bridge, from geo_clk
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        geo_rst_n
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT_ACK,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;

  // Synchronizers
  // The acknowledge copy resets to 1, so that after a fab_clk reset no request is raised until
  // the geo_clk side's acknowledge has really been seen low.
  logic ack_seen;
  logic geo_running;

  scu_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (ack),
    .out   (ack_seen)
  );

  scu_sync #(.RESET_VALUE(1'b0)) u_geo_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (geo_rst_n),
    .out   (geo_running)
  );

  // Address phase and decode
  logic       address_phase;
  logic [3:0] region;
  logic       mapped;
  logic       decode_error;

  assign address_phase = hsel && hready && htrans[1] && hreadyout;
  assign region        = haddr[11:8];
  assign mapped        = (region <= 4'(SLICES));
  assign decode_error  = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || !mapped;

  // Holding registers
  logic hold_enable;
  logic hold_clk;

  assign hold_enable = address_phase || ((state == REQUEST) && !req);

  scu_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (address_phase) begin
      hold_addr  <= haddr[11:2];
      hold_write <= hwrite;
    end
    if (state == REQUEST) begin
      hold_wdata <= hwdata;
    end
  end

  // Transfer state
  // The geo_clk reset is judged only once the acknowledge has been seen low, since both
  // synchronizers then hold real samples after a fab_clk reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      req       <= 1'b0;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else begin
      hrdata <= '0;
      case (state)
        REQUEST: begin
          if (!ack_seen) begin
            if (!geo_running) begin
              state     <= ERROR_FIRST;
              hresp     <= 1'b1;
            end else begin
              state     <= WAIT_ACK;
              req       <= 1'b1;
            end
          end
        end
        WAIT_ACK: begin
          if (!geo_running) begin
            state     <= ERROR_FIRST;
            req       <= 1'b0;
            hresp     <= 1'b1;
          end else if (ack_seen) begin
            req       <= 1'b0;
            if (ack_error) begin
              state     <= ERROR_FIRST;
              hresp     <= 1'b1;
            end else begin
              state     <= DONE;
              hreadyout <= 1'b1;
              hrdata    <= hold_write ? '0 : ack_rdata;
            end
          end
        end
        ERROR_FIRST: begin
          state     <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        default: begin
          if (address_phase) begin
            hreadyout <= 1'b0;
            if (decode_error) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state <= REQUEST;
              hresp <= 1'b0;
            end
          end else begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
