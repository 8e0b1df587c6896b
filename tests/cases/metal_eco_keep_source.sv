// Test input: a module whose patch assigns a signal that it does not declare, for scripts/metal_eco_keep.py
module keep_case (
  input  logic a,
  input  logic b,
  output logic y
);
  logic order_pass;

  assign order_pass = a & b;
  assign y = order_pass;
endmodule
