// Clock gate with its output left undriven, which the proof's script makes
// free: the gated clocks may tick or not in any cycle.

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
