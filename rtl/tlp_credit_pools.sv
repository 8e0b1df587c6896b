// Egress credit pools

module tlp_credit_pools (
  input  logic             clk,
  input  logic             rst,

  input  logic             egr_cu_valid,
  input  logic [2:0]       egr_cu_pool,
  input  logic [3:0]       egr_cu_hdr,
  input  logic [7:0]       egr_cu_data,
  output logic             egr_cu_ready,

  input  logic [7:0][8:0]  first_credit,
  input  logic [7:0][8:0]  second_credit,
  input  logic [3:0][8:0]  reserve_credit,

  input  logic [7:0]       spend_first,
  input  logic [7:0]       spend_second,
  input  logic [7:0]       spend_both,
  input  logic [7:0]       spend_reserve,

  output logic [7:0][7:0]  pool_header,
  output logic [7:0][11:0] pool_data,
  output logic             err_overflow
);

  localparam int RESERVE_GROUP [8] = '{0, 1, 0, 2, 3, 0, 0, 0};
  localparam logic [7:0] PARKING = 8'b0001_1011;

  logic             update_valid;
  logic [2:0]       update_pool;
  logic [3:0]       update_header;
  logic [7:0]       update_data;

  logic [7:0][7:0]  header_next;
  logic [7:0][11:0] data_next;
  logic [7:0]       overflow;
  logic [7:0]       pool_overflow;

  // Refuse updates while in reset
  assign egr_cu_ready = !rst;

  // Register each accepted update
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= egr_cu_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_pool <= egr_cu_pool;
    update_header <= egr_cu_hdr;
    update_data <= egr_cu_data;
  end

  // Precompute each spend and select it late
  for (genvar q = 0; q < 8; q++) begin : g_pool
    logic             adding;
    logic [8:0]       header_sum;
    logic [12:0]      data_sum;
    logic [8:0]       reserve;
    logic [2:0][8:0]  header_candidate;
    logic [4:0][12:0] data_candidate;
    logic [2:0][7:0]  header_saturated;
    logic [4:0][11:0] data_saturated;
    logic [2:0]       header_over;
    logic [4:0]       data_over;
    logic [2:0]       header_pick;
    logic [4:0]       data_pick;
    logic             spend_one;

    assign adding = update_valid && (update_pool == q);
    assign header_sum = {1'b0, pool_header[q]} + (adding ? {5'd0, update_header} : 9'd0);
    assign data_sum = {1'b0, pool_data[q]} + (adding ? {5'd0, update_data} : 13'd0);

    if (PARKING[q]) begin : g_reserve
      assign reserve = reserve_credit[RESERVE_GROUP[q]];
    end else begin : g_no_reserve
      assign reserve = 9'd0;
    end

    // Form every candidate from registers
    // A spend is chosen only where the pool covers it, so the chosen candidate never goes
    // below zero and its top bit marks an overflow.
    assign header_candidate[0] = header_sum;
    assign header_candidate[1] = header_sum - 9'd1;
    assign header_candidate[2] = header_sum - 9'd2;
    assign data_candidate[0] = data_sum;
    assign data_candidate[1] = data_sum - {4'd0, first_credit[q]};
    assign data_candidate[2] = data_sum - {4'd0, second_credit[q]};
    assign data_candidate[3] = data_sum - {4'd0, first_credit[q]} - {4'd0, second_credit[q]};
    assign data_candidate[4] = data_sum - {4'd0, reserve};

    // Saturate every candidate at the counter limits
    for (genvar k = 0; k < 3; k++) begin : g_header
      assign header_over[k] = header_candidate[k][8];
      assign header_saturated[k] = header_over[k] ? 8'hff : header_candidate[k][7:0];
    end

    for (genvar k = 0; k < 5; k++) begin : g_data
      assign data_over[k] = data_candidate[k][12];
      assign data_saturated[k] = data_over[k] ? 12'hfff : data_candidate[k][11:0];
    end

    // Select by the one-hot spend
    assign spend_one = spend_first[q] || spend_second[q] || spend_reserve[q];
    assign header_pick[0] = !(spend_one || spend_both[q]);
    assign header_pick[1] = spend_one;
    assign header_pick[2] = spend_both[q];
    assign data_pick[0] = header_pick[0];
    assign data_pick[1] = spend_first[q];
    assign data_pick[2] = spend_second[q];
    assign data_pick[3] = spend_both[q];
    assign data_pick[4] = spend_reserve[q];

    always_comb begin
      header_next[q] = 8'd0;
      data_next[q] = 12'd0;
      for (int k = 0; k < 3; k++) begin
        header_next[q] = header_next[q] | ({8{header_pick[k]}} & header_saturated[k]);
      end
      for (int k = 0; k < 5; k++) begin
        data_next[q] = data_next[q] | ({12{data_pick[k]}} & data_saturated[k]);
      end
    end

    assign overflow[q] = ((header_pick & header_over) != 3'd0) || ((data_pick & data_over) != 5'd0);

    // Check one spend and no pool below zero
    spend_single: assert property (@(posedge clk) disable iff (rst)
      ({2'd0, spend_first[q]} + {2'd0, spend_second[q]} + {2'd0, spend_both[q]} + {2'd0, spend_reserve[q]}) <= 3'd1);
    header_not_negative: assert property (@(posedge clk) disable iff (rst)
      header_sum >= ({8'd0, spend_one} + {7'd0, spend_both[q], 1'b0}));
    data_not_negative: assert property (@(posedge clk) disable iff (rst)
      data_sum >= (({13{spend_first[q] || spend_both[q]}} & {4'd0, first_credit[q]})
                 + ({13{spend_second[q] || spend_both[q]}} & {4'd0, second_credit[q]})
                 + ({13{spend_reserve[q]}} & {4'd0, reserve})));
  end

  // Update pools and flag overflow
  always_ff @(posedge clk) begin
    if (rst) begin
      pool_header <= '0;
      pool_data <= '0;
      pool_overflow <= 8'd0;
    end else begin
      pool_header <= header_next;
      pool_data <= data_next;
      pool_overflow <= overflow;
    end
  end

  assign err_overflow = pool_overflow != 8'd0;

endmodule
