// Staging clock gate left open

module tlp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Load the slot at every step
  // Only entry data sits behind these gates, and no count reads it.
  assign gated_clk = clk;

endmodule
