// Event counters

module tlp_counters (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  cnt_clear,

  input  logic [7:0][1:0]       enq_count,
  input  logic [7:0][1:0]       grant_count,
  input  logic [7:0]            hold_order,
  input  logic [7:0]            hold_credit,
  input  logic [3:0]            park,
  input  logic [3:0]            reissue,
  input  logic [1:0]            drop_count,

  output logic [40:0][31:0]     count
);

  logic [40:0][1:0] increment;
  logic [40:0]      enable;
  logic [40:0]      gated_clk;

  // Map events to counters
  always_comb begin
    for (int queue = 0; queue < 8; queue++) begin
      increment[4*queue]   = enq_count[queue];
      increment[4*queue+1] = grant_count[queue];
      increment[4*queue+2] = {1'b0, hold_order[queue]};
      increment[4*queue+3] = {1'b0, hold_credit[queue]};
    end
    for (int group = 0; group < 4; group++) begin
      increment[32+group] = {1'b0, park[group]};
      increment[36+group] = {1'b0, reissue[group]};
    end
    increment[40] = drop_count;
  end

  for (genvar index = 0; index < 41; index++) begin : g_counter

    logic [31:0] value;

    // Gate the clock on events
    // Reset and clear open the gate as well, since these flops see no other edge.
    assign enable[index] = rst || cnt_clear || increment[index] != 2'd0;

    tlp_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable[index]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk[index])
    );

    // Count and wrap
    always_ff @(posedge gated_clk[index]) begin
      if (rst || cnt_clear) begin
        value <= '0;
      end else begin
        value <= value + 32'(increment[index]);
      end
    end

    assign count[index] = value;

  end

endmodule
