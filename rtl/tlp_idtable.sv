// Requester ID table

module tlp_idtable (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic [1:0]      inc_valid,
  input  logic [1:0][4:0] inc_bucket,
  input  logic [1:0]      dec_valid,
  input  logic [1:0][4:0] dec_bucket,

  output logic [31:0]     zero
);

  logic [31:0]      bucket_clock;
  logic [31:0]      bucket_enable;
  logic [31:0][1:0] increment;
  logic [31:0][1:0] decrement;

  // Match updates to buckets
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      increment[b] = {1'b0, inc_valid[0] && inc_bucket[0] == 5'(b)} + {1'b0, inc_valid[1] && inc_bucket[1] == 5'(b)};
      decrement[b] = {1'b0, dec_valid[0] && dec_bucket[0] == 5'(b)} + {1'b0, dec_valid[1] && dec_bucket[1] == 5'(b)};
      bucket_enable[b] = rst || increment[b] != decrement[b];
    end
  end

  // Count each bucket under its own clock gate
  for (genvar b = 0; b < 32; b++) begin : bucket
    logic [7:0] count;
    logic [7:0] count_next;
    logic       count_zero;

    tlp_clock_gate u_gate (
      .clk       (clk),
      .enable    (bucket_enable[b]),
      .scan_en   (scan_en),
      .gated_clk (bucket_clock[b])
    );

    assign count_next = count + {6'd0, increment[b]} - {6'd0, decrement[b]};

    always_ff @(posedge bucket_clock[b]) begin
      if (rst) begin
        count <= 8'd0;
        count_zero <= 1'b1;
      end else begin
        count <= count_next;
        count_zero <= count_next == 8'd0;
      end
    end

    assign zero[b] = count_zero;

    // Check counter range
    no_underflow: assert property (@(posedge clk) disable iff (rst) {1'b0, count} + {7'd0, increment[b]} >= {7'd0, decrement[b]});
    no_overflow: assert property (@(posedge clk) disable iff (rst) {1'b0, count} + {7'd0, increment[b]} <= 9'd255 + {7'd0, decrement[b]});
  end

endmodule
