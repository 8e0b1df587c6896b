// Grant path

module tlp_grant_path (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [7:0][1:0]       head_valid,
  input  logic [7:0][1:0][63:0] head_entry,

  input  logic [1:0][31:0]      zero_np,
  input  logic [1:0][31:0]      zero_cpl,

  input  logic                  ro_en,
  input  logic                  ido_en,
  input  logic                  park_en,

  input  logic                  egr_cu_valid,
  input  logic [2:0]            egr_cu_pool,
  input  logic [3:0]            egr_cu_hdr,
  input  logic [7:0]            egr_cu_data,
  output logic                  egr_cu_ready,

  output logic [1:0]            egr_valid,
  output logic [63:0]           egr_lane0,
  output logic [63:0]           egr_lane1,

  output logic [7:0][1:0]       pop,

  output logic [1:0][1:0]       idt_dec_valid,
  output logic [1:0][1:0][4:0]  idt_dec_bucket,

  output logic [1:0]            park_posted_valid,
  output logic [1:0][11:0]      park_posted_stamp,

  output logic [7:0][1:0]       grant_count,
  output logic [7:0]            hold_order,
  output logic [7:0]            hold_credit,
  output logic [3:0]            park,
  output logic [3:0]            reissue,

  output logic [3:0]            group_not_empty,
  output logic                  err_overflow
);

  localparam int GROUP_QUEUE [4] = '{0, 1, 3, 4};

  logic [7:0][7:0]      pool_header;
  logic [7:0][11:0]     pool_data;
  logic [7:0][8:0]      first_credit;
  logic [7:0][8:0]      second_credit;
  logic [7:0]           spend_first;
  logic [7:0]           spend_second;
  logic [7:0]           spend_both;
  logic [7:0]           spend_reserve;

  logic [3:0][63:0]     park_entry;
  logic [3:0]           park_select;
  logic [3:0]           reissue_select;
  logic [3:0]           group_full;
  logic [3:0]           starved;
  logic [1:0][7:0]      posted_record_valid;
  logic [1:0][7:0][4:0] posted_record_bucket;
  logic [3:0]           reissue_ready;
  logic [3:0][8:0]      reissue_credit;

  logic                 reissue_valid;
  logic [63:0]          reissue_entry;
  logic [2:0]           reissue_queue;
  logic [4:0]           reissue_bucket;

  logic [7:0][1:0]      lane0_select;
  logic [7:0][1:0]      lane1_select;

  // Pick data credits and parking entries from the windows
  for (genvar q = 0; q < 8; q++) begin : g_credit
    assign first_credit[q] = head_entry[q][0][28:20];
    assign second_credit[q] = head_entry[q][1][28:20];
  end

  for (genvar g = 0; g < 4; g++) begin : g_park
    assign park_entry[g] = head_entry[GROUP_QUEUE[g]][0];
  end

  assign park_posted_valid[0] = group_not_empty[0];
  assign park_posted_valid[1] = group_not_empty[2];

  tlp_arbiter u_arbiter (
    .clk                  (clk),
    .rst                  (rst),
    .head_valid           (head_valid),
    .head_entry           (head_entry),
    .zero_np              (zero_np),
    .zero_cpl             (zero_cpl),
    .ro_en                (ro_en),
    .ido_en               (ido_en),
    .park_en              (park_en),
    .pool_header          (pool_header),
    .pool_data            (pool_data),
    .group_not_empty      (group_not_empty),
    .group_full           (group_full),
    .starved              (starved),
    .posted_record_valid  (posted_record_valid),
    .posted_record_bucket (posted_record_bucket),
    .park_posted_stamp    (park_posted_stamp),
    .reissue_ready        (reissue_ready),
    .reissue_credit       (reissue_credit),
    .reissue_valid        (reissue_valid),
    .pop                  (pop),
    .lane0_select         (lane0_select),
    .lane1_select         (lane1_select),
    .park_select          (park_select),
    .reissue_select       (reissue_select),
    .spend_first          (spend_first),
    .spend_second         (spend_second),
    .spend_both           (spend_both),
    .spend_reserve        (spend_reserve),
    .hold_order           (hold_order),
    .hold_credit          (hold_credit)
  );

  tlp_scoreboard u_scoreboard (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .park_entry           (park_entry),
    .park_select          (park_select),
    .reissue_select       (reissue_select),
    .group_not_empty      (group_not_empty),
    .group_full           (group_full),
    .starved              (starved),
    .posted_record_valid  (posted_record_valid),
    .posted_record_bucket (posted_record_bucket),
    .park_posted_stamp    (park_posted_stamp),
    .reissue_ready        (reissue_ready),
    .reissue_credit       (reissue_credit),
    .reissue_valid        (reissue_valid),
    .reissue_entry        (reissue_entry),
    .reissue_queue        (reissue_queue),
    .reissue_bucket       (reissue_bucket),
    .park                 (park),
    .reissue              (reissue)
  );

  tlp_credit_pools u_credit_pools (
    .clk            (clk),
    .rst            (rst),
    .egr_cu_valid   (egr_cu_valid),
    .egr_cu_pool    (egr_cu_pool),
    .egr_cu_hdr     (egr_cu_hdr),
    .egr_cu_data    (egr_cu_data),
    .egr_cu_ready   (egr_cu_ready),
    .first_credit   (first_credit),
    .second_credit  (second_credit),
    .reserve_credit (reissue_credit),
    .spend_first    (spend_first),
    .spend_second   (spend_second),
    .spend_both     (spend_both),
    .spend_reserve  (spend_reserve),
    .pool_header    (pool_header),
    .pool_data      (pool_data),
    .err_overflow   (err_overflow)
  );

  tlp_egress u_egress (
    .clk            (clk),
    .rst            (rst),
    .head_entry     (head_entry),
    .lane0_select   (lane0_select),
    .lane1_select   (lane1_select),
    .reissue_valid  (reissue_valid),
    .reissue_entry  (reissue_entry),
    .reissue_queue  (reissue_queue),
    .reissue_bucket (reissue_bucket),
    .egr_valid      (egr_valid),
    .egr_lane0      (egr_lane0),
    .egr_lane1      (egr_lane1),
    .idt_dec_valid  (idt_dec_valid),
    .idt_dec_bucket (idt_dec_bucket),
    .grant_count    (grant_count)
  );

endmodule
