// Register file clock gate

module tlp_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Drive the 25 fF clock pin with a strong gate
  // An x1 gate gives over 300 ps of slew into the pin at SS, and the x5 keeps the 60 ps limit at TT.
  ICGx5_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
