// Bus crossing between the clock domains

module handshake_bus_crossing #(
  parameter int WIDTH = 8
) (
  input  logic             clk_core,
  input  logic [WIDTH-1:0] d,
  input  logic [WIDTH-1:0] unsettled,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] previous;

  // Remember the value before the last clk_core edge
  always_ff @(posedge clk_core) begin
    previous <= d;
  end

  // Show any value while a recent change is on its way
  // A bus path settles within one clk_core period, and its bits may arrive in any order, so a
  // destination edge within that time may take any mix. The handshake must never sample it then.
  assign q = d != previous ? unsettled : d;

endmodule
