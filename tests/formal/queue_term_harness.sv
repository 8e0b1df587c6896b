// Staging table terms of one queue

module queue_term_harness #(
  parameter int HEAD_DEPTH = 2,
  parameter int CHECK      = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  wr_valid,
  input  logic [63:0] wr_entry0,
  input  logic [63:0] wr_entry1,
  input  logic [1:0]  pop
);

  logic        first_step = 1'b1;
  logic [1:0]  head_valid;
  logic [63:0] head_entry0;
  logic [63:0] head_entry1;
  logic        not_empty;
  logic [1:0]  enq_count;
  logic [1:0]  write_count;
  logic [1:0]  head_count;
  logic [7:0]  held;
  logic        reached;

  tlp_queue #(
    .HEAD_DEPTH (HEAD_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .wr_valid    (wr_valid),
    .wr_entry0   (wr_entry0),
    .wr_entry1   (wr_entry1),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_entry0 (head_entry0),
    .head_entry1 (head_entry1),
    .not_empty   (not_empty),
    .enq_count   (enq_count)
  );

  // Start in reset
  // Registers hold any value before the first edge, so every claim waits for the reset to act.
  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (rst);
    end
  end

  // Count the entries that the queue holds
  assign write_count = {1'b0, wr_valid[0]} + {1'b0, wr_valid[1]};
  assign head_count = {1'b0, head_valid[0]} + {1'b0, head_valid[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 8'd0;
    end else begin
      held <= held + {6'd0, write_count} - {6'd0, pop};
    end
  end

  // Keep the port rules of the queue
  // Lane 1 writes only with lane 0, a pop takes valid heads alone, and the queue is never sent more
  // than its 128 credits. Reset may come at any step.
  always_comb begin
    if (!rst) begin
      assume (!wr_valid[1] || wr_valid[0]);
      assume (pop <= head_count);
      assume ({1'b0, held} + {7'd0, write_count} <= 9'd128);
    end
  end

  // Prove the return operand below three
  // Term (3, 0) of the delayed arrival table, and every other term whose return operand is 3, can
  // then never be set, whatever the other operand is.
  always_comb begin
    if (CHECK == 1 && !first_step) begin
      return_below_three: assert (!u_queue.return_decoded[3]);
    end
  end

  // Prove the staging input at most four
  // Term (4, 6) of the ring total table, and every other term whose staging input operand is 5 or
  // more, can then never be set.
  always_comb begin
    if (CHECK == 2 && !first_step) begin
      ring_in_within_four: assert ((u_queue.ring_in_decoded[0] >> 5) == 16'd0 && (u_queue.ring_in_decoded[1] >> 5) == 16'd0
                                   && (u_queue.ring_in_decoded[2] >> 5) == 16'd0);
    end
  end

  // Reach the live terms next to them
  // The claim that the chosen term is never set must fail, which shows that the port rules leave it in.
  always_comb begin
    case (CHECK)
      3:       reached = u_queue.return_decoded[2] && u_queue.delay_count == 2'd2;
      4:       reached = u_queue.ring_in_decoded[0][4];
      5:       reached = u_queue.stage_decoded[4] && u_queue.ring_in_decoded[0][2];
      default: reached = 1'b0;
    endcase
  end

  always_comb begin
    if (CHECK >= 3 && !first_step) begin
      unreached: assert (!reached);
    end
  end

endmodule
