// Core reset synchronizer

module tlp_reset_sync #(
  parameter int REGIONS = 4,
  parameter int PIPE_STAGES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic [REGIONS-1:0] rst
);

  logic                                     released;
  logic [REGIONS-1:0][PIPE_STAGES-1:0]      pipe;

  // Sample the asynchronous reset
  tlp_sync #(
    .STAGES (3)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  // Pipeline one copy per region
  // Every region sees the same number of stages, so all units leave reset at one edge.
  always_ff @(posedge clk) begin
    for (int region = 0; region < REGIONS; region++) begin
      pipe[region][0] <= !released;
      for (int stage = 1; stage < PIPE_STAGES; stage++) begin
        pipe[region][stage] <= pipe[region][stage-1];
      end
    end
  end

  // Drive the region resets
  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      rst[region] = pipe[region][PIPE_STAGES-1];
    end
  end

endmodule
