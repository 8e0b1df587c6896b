// Grant lanes and egress registers

module tlp_egress (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [7:0][1:0][63:0] head_entry,
  input  logic [7:0][1:0]       lane0_select,
  input  logic [7:0][1:0]       lane1_select,

  input  logic                  reissue_valid,
  input  logic [63:0]           reissue_entry,
  input  logic [2:0]            reissue_queue,
  input  logic [4:0]            reissue_bucket,

  output logic [1:0]            egr_valid,
  output logic [63:0]           egr_lane0,
  output logic [63:0]           egr_lane1,

  output logic [1:0][1:0]       idt_dec_valid,
  output logic [1:0][1:0][4:0]  idt_dec_bucket,
  output logic [7:0][1:0]       grant_count
);

  // List north and south queues by column, west to east
  localparam int NORTH_QUEUE [4] = '{6, 0, 1, 2};
  localparam int SOUTH_QUEUE [4] = '{7, 3, 4, 5};

  // Fold requester ID into a bucket
  function automatic logic [4:0] bucket_of(input logic [15:0] id);
    return id[4:0] ^ id[9:5] ^ id[14:10] ^ {4'd0, id[15]};
  endfunction

  logic [3:0][63:0]      column_lane0;
  logic [3:0][63:0]      column_lane1;
  logic [63:0]           lane0;
  logic [63:0]           lane1;
  logic [1:0]            lane_valid;

  logic [1:0][1:0][4:0]  posted_bucket;
  logic [1:0]            reissue_posted;
  logic [1:0][1:0]       decrement;
  logic [1:0][1:0][4:0]  decrement_bucket;
  logic [7:0][1:0]       granted;

  // Join north and south queues in each column
  for (genvar c = 0; c < 4; c++) begin : g_column
    localparam int NORTH = NORTH_QUEUE[c];
    localparam int SOUTH = SOUTH_QUEUE[c];

    assign column_lane0[c] = ({64{lane0_select[NORTH][0]}} & head_entry[NORTH][0])
                           | ({64{lane0_select[NORTH][1]}} & head_entry[NORTH][1])
                           | ({64{lane0_select[SOUTH][0]}} & head_entry[SOUTH][0])
                           | ({64{lane0_select[SOUTH][1]}} & head_entry[SOUTH][1]);
    assign column_lane1[c] = ({64{lane1_select[NORTH][0]}} & head_entry[NORTH][0])
                           | ({64{lane1_select[NORTH][1]}} & head_entry[NORTH][1])
                           | ({64{lane1_select[SOUTH][0]}} & head_entry[SOUTH][0])
                           | ({64{lane1_select[SOUTH][1]}} & head_entry[SOUTH][1]);
  end

  // Join the columns at the arbiter
  assign lane0 = column_lane0[0] | column_lane0[1] | column_lane0[2] | column_lane0[3] | ({64{reissue_valid}} & reissue_entry);
  assign lane1 = column_lane1[0] | column_lane1[1] | column_lane1[2] | column_lane1[3];
  assign lane_valid[0] = reissue_valid || (lane0_select != 16'd0);
  assign lane_valid[1] = lane1_select != 16'd0;

  // Find posted grants for the ID tables
  assign reissue_posted[0] = reissue_valid && (reissue_queue == 3'd0);
  assign reissue_posted[1] = reissue_valid && (reissue_queue == 3'd3);

  for (genvar vc = 0; vc < 2; vc++) begin : g_vc
    localparam int QUEUE = 3 * vc;

    assign posted_bucket[vc][0] = bucket_of(head_entry[QUEUE][0][44:29]);
    assign posted_bucket[vc][1] = bucket_of(head_entry[QUEUE][1][44:29]);

    assign decrement[vc][0] = reissue_posted[vc] || (lane0_select[QUEUE] != 2'd0);
    assign decrement[vc][1] = lane1_select[QUEUE] != 2'd0;
    assign decrement_bucket[vc][0] = ({5{reissue_posted[vc]}} & reissue_bucket)
                                   | ({5{lane0_select[QUEUE][0]}} & posted_bucket[vc][0])
                                   | ({5{lane0_select[QUEUE][1]}} & posted_bucket[vc][1]);
    assign decrement_bucket[vc][1] = ({5{lane1_select[QUEUE][0]}} & posted_bucket[vc][0])
                                   | ({5{lane1_select[QUEUE][1]}} & posted_bucket[vc][1]);
  end

  // Count grants per queue
  for (genvar q = 0; q < 8; q++) begin : g_count
    logic from_reissue;
    logic [1:0] from_heads;

    assign from_reissue = reissue_valid && (reissue_queue == q);
    assign from_heads = {1'b0, lane0_select[q] != 2'd0} + {1'b0, lane1_select[q] != 2'd0};
    assign granted[q] = from_heads + {1'b0, from_reissue};
  end

  // Register lanes and events
  always_ff @(posedge clk) begin
    if (rst) begin
      egr_valid <= 2'd0;
      idt_dec_valid <= '0;
      idt_dec_bucket <= '0;
      grant_count <= '0;
    end else begin
      egr_valid <= lane_valid;
      idt_dec_valid <= decrement;
      idt_dec_bucket <= decrement_bucket;
      grant_count <= granted;
    end
  end

  always_ff @(posedge clk) begin
    egr_lane0 <= lane0;
    egr_lane1 <= lane1;
  end

  // Check lane 1 only with lane 0
  lane_order: assert property (@(posedge clk) disable iff (rst) !egr_valid[1] || egr_valid[0]);

endmodule
