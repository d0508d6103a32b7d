// Control outputs of scu_slice after reset, from an unknown start
`timescale 1ns/1ps
module xcheck_slice_tb;

  localparam realtime GEO_PERIOD       = 0.909ns;
  localparam int      GEO_RESET_CYCLES = 16;
  localparam int      IDLE_CYCLES      = 200;
  localparam int      SHOWN            = 5;

  logic geo_clk   = 1'b0;
  logic geo_rst_n = 1'b0;

  logic [1:0] ps_pass;
  logic [1:0] rp_valid;
  logic       rp_done;
  logic       rp_lastrd;

  always #(GEO_PERIOD / 2) geo_clk = ~geo_clk;

  // Inputs idle from power-up
  scu_slice dut (
    .geo_clk      (geo_clk),
    .geo_rst_n    (geo_rst_n),
    .bx_valid     ('0),
    .bx_first     (1'b0),
    .bx_last      (1'b0),
    .bx_load      (1'b0),
    .bx_keep      ('0),
    .bx_bank      (1'b0),
    .bx_beat      ('0),
    .bx_box       ('0),
    .ps_pass      (ps_pass),
    .cf_sel       (1'b0),
    .cf_we        (1'b0),
    .cf_re        (1'b0),
    .cf_addr      ('0),
    .cf_wdata     ('0),
    .cf_rdata     (),
    .rp_start     (1'b0),
    .rp_bank      (1'b0),
    .rp_last_word ('0),
    .rp_go        (1'b0),
    .rp_valid     (rp_valid),
    .rp_idx       (),
    .rp_done      (rp_done),
    .rp_lastrd    (rp_lastrd),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  int samples  [string];
  int unknowns [string];

  task automatic note(string name, bit unknown, string value);
    samples[name]++;
    if (unknown) begin
      unknowns[name]++;
      if (unknowns[name] <= SHOWN) $display("%0.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  // The reset is held for its minimum length and released on a falling edge. The outputs are
  // sampled on that edge and every falling edge after it. The top ORs every slice's read data and
  // replay indices, so those of an idle slice must be known too. They are read through the
  // instance so that their widths follow the slice.
  initial begin
    int failed;

    repeat (GEO_RESET_CYCLES) @(posedge geo_clk);
    @(negedge geo_clk);
    geo_rst_n = 1'b1;
    repeat (IDLE_CYCLES) begin
      note("ps_pass", $isunknown(ps_pass), $sformatf("%b", ps_pass));
      note("rp_valid", $isunknown(rp_valid), $sformatf("%b", rp_valid));
      note("rp_done", $isunknown(rp_done), $sformatf("%b", rp_done));
      note("rp_lastrd", $isunknown(rp_lastrd), $sformatf("%b", rp_lastrd));
      note("cf_rdata", $isunknown(dut.cf_rdata), $sformatf("%h", dut.cf_rdata));
      note("rp_idx", $isunknown(dut.rp_idx), $sformatf("%h", dut.rp_idx));
      @(negedge geo_clk);
    end

    failed = 0;
    foreach (samples[name]) begin
      $display("%s: %0d samples, %0d unknown", name, samples[name], unknowns.exists(name) ? unknowns[name] : 0);
      if (unknowns.exists(name)) failed++;
    end
    if (samples.size() != 6) failed++;
    if (failed != 0) begin
      $error("%0d control outputs unknown after reset", failed);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
