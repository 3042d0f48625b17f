// ============================================================================
// asw_clock_gate.sv -- clock gate wrapper around the kit's ICG cell
// ============================================================================

module asw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_enable,
  output logic gated_clk
);

  // The reset opens the gate so that a synchronous reset reaches the
  // registers behind it even when the unit is idle or stalled.
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
