// Scan shift through every chain of a netlist, one clock at a time
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int      CHAINS      = `SCAN_CHAINS;
  localparam int      CLOCKS      = 2;
  localparam realtime HALF_PERIOD = 5ns;
  localparam int      SHOWN       = 5;

  logic [CLOCKS-1:0] clock   = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .geo_clk   (clock[0]),
    .geo_rst_n (1'b1),
`ifdef SCAN_FAB_CLK
    .fab_clk   (clock[1]),
    .fab_rst_n (1'b1),
`endif
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  string clock_name [CLOCKS] = '{"geo_clk", "fab_clk"};
  int    chain_clock  [CHAINS];
  int    chain_length [CHAINS];
  bit    sent [CHAINS][$];
  int    compared   [CHAINS];
  int    mismatches [CHAINS];
  int    unknowns   [CHAINS];

  // Chain table
  task automatic read_table(string path);
    int    file;
    int    index;
    string name;
    int    length;
    bit    seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain table %s", path);
    while ($fscanf(file, "%d %s %d", index, name, length) == 3) begin
      if (index < 0 || index >= CHAINS) $fatal(1, "chain %0d is outside scan_out", index);
      if (seen[index]) $fatal(1, "chain %0d is listed twice", index);
      seen[index] = 1;
      chain_clock[index] = -1;
      for (int c = 0; c < CLOCKS; c++) begin
        if (clock_name[c] == name) chain_clock[index] = c;
      end
      if (chain_clock[index] < 0) $fatal(1, "chain %0d has an unknown clock %s", index, name);
      chain_length[index] = length;
    end
    $fclose(file);
    foreach (seen[i]) begin
      if (!seen[i]) $fatal(1, "chain %0d is missing from %s", i, path);
    end
`ifndef SCAN_FAB_CLK
    foreach (chain_clock[i]) begin
      if (chain_clock[i] != 0) $fatal(1, "chain %0d is on %s, which this netlist lacks", i, clock_name[chain_clock[i]]);
    end
`endif
  endtask

  // Shift the chains of one clock while the other clock stands still, so a flop on the wrong clock
  // holds its bit and shows as a mismatch. Every chain is shifted for twice its length, and the
  // second half of the stream must come out delayed by the length and inverted once per flop.
  task automatic shift_clock(int c);
    int longest;
    int cycles;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (chain_clock[i] == c && chain_length[i] > longest) longest = chain_length[i];
    end
    if (longest == 0) return;
    cycles = 2 * longest + 16;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (chain_clock[i] != c) continue;
        if (cycle >= chain_length[i]) begin
          logic expected;
          expected = sent[i][cycle - chain_length[i]] ^ chain_length[i][0];
          compared[i]++;
          if ($isunknown(scan_out[i])) unknowns[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (mismatches[i] <= SHOWN) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i], expected);
            end
          end
        end
        sent[i].push_back($urandom_range(1));
        scan_in[i] = sent[i][cycle];
      end
      #(HALF_PERIOD) clock[c] = 1'b1;
      #(HALF_PERIOD) clock[c] = 1'b0;
    end
  endtask

  initial begin
    string table_path;
    int    failed;

    if (!$value$plusargs("chains=%s", table_path)) $fatal(1, "no +chains=TABLE");
    read_table(table_path);

    #(HALF_PERIOD);
    for (int c = 0; c < CLOCKS; c++) shift_clock(c);

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d %s length %0d %s: %0d bits compared, %0d mismatches, %0d unknown",
               i, clock_name[chain_clock[i]], chain_length[i],
               chain_length[i][0] ? "inverting" : "non-inverting",
               compared[i], mismatches[i], unknowns[i]);
      if (mismatches[i] != 0 || compared[i] < chain_length[i]) failed++;
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
