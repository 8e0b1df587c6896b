// Counter gate miter, reference against mutant

module counter_gate_miter #(
  parameter int CHECK   = 1,
  parameter int COUNTER = 31
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            cnt_clear,
  input  logic [7:0][1:0] enq_count,
  input  logic [7:0][1:0] grant_count,
  input  logic [7:0]      hold_order,
  input  logic [7:0]      hold_credit,
  input  logic [3:0]      park,
  input  logic [3:0]      reissue,
  input  logic [1:0]      drop_count
);

  logic              first_step = 1'b1;
  logic [40:0][31:0] count_reference;
  logic [40:0][31:0] count_mutant;
  logic              reached;

  // Instantiate both copies on the same inputs
  // Each copy keeps the RTL's gate wrapper and the ICG's simulation model, a latch that is open while
  // clk is low and an AND of clk with the latched enable. The solver's step is the global clock, and clk
  // is free at each step like every input, so the gates see any clock waveform and inputs that change
  // at any time between edges. scan_en is left free too.
  tlp_counters u_reference (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cnt_clear   (cnt_clear),
    .enq_count   (enq_count),
    .grant_count (grant_count),
    .hold_order  (hold_order),
    .hold_credit (hold_credit),
    .park        (park),
    .reissue     (reissue),
    .drop_count  (drop_count),
    .count       (count_reference)
  );

  tlp_counters_mutant u_mutant (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cnt_clear   (cnt_clear),
    .enq_count   (enq_count),
    .grant_count (grant_count),
    .hold_order  (hold_order),
    .hold_credit (hold_credit),
    .park        (park),
    .reissue     (reissue),
    .drop_count  (drop_count),
    .count       (count_mutant)
  );

  // Start in reset
  // Counters hold any value before the first clk edge, so every claim waits for the reset to act.
  // Reset and clear may come at any later step.
  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (rst);
    end
  end

  // Compare the chosen counter
  always_comb begin
    if (CHECK == 1 && !first_step) begin
      count_equal: assert (count_mutant[COUNTER] == count_reference[COUNTER]);
    end
  end

  // Reach an edge that only the mutant's gate passes
  // The claim that counter 31 of the mutant never loads a count that is not 0 while the reference's
  // gate is shut must fail, which shows that the mutation acts within the inputs.
  assign reached = u_mutant.gated_clk[31] && !u_reference.gated_clk[31] && count_reference[31] != 32'd0;

  always_comb begin
    if (CHECK == 2 && !first_step) begin
      unreached: assert (!reached);
    end
  end

endmodule
