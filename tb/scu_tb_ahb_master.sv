// AHB-Lite master for the register port, with a protocol monitor
module scu_tb_ahb_master (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);
  import scu_tb_common::*;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;
  localparam logic [2:0] WORD   = 3'b010;
  localparam int TIMEOUT_CYCLES = 4000;

  typedef struct {
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
  } request_t;

  typedef struct {
    ahb_status_t status;
    logic [31:0] rdata;
    int          waits;
    longint      end_cycle;
  } response_t;

  request_t  requests[$];
  response_t responses[$];

  longint cycle = 0;
  longint address_cycle = -1;
  bit     busy = 0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = WORD;
    hwdata = '0;
  end

  always @(posedge fab_clk)
    cycle <= cycle + 1;

  // Request list
  function automatic void add(logic [1:0] trans, logic write, logic [11:0] addr,
                              logic [2:0] size, logic [31:0] wdata);
    request_t request;
    request.trans = trans;
    request.write = write;
    request.addr  = addr;
    request.size  = size;
    request.wdata = wdata;
    requests.push_back(request);
  endfunction

  function automatic void drive_address(int index);
    if (index < requests.size()) begin
      hsel   = 1'b1;
      htrans = requests[index].trans;
      haddr  = requests[index].addr;
      hwrite = requests[index].write;
      hsize  = requests[index].size;
    end else begin
      hsel   = 1'b0;
      htrans = IDLE;
      haddr  = '0;
      hwrite = 1'b0;
      hsize  = WORD;
    end
  endfunction

  // Runs the request list with pipelined address and data phases
  task automatic run();
    int        issued;
    int        in_data;
    int        stalled;
    response_t blank;

    busy      = 1'b1;
    responses = {};
    blank.status    = AHB_ABANDONED;
    blank.rdata     = '0;
    blank.waits     = 0;
    blank.end_cycle = -1;
    foreach (requests[i])
      responses.push_back(blank);

    issued  = 0;
    in_data = -1;
    stalled = 0;
    @(negedge fab_clk);
    drive_address(issued);

    while (issued < requests.size() || in_data >= 0) begin
      @(posedge fab_clk);

      // A fab_clk reset abandons the transfer in flight and the rest of the list.
      if (fab_rst_n !== 1'b1)
        break;

      if (hreadyout === 1'b1) begin
        if (in_data >= 0) begin
          responses[in_data].status    = (hresp === 1'b1) ? AHB_ERROR : AHB_OKAY;
          responses[in_data].rdata     = hrdata;
          responses[in_data].end_cycle = cycle;
        end
        in_data = -1;
        if (issued < requests.size()) begin
          in_data       = issued;
          address_cycle = cycle;
          issued++;
        end
        stalled = 0;
      end else begin
        if (in_data >= 0)
          responses[in_data].waits++;
        stalled++;
        if (stalled > TIMEOUT_CYCLES) begin
          error($sformatf("AHB transfer to %h hangs for %0d fab_clk cycles", requests[in_data].addr, stalled));
          break;
        end
      end

      @(negedge fab_clk);
      if (in_data >= 0 && requests[in_data].write)
        hwdata = requests[in_data].wdata;
      else
        hwdata = '0;
      drive_address(issued);
    end

    @(negedge fab_clk);
    drive_address(requests.size());
    hwdata   = '0;
    requests = {};
    busy     = 1'b0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output ahb_status_t status);
    add(NONSEQ, 1'b1, addr, WORD, data);
    run();
    status = responses[0].status;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output ahb_status_t status);
    add(NONSEQ, 1'b0, addr, WORD, '0);
    run();
    status = responses[0].status;
    data   = responses[0].rdata;
  endtask

  // Protocol monitor
  int  reset_edges = 0;
  bit  reset_seen = 0;
  bit  data_phase = 0;
  bit  data_read = 0;
  bit  first_error = 0;

  always @(posedge fab_clk) begin
    if (fab_rst_n !== 1'b1) begin
      if (reset_edges >= 1 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        error($sformatf("hreadyout %b hresp %b during fab_rst_n", hreadyout, hresp));
      reset_edges <= reset_edges + 1;
      reset_seen  <= 1'b1;
      data_phase  <= 1'b0;
      data_read   <= 1'b0;
      first_error <= 1'b0;
    end else begin
      reset_edges <= 0;
      if (reset_seen) begin
        if ($isunknown({hreadyout, hresp, hrdata}))
          error($sformatf("unknown AHB output: hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
        if (first_error && !(hreadyout === 1'b1 && hresp === 1'b1))
          error("ERROR response not completed in its second cycle");
        if (hreadyout === 1'b1 && hresp === 1'b1 && !first_error)
          error("ERROR response without its first cycle");
        if (hreadyout === 1'b0 && !data_phase)
          error("hreadyout low outside the data phase of a transfer");
        if (hrdata !== '0 && !(data_read && hreadyout === 1'b1 && hresp === 1'b0))
          error($sformatf("hrdata %h outside the last cycle of an OKAY read", hrdata));
        first_error <= hreadyout === 1'b0 && hresp === 1'b1;
      end
      if (hreadyout === 1'b1) begin
        data_phase <= hsel && htrans[1];
        data_read  <= hsel && htrans[1] && !hwrite;
      end
    end
  end

endmodule
