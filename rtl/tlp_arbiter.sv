// Pass and hold arbiter

module tlp_arbiter (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [7:0][1:0]       head_valid,
  input  logic [7:0][1:0][63:0] head_entry,

  input  logic [1:0][31:0]      zero_np,
  input  logic [1:0][31:0]      zero_cpl,

  input  logic                  ro_en,
  input  logic                  ido_en,
  input  logic                  park_en,

  input  logic [7:0][7:0]       pool_header,
  input  logic [7:0][11:0]      pool_data,

  input  logic [3:0]            group_not_empty,
  input  logic [3:0]            group_full,
  input  logic [3:0]            starved,
  input  logic [1:0][7:0]       posted_record_valid,
  input  logic [1:0][7:0][4:0]  posted_record_bucket,
  input  logic [1:0][11:0]      park_posted_stamp,
  input  logic [3:0]            reissue_ready,
  input  logic [3:0][8:0]       reissue_credit,
  input  logic                  reissue_valid,

  output logic [7:0][1:0]       pop,
  output logic [7:0][1:0]       lane0_select,
  output logic [7:0][1:0]       lane1_select,
  output logic [3:0]            park_select,
  output logic [3:0]            reissue_select,

  output logic [7:0]            spend_first,
  output logic [7:0]            spend_second,
  output logic [7:0]            spend_both,
  output logic [7:0]            spend_reserve,

  output logic [7:0]            hold_order,
  output logic [7:0]            hold_credit
);

  localparam logic [7:0] POSTED = 8'b0000_1001;
  localparam logic [7:0] NONPOSTED = 8'b0001_0010;
  localparam logic [7:0] COMPLETION = 8'b0010_0100;
  localparam logic [7:0] PARKING = 8'b0001_1011;
  localparam int GROUP_QUEUE [4] = '{0, 1, 3, 4};

  // Fold requester ID into a bucket
  function automatic logic [4:0] bucket_of(input logic [15:0] id);
    return id[4:0] ^ id[9:5] ^ id[14:10] ^ {4'd0, id[15]};
  endfunction

  // Find the carry into one bit of a sum by parallel prefix
  function automatic logic carry_into(input logic [15:0] left, input logic [15:0] right, input logic carry, input int position);
    logic [15:0] generate_bit;
    logic [15:0] propagate;
    generate_bit = left & right;
    propagate = left | right;
    generate_bit[0] = generate_bit[0] || (propagate[0] && carry);
    for (int span = 1; span < 16; span = span * 2) begin
      for (int index = 15; index >= span; index--) begin
        generate_bit[index] = generate_bit[index] || (propagate[index] && generate_bit[index-span]);
        propagate[index] = propagate[index] && propagate[index-span];
      end
    end
    return generate_bit[position-1];
  endfunction

  // Compare a pool counter with a credit need
  function automatic logic covers(input logic [11:0] pool, input logic [11:0] need);
    return carry_into({4'd0, pool}, {4'd0, ~need}, 1'b1, 12);
  endfunction

  // Compare a pool counter with the sum of two credit needs
  function automatic logic covers_both(input logic [11:0] pool, input logic [8:0] first, input logic [8:0] second);
    logic [13:0] left;
    logic [13:0] right;
    logic [13:0] third;
    logic [13:0] sum_bits;
    logic [13:0] carry_bits;
    left = {2'd0, pool};
    right = ~{5'd0, first};
    third = ~{5'd0, second};
    sum_bits = left ^ right ^ third;
    carry_bits = {(left[12:0] & right[12:0]) | (left[12:0] & third[12:0]) | (right[12:0] & third[12:0]), 1'b1};
    return !(sum_bits[13] ^ carry_bits[13] ^ carry_into({2'd0, sum_bits}, {2'd0, carry_bits}, 1'b1, 13));
  endfunction

  // Test posted stamp older than header stamp
  // A distance of 1 to 2047 is the only nonzero distance with bit 11 clear, so the borrow into
  // bit 11 and the two top bits decide.
  function automatic logic posted_older(input logic [11:0] posted_stamp, input logic [11:0] header_stamp);
    logic borrow_free;
    logic distance_high;
    borrow_free = carry_into({5'd0, header_stamp[10:0]}, {5'd0, ~posted_stamp[10:0]}, 1'b1, 11);
    distance_high = header_stamp[11] ^ !posted_stamp[11] ^ borrow_free;
    return (header_stamp != posted_stamp) && !distance_high;
  endfunction

  // Map parking queue to group
  function automatic int group_of(input int queue);
    return (queue < 3) ? queue : queue - 1;
  endfunction

  // Pick first request at or after the rotating mask
  function automatic logic [3:0] rotate_pick(input logic [3:0] request, input logic [3:0] mask);
    logic [3:0] pick;
    logic       blocked;
    for (int index = 0; index < 4; index++) begin
      blocked = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (other < index) begin
          blocked = blocked || (request[other] && (mask[other] || !mask[index]));
        end else if (other > index) begin
          blocked = blocked || (request[other] && mask[other] && !mask[index]);
        end
      end
      pick[index] = request[index] && !blocked;
    end
    return pick;
  endfunction

  // Mask the positions after a one-hot pick
  function automatic logic [3:0] mask_after(input logic [3:0] pick);
    logic [3:0] mask;
    mask[0] = 1'b0;
    for (int index = 1; index < 4; index++) begin
      mask[index] = mask[index-1] || pick[index-1];
    end
    return mask;
  endfunction

  // Detect two or more set bits
  function automatic logic two_or_more(input logic [7:0] bits);
    logic [3:0] pair_any;
    logic [3:0] pair_two;
    logic [1:0] quad_any;
    logic [1:0] quad_two;
    for (int index = 0; index < 4; index++) begin
      pair_any[index] = bits[2*index] || bits[2*index+1];
      pair_two[index] = bits[2*index] && bits[2*index+1];
    end
    for (int index = 0; index < 2; index++) begin
      quad_any[index] = pair_any[2*index] || pair_any[2*index+1];
      quad_two[index] = pair_two[2*index] || pair_two[2*index+1] || (pair_any[2*index] && pair_any[2*index+1]);
    end
    return quad_two[0] || quad_two[1] || (quad_any[0] && quad_any[1]);
  endfunction

  logic [7:0]      queue_mask;
  logic [3:0]      park_mask;
  logic [3:0]      reissue_mask;

  logic [3:0]      reissue_candidate;
  logic [7:0]      pool_open;

  logic [7:0][1:0] order_pass;
  logic [7:0]      pass_parked_head;
  logic [7:0]      header_one;
  logic [7:0]      header_two;
  logic [7:0]      data_first;
  logic [7:0]      data_second;
  logic [7:0]      data_both;

  logic [7:0]      grant_first;
  logic [7:0]      grant_both;
  logic [3:0]      park_candidate;
  logic [7:0]      parked;
  logic [7:0]      follow_ready;
  logic [7:0]      grant_after_park;
  logic [7:0]      offer_one;
  logic [7:0]      offer_two;

  logic [7:0][7:0] ahead;
  logic [7:0]      ahead_one;
  logic [7:0]      ahead_two;
  logic [7:0]      first_lane0;
  logic [7:0]      first_lane1;
  logic [7:0]      second_lane1;
  logic [7:0]      ahead_heads;
  logic [7:0]      first_winner;

  // Compare credit straight from pool registers
  for (genvar q = 0; q < 8; q++) begin : g_credit
    logic [8:0] credit0;
    logic [8:0] credit1;

    assign credit0 = head_entry[q][0][28:20];
    assign credit1 = head_entry[q][1][28:20];

    assign header_one[q] = pool_header[q] != 8'd0;
    assign header_two[q] = pool_header[q][7:1] != 7'd0;
    assign data_first[q] = covers(pool_data[q], {3'd0, credit0});
    assign data_second[q] = covers(pool_data[q], {3'd0, credit1});
    assign data_both[q] = covers_both(pool_data[q], credit0, credit1);
  end

  // Check ordering of each head
  for (genvar q = 0; q < 8; q++) begin : g_order
    localparam int VC = (q >= 3 && q <= 5) ? 1 : 0;
    localparam int POSTED_QUEUE = 3 * VC;
    localparam int POSTED_GROUP = 2 * VC;

    if (POSTED[q]) begin : g_posted
      logic [1:0][4:0] bucket;
      logic [1:0]      relaxed_ro;
      logic [1:0]      relaxed_ido;

      for (genvar e = 0; e < 2; e++) begin : g_entry
        logic [7:0] match;

        assign bucket[e] = bucket_of(head_entry[q][e][44:29]);
        assign relaxed_ro[e] = ro_en && head_entry[q][e][46];
        assign relaxed_ido[e] = ido_en && head_entry[q][e][45];

        // Match bucket against parked posted records
        for (genvar r = 0; r < 8; r++) begin : g_record
          assign match[r] = posted_record_valid[VC][r] && (posted_record_bucket[VC][r] == bucket[e]);
        end

        assign order_pass[q][e] = !group_not_empty[POSTED_GROUP] || relaxed_ro[e] || (relaxed_ido[e] && (match == 8'd0));
      end

      // Pass a parking entry 0 as a parked record
      assign pass_parked_head[q] = relaxed_ro[1] || (relaxed_ido[1] && (bucket[1] != bucket[0]));
    end else if (NONPOSTED[q] || COMPLETION[q]) begin : g_other
      for (genvar e = 0; e < 2; e++) begin : g_entry
        logic [11:0] stamp;
        logic [4:0]  bucket;
        logic        relaxed_ido;
        logic        behind_window;
        logic        behind_parked;
        logic        behind;

        assign stamp = head_entry[q][e][63:52];
        assign bucket = bucket_of(head_entry[q][e][44:29]);
        assign relaxed_ido = ido_en && head_entry[q][e][45];

        // Compare against the oldest posted writes of the VC
        // Both operands are this cycle's registers, so a head stays held in the cycle in which
        // its older posted write is granted.
        assign behind_window = head_valid[POSTED_QUEUE][0] && posted_older(head_entry[POSTED_QUEUE][0][63:52], stamp);
        assign behind_parked = group_not_empty[POSTED_GROUP] && posted_older(park_posted_stamp[VC], stamp);
        assign behind = behind_window || behind_parked;

        if (NONPOSTED[q]) begin : g_nonposted
          assign order_pass[q][e] = !behind || (relaxed_ido && zero_np[VC][bucket]);
        end else begin : g_completion
          logic relaxed_ro;

          assign relaxed_ro = ro_en && head_entry[q][e][46];
          assign order_pass[q][e] = !behind || relaxed_ro || (relaxed_ido && zero_cpl[VC][bucket]);
        end
      end

      // Pass a parking non-posted entry 0 freely
      assign pass_parked_head[q] = NONPOSTED[q];
    end else begin : g_uio
      assign order_pass[q] = 2'b11;
      assign pass_parked_head[q] = 1'b0;
    end
  end

  // Select one record for re-issue
  for (genvar g = 0; g < 4; g++) begin : g_reissue
    localparam int QUEUE = GROUP_QUEUE[g];

    assign reissue_candidate[g] = reissue_ready[g] && header_one[QUEUE] && covers(pool_data[QUEUE], {3'd0, reissue_credit[g]});
  end

  assign reissue_select = rotate_pick(reissue_candidate, reissue_mask);

  // Bar reserved and starved pools
  for (genvar q = 0; q < 8; q++) begin : g_pool
    if (PARKING[q]) begin : g_parking
      assign pool_open[q] = !reissue_select[group_of(q)] && !starved[group_of(q)];
      assign spend_reserve[q] = reissue_select[group_of(q)];
    end else begin : g_plain
      assign pool_open[q] = 1'b1;
      assign spend_reserve[q] = 1'b0;
    end
  end

  // Find eligible heads
  for (genvar q = 0; q < 8; q++) begin : g_eligible
    assign grant_first[q] = head_valid[q][0] && order_pass[q][0] && header_one[q] && data_first[q] && pool_open[q];
    assign grant_both[q] = grant_first[q] && head_valid[q][1] && order_pass[q][1] && header_two[q] && data_both[q];
  end

  // Choose one head to park
  for (genvar g = 0; g < 4; g++) begin : g_park
    localparam int QUEUE = GROUP_QUEUE[g];

    assign park_candidate[g] = park_en && head_valid[QUEUE][0] && order_pass[QUEUE][0] && header_one[QUEUE] && !data_first[QUEUE] && !group_full[g] && pool_open[QUEUE];
  end

  assign park_select = rotate_pick(park_candidate, park_mask);

  // Offer entry 1 behind a parked entry 0
  for (genvar q = 0; q < 8; q++) begin : g_offer
    if (PARKING[q]) begin : g_parking
      assign parked[q] = park_select[group_of(q)];
    end else begin : g_plain
      assign parked[q] = 1'b0;
    end

    assign follow_ready[q] = head_valid[q][1] && order_pass[q][1] && pass_parked_head[q] && header_one[q] && data_second[q];
    assign grant_after_park[q] = parked[q] && follow_ready[q];
    assign offer_one[q] = grant_first[q] || grant_after_park[q];
    assign offer_two[q] = grant_both[q];
  end

  // Order queues by rotating priority
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int q = 0; q < 8; q++) begin
        if (p < q) begin
          ahead[q][p] = queue_mask[p] || !queue_mask[q];
        end else if (p > q) begin
          ahead[q][p] = queue_mask[p] && !queue_mask[q];
        end else begin
          ahead[q][p] = 1'b0;
        end
      end
    end
  end

  // Count offers ahead of each queue
  // Count the entry 1 behind a parking entry 0 apart from the other offers, because the park
  // choice settles late and at most one queue parks.
  for (genvar q = 0; q < 8; q++) begin : g_count
    logic [7:0] ahead_first;
    logic [7:0] ahead_double;
    logic [3:0] ahead_follow;
    logic       first_any;
    logic       follow_any;

    assign ahead_first = ahead[q] & grant_first;
    assign ahead_double = ahead[q] & offer_two;

    for (genvar g = 0; g < 4; g++) begin : g_follow
      assign ahead_follow[g] = park_select[g] && follow_ready[GROUP_QUEUE[g]] && ahead[q][GROUP_QUEUE[g]];
    end

    assign first_any = ahead_first != 8'd0;
    assign follow_any = ahead_follow != 4'd0;
    assign ahead_heads[q] = first_any || follow_any;
    assign ahead_one[q] = reissue_valid || ahead_heads[q];
    assign ahead_two[q] = (reissue_valid && ahead_heads[q]) || (ahead_double != 8'd0) || two_or_more(ahead_first) || (first_any && follow_any);
  end

  // Assign lanes
  for (genvar q = 0; q < 8; q++) begin : g_lane
    logic entry0_granted;
    logic entry1_granted;
    logic entry0_leaves;

    assign first_lane0[q] = offer_one[q] && !ahead_one[q];
    assign first_lane1[q] = offer_one[q] && ahead_one[q] && !ahead_two[q];
    assign second_lane1[q] = offer_two[q] && !ahead_one[q];

    assign lane0_select[q][0] = first_lane0[q] && !parked[q];
    assign lane0_select[q][1] = first_lane0[q] && parked[q];
    assign lane1_select[q][0] = first_lane1[q] && !parked[q];
    assign lane1_select[q][1] = (first_lane1[q] && parked[q]) || second_lane1[q];

    assign entry0_granted = (first_lane0[q] || first_lane1[q]) && !parked[q];
    assign entry1_granted = lane0_select[q][1] || lane1_select[q][1];
    assign entry0_leaves = entry0_granted || parked[q];

    // Count entries leaving the queue
    assign pop[q][1] = entry1_granted;
    assign pop[q][0] = entry0_leaves && !entry1_granted;

    // Spend pool credit
    assign spend_first[q] = entry0_granted && !second_lane1[q];
    assign spend_both[q] = second_lane1[q];
    assign spend_second[q] = entry1_granted && parked[q];

    assign first_winner[q] = offer_one[q] && !ahead_heads[q];
  end

  // Rotate priorities past the winners
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_mask <= 8'd0;
      park_mask <= 4'd0;
      reissue_mask <= 4'd0;
    end else begin
      if (first_winner != 8'd0) begin
        for (int q = 0; q < 8; q++) begin
          queue_mask[q] <= (first_winner & ((8'd1 << q) - 8'd1)) != 8'd0;
        end
      end
      if (park_select != 4'd0) begin
        park_mask <= mask_after(park_select);
      end
      if (reissue_select != 4'd0) begin
        reissue_mask <= mask_after(reissue_select);
      end
    end
  end

  // Register hold events
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_order <= 8'd0;
      hold_credit <= 8'd0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        hold_order[q] <= head_valid[q][0] && header_one[q] && data_first[q] && !order_pass[q][0];
        hold_credit[q] <= head_valid[q][0] && !(header_one[q] && data_first[q]);
      end
    end
  end

  // Check one park and one re-issue per cycle
  park_single: assert property (@(posedge clk) disable iff (rst) (park_select & (park_select - 4'd1)) == 4'd0);
  reissue_single: assert property (@(posedge clk) disable iff (rst) (reissue_select & (reissue_select - 4'd1)) == 4'd0);

endmodule
