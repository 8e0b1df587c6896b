// Ingress and classification

module tlp_ingress (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [1:0]           ing_valid,
  input  logic [51:0]          ing_desc0,
  input  logic [51:0]          ing_desc1,
  output logic                 ing_ready,

  output logic [7:0][1:0]      wr_valid,
  output logic [7:0][63:0]     wr_entry0,
  output logic [63:0]          wr_entry1,

  output logic [1:0][1:0]      idt_inc_valid,
  output logic [1:0][1:0][4:0] idt_inc_bucket,

  input  logic [7:0][1:0]      pop,

  input  logic [1:0]           posted_head_valid,
  input  logic [1:0][11:0]     posted_head_stamp,
  input  logic [1:0]           park_posted_valid,
  input  logic [1:0][11:0]     park_posted_stamp,
  output logic [1:0]           holdback,

  output logic                 err_type,
  output logic                 err_full,
  output logic [1:0]           drop_count
);

  localparam logic [11:0] HOLDBACK_SPAN = 12'd1792;

  // Port registers
  logic [1:0]       port_valid;
  logic [1:0][51:0] port_desc;

  // Classification per lane
  logic [1:0][3:0]  kind;
  logic [1:0]       vc;
  logic [1:0][15:0] requester;
  logic [1:0]       posted;
  logic [1:0]       uio;
  logic [1:0]       reserved;
  logic [1:0][2:0]  queue;
  logic [1:0][4:0]  bucket;
  logic [1:0]       full;
  logic [1:0]       take;
  logic [1:0]       take_posted;
  logic [1:0]       take_uio;
  logic [1:0][11:0] stamp;

  // Queue occupancy seen by ingress
  logic [7:0][1:0]  pop_taken;
  logic [7:0][7:0]  held;
  logic [7:0]       held_full;
  logic [7:0]       held_last;
  logic [7:0][1:0]  enqueue;
  logic [7:0][3:0]  held_low_sum;
  logic [7:0][7:0]  held_next;

  // Stamp counters
  logic [1:0][11:0] posted_sequence;
  logic [11:0]      uio_sequence;
  logic [1:0][1:0]  posted_taken;

  // Classify stage registers
  logic [1:0][63:0] entry;
  logic [7:0]       first_from_lane1;
  logic [1:0][4:0]  bucket_taken;

  // Hold-back spans
  logic [1:0][11:0] head_span;
  logic [1:0][11:0] park_span;

  // Take ingress beats
  // The ready follows the region reset itself, so that it falls and rises at the edge at which the reset changes.
  assign ing_ready = !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 2'b00;
    end else begin
      port_valid[0] <= ing_valid[0];
      port_valid[1] <= ing_valid[1] && ing_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (ing_valid[0]) begin
      port_desc[0] <= ing_desc0;
    end
    if (ing_valid[1]) begin
      port_desc[1] <= ing_desc1;
    end
  end

  // Decode type, queue and bucket
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      kind[l] = port_desc[l][51:48];
      vc[l] = port_desc[l][47];
      requester[l] = port_desc[l][44:29];
      posted[l] = kind[l] <= 4'd1;
      uio[l] = kind[l] == 4'd8 || kind[l] == 4'd9;
      reserved[l] = kind[l] >= 4'd10;
      bucket[l] = requester[l][4:0] ^ requester[l][9:5] ^ requester[l][14:10] ^ {4'd0, requester[l][15]};
      queue[l] = {1'b0, vc[l], 1'b0} + {2'b00, vc[l]};
      if (kind[l] >= 4'd2 && kind[l] <= 4'd5) begin
        queue[l] = queue[l] + 3'd1;
      end
      if (kind[l] == 4'd6 || kind[l] == 4'd7) begin
        queue[l] = queue[l] + 3'd2;
      end
      if (kind[l] == 4'd8) begin
        queue[l] = 3'd6;
      end
      if (kind[l] == 4'd9) begin
        queue[l] = 3'd7;
      end
    end
  end

  // Flag queues at 127 and 128 entries
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      held_full[q] = held[q][7];
      held_last[q] = held[q] == 8'd127;
    end
  end

  // Drop reserved types and headers for full queues
  assign full[0] = held_full[queue[0]];
  assign take[0] = port_valid[0] && !reserved[0] && !full[0];
  assign full[1] = held_full[queue[1]] || (held_last[queue[1]] && take[0] && queue[0] == queue[1]);
  assign take[1] = port_valid[1] && !reserved[1] && !full[1];
  assign take_posted = take & posted;
  assign take_uio = take & uio;

  // Stamp lanes in order
  assign stamp[0] = uio[0] ? uio_sequence : posted_sequence[vc[0]];
  always_comb begin
    stamp[1] = posted_sequence[vc[1]];
    if (take_posted[0] && vc[0] == vc[1]) begin
      stamp[1] = posted_sequence[vc[1]] + 12'd1;
    end
    if (uio[1]) begin
      stamp[1] = uio_sequence + {11'd0, take_uio[0]};
    end
  end

  // Advance stamp counters
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      posted_taken[v] = {1'b0, take_posted[0] && vc[0] == 1'(v)} + {1'b0, take_posted[1] && vc[1] == 1'(v)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      posted_sequence <= '0;
      uio_sequence <= 12'd0;
    end else begin
      posted_sequence[0] <= posted_sequence[0] + {10'd0, posted_taken[0]};
      posted_sequence[1] <= posted_sequence[1] + {10'd0, posted_taken[1]};
      uio_sequence <= uio_sequence + {11'd0, take_uio[0]} + {11'd0, take_uio[1]};
    end
  end

  // Count entries per queue
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      enqueue[q] = {1'b0, take[0] && queue[0] == 3'(q)} + {1'b0, take[1] && queue[1] == 3'(q)};
    end
  end

  // Step held counts by entries in less entries out
  // The entries in settle late, so the upper six bits are prepared for a carry, a borrow and
  // neither, and the sum of the two low bits picks one.
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      held_low_sum[q] = {2'b00, held[q][1:0]} + {2'b00, enqueue[q]} - {2'b00, pop_taken[q]};
      case (held_low_sum[q][3:2])
        2'b01: held_next[q] = {held[q][7:2] + 6'd1, held_low_sum[q][1:0]};
        2'b11: held_next[q] = {held[q][7:2] - 6'd1, held_low_sum[q][1:0]};
        default: held_next[q] = {held[q][7:2], held_low_sum[q][1:0]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_taken <= '0;
      held <= '0;
    end else begin
      pop_taken <= pop;
      held <= held_next;
    end
  end

  // Register classified entries
  always_ff @(posedge clk) begin
    if (take[0]) begin
      entry[0] <= {stamp[0], port_desc[0]};
    end
    if (take[1]) begin
      entry[1] <= {stamp[1], port_desc[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= '0;
      first_from_lane1 <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        wr_valid[q] <= {enqueue[q] == 2'd2, enqueue[q] != 2'd0};
        first_from_lane1[q] <= !(take[0] && queue[0] == 3'(q));
      end
    end
  end

  // Steer entries to queue write ports
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      wr_entry0[q] = first_from_lane1[q] ? entry[1] : entry[0];
    end
  end

  assign wr_entry1 = entry[1];

  // Count posted headers in the ID tables
  always_ff @(posedge clk) begin
    if (rst) begin
      idt_inc_valid <= '0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        idt_inc_valid[v][0] <= take_posted[0] && vc[0] == 1'(v);
        idt_inc_valid[v][1] <= take_posted[1] && vc[1] == 1'(v);
      end
    end
  end

  always_ff @(posedge clk) begin
    bucket_taken <= bucket;
  end

  assign idt_inc_bucket[0] = bucket_taken;
  assign idt_inc_bucket[1] = bucket_taken;

  // Report drops
  always_ff @(posedge clk) begin
    if (rst) begin
      err_type <= 1'b0;
      err_full <= 1'b0;
      drop_count <= 2'd0;
    end else begin
      err_type <= |(port_valid & reserved);
      err_full <= |(port_valid & ~reserved & full);
      drop_count <= {1'b0, port_valid[0] && !take[0]} + {1'b0, port_valid[1] && !take[1]};
    end
  end

  // Detect posted hold-back per VC
  // The oldest live posted write gives the largest span, so each candidate is compared alone.
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      head_span[v] = posted_sequence[v] - posted_head_stamp[v];
      park_span[v] = posted_sequence[v] - park_posted_stamp[v];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      holdback <= 2'b00;
    end else begin
      for (int v = 0; v < 2; v++) begin
        holdback[v] <= (posted_head_valid[v] && head_span[v] >= HOLDBACK_SPAN) || (park_posted_valid[v] && park_span[v] >= HOLDBACK_SPAN);
      end
    end
  end

  // Check lane order
  lanes_ordered: assert property (@(posedge clk) disable iff (rst) !port_valid[1] || port_valid[0]);

endmodule
