// Simulation model of the ASAP7 platform SRAM fakeram_256x64
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // A write replaces the word. The platform's own model ORs it into the old word, which would
  // leave the previous batch's survivors in a reused bank.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
