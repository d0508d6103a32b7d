// Control outputs of scu_top after both resets, from an unknown start
`timescale 1ns/1ps
module xcheck_top_tb;

  localparam realtime GEO_PERIOD       = 0.909ns;
  localparam realtime FAB_PERIOD       = 2.5ns;
  localparam realtime FAB_PHASE        = 0.37ns;
  localparam int      GEO_RESET_CYCLES = 16;
  localparam int      FAB_RESET_CYCLES = 4;
  localparam int      IDLE_CYCLES      = 200;
  localparam int      SHOWN            = 5;

  logic geo_clk   = 1'b0;
  logic fab_clk   = 1'b0;
  logic geo_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  logic       w_ready;
  logic [1:0] e_vis_valid;
  logic [1:0] e_rep_valid;
  logic       e_rep_eob;
  logic       hreadyout;
  logic       hresp;

  always #(GEO_PERIOD / 2) geo_clk = ~geo_clk;

  initial begin
    #(FAB_PHASE);
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // Inputs idle from power-up
  scu_top dut (
    .geo_clk      (geo_clk),
    .fab_clk      (fab_clk),
    .geo_rst_n    (geo_rst_n),
    .fab_rst_n    (fab_rst_n),
    .w_valid      (1'b0),
    .w_ready      (w_ready),
    .w_tri_en     ('0),
    .w_last       (1'b0),
    .w_pos        ('0),
    .e_vis_valid  (e_vis_valid),
    .e_vis        (),
    .e_vis_idx    (),
    .e_rep_valid  (e_rep_valid),
    .e_rep_idx    (),
    .e_rep_casc   (),
    .e_rep_eob    (e_rep_eob),
    .e_rep_credit ('0),
    .hsel         (1'b0),
    .haddr        ('0),
    .htrans       ('0),
    .hwrite       (1'b0),
    .hsize        ('0),
    .hwdata       ('0),
    .hready       (1'b1),
    .hreadyout    (hreadyout),
    .hrdata       (),
    .hresp        (hresp),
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

  // Each reset is held for its minimum length and released on a falling edge of its own clock. The
  // outputs of that clock are sampled on that edge and every falling edge after it.
  bit geo_done;
  bit fab_done;

  initial begin
    repeat (GEO_RESET_CYCLES) @(posedge geo_clk);
    @(negedge geo_clk);
    geo_rst_n = 1'b1;
    repeat (IDLE_CYCLES) begin
      note("w_ready", $isunknown(w_ready), $sformatf("%b", w_ready));
      note("e_vis_valid", $isunknown(e_vis_valid), $sformatf("%b", e_vis_valid));
      note("e_rep_valid", $isunknown(e_rep_valid), $sformatf("%b", e_rep_valid));
      note("e_rep_eob", $isunknown(e_rep_eob), $sformatf("%b", e_rep_eob));
      @(negedge geo_clk);
    end
    geo_done = 1'b1;
  end

  initial begin
    repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    while (!geo_done) begin
      note("hreadyout", $isunknown(hreadyout), $sformatf("%b", hreadyout));
      note("hresp", $isunknown(hresp), $sformatf("%b", hresp));
      @(negedge fab_clk);
    end
    fab_done = 1'b1;
  end

  initial begin
    int failed;

    wait (geo_done && fab_done);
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
