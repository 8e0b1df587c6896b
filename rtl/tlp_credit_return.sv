// Header credit return

module tlp_credit_return (
  input  logic            clk,
  input  logic            rst,

  input  logic [7:0][1:0] pop,
  input  logic [1:0]      holdback,

  output logic [15:0]     ing_cr_count
);

  logic [7:0][1:0] pop_taken;
  logic [7:0][7:0] owed;
  logic [7:0][7:0] available;
  logic [7:0][1:0] send;
  logic [7:0]      held;

  // Hold posted returns of a VC near its stamp limit
  assign held = {4'b0000, holdback[1], 2'b00, holdback[0]};

  // Send up to three returns per queue
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      available[q] = owed[q] + {6'd0, pop_taken[q]};
      send[q] = 2'd3;
      if (available[q] < 8'd3) begin
        send[q] = available[q][1:0];
      end
      if (held[q]) begin
        send[q] = 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_taken <= '0;
      owed <= '0;
      ing_cr_count <= 16'd0;
    end else begin
      pop_taken <= pop;
      for (int q = 0; q < 8; q++) begin
        owed[q] <= available[q] - {6'd0, send[q]};
        ing_cr_count[2*q +: 2] <= send[q];
      end
    end
  end

  // Check owed returns stay within the credits of a queue
  for (genvar q = 0; q < 8; q++) begin : queue
    owed_in_range: assert property (@(posedge clk) disable iff (rst) owed[q] <= 8'd128);
  end

endmodule
