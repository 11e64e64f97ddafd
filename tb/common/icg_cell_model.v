// ============================================================================
// icg_cell_model.v   Behavioural model of the kit's clock gate cell
// ============================================================================
`timescale 1ns/1ps

/* verilator lint_off LATCH */
module ICGx1_ASAP7_75t_L (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable_latched;

  // Latch open while CLK is low
  always @(*)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
/* verilator lint_on LATCH */
