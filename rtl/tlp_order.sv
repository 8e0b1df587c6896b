// TLP ordering engine

module tlp_order #(
  parameter int HEAD_DEPTH = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [1:0]  ing_valid,
  input  logic [51:0] ing_desc0,
  input  logic [51:0] ing_desc1,
  output logic        ing_ready,
  output logic [15:0] ing_cr_count,

  output logic [1:0]  egr_valid,
  output logic [63:0] egr_lane0,
  output logic [63:0] egr_lane1,

  input  logic        egr_cu_valid,
  input  logic [2:0]  egr_cu_pool,
  input  logic [3:0]  egr_cu_hdr,
  input  logic [7:0]  egr_cu_data,
  output logic        egr_cu_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // AHB-Lite lets a slave ignore the burst and protection attributes.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        scan_en,
  // Scan chains are stitched in layout, so the RTL leaves these open.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int REGION_INGRESS = 0;
  localparam int REGION_NORTH   = 1;
  localparam int REGION_SOUTH   = 2;
  localparam int REGION_GRANT   = 3;
  localparam int REGION_REGS    = 4;
  localparam int REGIONS        = 5;

  logic [REGIONS-1:0]     rst;

  logic [7:0][1:0]        wr_valid;
  logic [7:0][63:0]       wr_entry0;
  logic [63:0]            wr_entry1;
  logic [1:0][1:0]        idt_inc_valid;
  logic [1:0][1:0][4:0]   idt_inc_bucket;
  logic [1:0]             posted_head_valid;
  logic [1:0][11:0]       posted_head_stamp;
  logic [1:0]             holdback;
  logic                   err_type;
  logic                   err_full;
  logic [1:0]             drop_count;

  logic [7:0][1:0]        head_valid;
  logic [7:0][1:0][63:0]  head_entry;
  logic [7:0]             queue_not_empty;
  logic [7:0][1:0]        enq_count;

  logic [1:0][31:0]       zero_np;
  logic [1:0][31:0]       zero_cpl;

  logic [7:0][1:0]        pop;
  logic [1:0][1:0]        idt_dec_valid;
  logic [1:0][1:0][4:0]   idt_dec_bucket;
  logic [1:0]             park_posted_valid;
  logic [1:0][11:0]       park_posted_stamp;
  logic [7:0][1:0]        grant_count;
  logic [7:0]             hold_order;
  logic [7:0]             hold_credit;
  logic [3:0]             park;
  logic [3:0]             reissue;
  logic [3:0]             group_not_empty;
  logic                   err_overflow;

  logic [4:0]             ctrl;
  logic                   ro_en;
  logic                   ido_en;
  logic                   park_en;
  logic                   cnt_clear;
  logic                   read_req;
  logic [6:0]             read_addr;
  logic                   read_ack;
  logic [31:0]            read_data;
  logic [40:0][31:0]      count;

  // Synchronize the core reset
  tlp_reset_sync #(
    .REGIONS (REGIONS)
  ) u_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst)
  );

  // Classify ingress headers
  tlp_ingress u_ingress (
    .clk               (clk_core),
    .rst               (rst[REGION_INGRESS]),
    .ing_valid         (ing_valid),
    .ing_desc0         (ing_desc0),
    .ing_desc1         (ing_desc1),
    .ing_ready         (ing_ready),
    .wr_valid          (wr_valid),
    .wr_entry0         (wr_entry0),
    .wr_entry1         (wr_entry1),
    .idt_inc_valid     (idt_inc_valid),
    .idt_inc_bucket    (idt_inc_bucket),
    .pop               (pop),
    .posted_head_valid (posted_head_valid),
    .posted_head_stamp (posted_head_stamp),
    .park_posted_valid (park_posted_valid),
    .park_posted_stamp (park_posted_stamp),
    .holdback          (holdback),
    .err_type          (err_type),
    .err_full          (err_full),
    .drop_count        (drop_count)
  );

  // Pass posted heads to hold-back
  assign posted_head_valid[0] = head_valid[0][0];
  assign posted_head_valid[1] = head_valid[3][0];
  assign posted_head_stamp[0] = head_entry[0][0][63:52];
  assign posted_head_stamp[1] = head_entry[3][0][63:52];

  // Queue headers by type and VC
  // Each queue takes the reset of its macro row, north for queues 0 to 2 and 6, south for the rest.
  for (genvar queue = 0; queue < 8; queue++) begin : g_queue
    localparam int REGION = (queue < 3 || queue == 6) ? REGION_NORTH : REGION_SOUTH;

    tlp_queue #(
      .HEAD_DEPTH (HEAD_DEPTH)
    ) u_queue (
      .clk         (clk_core),
      .rst         (rst[REGION]),
      .scan_en     (scan_en),
      .wr_valid    (wr_valid[queue]),
      .wr_entry0   (wr_entry0[queue]),
      .wr_entry1   (wr_entry1),
      .pop         (pop[queue]),
      .head_valid  (head_valid[queue]),
      .head_entry0 (head_entry[queue][0]),
      .head_entry1 (head_entry[queue][1]),
      .not_empty   (queue_not_empty[queue]),
      .enq_count   (enq_count[queue])
    );
  end

  // Count posted writes by requester ID
  // Each VC has one table for its non-posted heads and one for its completion heads.
  for (genvar vc = 0; vc < 2; vc++) begin : g_idtable
    localparam int REGION = vc == 0 ? REGION_NORTH : REGION_SOUTH;

    tlp_idtable u_idt_np (
      .clk        (clk_core),
      .rst        (rst[REGION]),
      .scan_en    (scan_en),
      .inc_valid  (idt_inc_valid[vc]),
      .inc_bucket (idt_inc_bucket[vc]),
      .dec_valid  (idt_dec_valid[vc]),
      .dec_bucket (idt_dec_bucket[vc]),
      .zero       (zero_np[vc])
    );

    tlp_idtable u_idt_cpl (
      .clk        (clk_core),
      .rst        (rst[REGION]),
      .scan_en    (scan_en),
      .inc_valid  (idt_inc_valid[vc]),
      .inc_bucket (idt_inc_bucket[vc]),
      .dec_valid  (idt_dec_valid[vc]),
      .dec_bucket (idt_dec_bucket[vc]),
      .zero       (zero_cpl[vc])
    );
  end

  // Return header credits
  tlp_credit_return u_credit_return (
    .clk          (clk_core),
    .rst          (rst[REGION_INGRESS]),
    .pop          (pop),
    .holdback     (holdback),
    .ing_cr_count (ing_cr_count)
  );

  // Arbitrate and grant
  tlp_grant_path u_grant_path (
    .clk               (clk_core),
    .rst               (rst[REGION_GRANT]),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_entry        (head_entry),
    .zero_np           (zero_np),
    .zero_cpl          (zero_cpl),
    .ro_en             (ro_en),
    .ido_en            (ido_en),
    .park_en           (park_en),
    .egr_cu_valid      (egr_cu_valid),
    .egr_cu_pool       (egr_cu_pool),
    .egr_cu_hdr        (egr_cu_hdr),
    .egr_cu_data       (egr_cu_data),
    .egr_cu_ready      (egr_cu_ready),
    .egr_valid         (egr_valid),
    .egr_lane0         (egr_lane0),
    .egr_lane1         (egr_lane1),
    .pop               (pop),
    .idt_dec_valid     (idt_dec_valid),
    .idt_dec_bucket    (idt_dec_bucket),
    .park_posted_valid (park_posted_valid),
    .park_posted_stamp (park_posted_stamp),
    .grant_count       (grant_count),
    .hold_order        (hold_order),
    .hold_credit       (hold_credit),
    .park              (park),
    .reissue           (reissue),
    .group_not_empty   (group_not_empty),
    .err_overflow      (err_overflow)
  );

  // Count events
  tlp_counters u_counters (
    .clk         (clk_core),
    .rst         (rst[REGION_REGS]),
    .scan_en     (scan_en),
    .cnt_clear   (cnt_clear),
    .enq_count   (enq_count),
    .grant_count (grant_count),
    .hold_order  (hold_order),
    .hold_credit (hold_credit),
    .park        (park),
    .reissue     (reissue),
    .drop_count  (drop_count),
    .count       (count)
  );

  // Hold status and errors
  tlp_core_regs u_core_regs (
    .clk             (clk_core),
    .rst             (rst[REGION_REGS]),
    .ctrl            (ctrl),
    .ro_en           (ro_en),
    .ido_en          (ido_en),
    .park_en         (park_en),
    .cnt_clear       (cnt_clear),
    .read_req        (read_req),
    .read_addr       (read_addr),
    .read_ack        (read_ack),
    .read_data       (read_data),
    .queue_not_empty (queue_not_empty),
    .group_not_empty (group_not_empty),
    .holdback        (holdback),
    .err_full        (err_full),
    .err_type        (err_type),
    .err_overflow    (err_overflow),
    .count           (count)
  );

  // Serve the AHB-Lite bus
  tlp_ahb_slave u_ahb_slave (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .ctrl       (ctrl),
    .read_req   (read_req),
    .read_addr  (read_addr),
    .read_ack   (read_ack),
    .read_data  (read_data),
    .core_reset (rst[REGION_REGS])
  );

  assign scan_out = '0;

endmodule
