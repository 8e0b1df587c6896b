// Register path of release 1.1, reference or mutant

module eco_mutant_path #(
  parameter bit MUTANT = 1'b0,
  parameter int FACTS  = 0
) (
  input  logic              formal_step,
  input  logic              hclk,
  input  logic              clk_core,
  input  logic              hresetn,
  input  logic              rst_core_n,

  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic              hreadyout,
  output logic              hresp,
  output logic [31:0]       hrdata,

  input  logic [8:0]        late,
  input  logic [6:0]        addr_unsettled,
  input  logic [31:0]       data_unsettled,

  input  logic [7:0]        queue_not_empty,
  input  logic [3:0]        group_not_empty,
  input  logic [1:0]        holdback,
  input  logic              err_full,
  input  logic              err_type,
  input  logic              err_overflow,
  input  logic [40:0][31:0] count,

  output logic              ro_en,
  output logic              ido_en,
  output logic              park_en,
  output logic              cnt_clear
);

  localparam int REGION_REGS = 4;

  logic        rst_core_n_seen;
  logic [4:0]  rst;
  logic        core_reset;
  logic [4:0]  ctrl;
  logic [4:0]  ctrl_seen;
  logic        read_req;
  logic        read_req_seen;
  logic [6:0]  read_addr;
  logic [6:0]  read_addr_seen;
  logic        read_ack;
  logic        read_ack_seen;
  logic [31:0] read_data;
  logic [31:0] read_data_seen;
  logic        core_reset_seen;

  // Synchronize the core reset
  formal_crossing u_rst_crossing (
    .clk_core (clk_core),
    .late     (late[0]),
    .d        (rst_core_n),
    .q        (rst_core_n_seen)
  );

  tlp_reset_sync #(
    .REGIONS (5)
  ) u_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n_seen),
    .rst   (rst)
  );

  assign core_reset = rst[REGION_REGS];

  // Cross from hclk to clk_core
  formal_crossing u_req_crossing (
    .clk_core (clk_core),
    .late     (late[1]),
    .d        (read_req),
    .q        (read_req_seen)
  );

  handshake_bus_crossing #(
    .WIDTH (7)
  ) u_addr_crossing (
    .clk_core  (clk_core),
    .d         (read_addr),
    .unsettled (addr_unsettled),
    .q         (read_addr_seen)
  );

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_ctrl_crossing
    formal_crossing u_crossing (
      .clk_core (clk_core),
      .late     (late[2+bit_index]),
      .d        (ctrl[bit_index]),
      .q        (ctrl_seen[bit_index])
    );
  end

  // Cross from clk_core to hclk
  formal_crossing u_ack_crossing (
    .clk_core (clk_core),
    .late     (late[7]),
    .d        (read_ack),
    .q        (read_ack_seen)
  );

  handshake_bus_crossing #(
    .WIDTH (32)
  ) u_data_crossing (
    .clk_core  (clk_core),
    .d         (read_data),
    .unsettled (data_unsettled),
    .q         (read_data_seen)
  );

  formal_crossing u_core_reset_crossing (
    .clk_core (clk_core),
    .late     (late[8]),
    .d        (core_reset),
    .q        (core_reset_seen)
  );

  // Answer reads in the core
  if (MUTANT) begin : g_core
    tlp_core_regs_mutant u_core_regs (
      .clk             (clk_core),
      .rst             (core_reset),
      .ctrl            (ctrl_seen),
      .ro_en           (ro_en),
      .ido_en          (ido_en),
      .park_en         (park_en),
      .cnt_clear       (cnt_clear),
      .read_req        (read_req_seen),
      .read_addr       (read_addr_seen),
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
  end else begin : g_core
    tlp_core_regs u_core_regs (
      .clk             (clk_core),
      .rst             (core_reset),
      .ctrl            (ctrl_seen),
      .ro_en           (ro_en),
      .ido_en          (ido_en),
      .park_en         (park_en),
      .cnt_clear       (cnt_clear),
      .read_req        (read_req_seen),
      .read_addr       (read_addr_seen),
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
  end

  // Serve the bus
  if (MUTANT) begin : g_slave
    tlp_ahb_slave_mutant u_ahb_slave (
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
      .read_ack   (read_ack_seen),
      .read_data  (read_data_seen),
      .core_reset (core_reset_seen)
    );
  end else begin : g_slave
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
      .read_ack   (read_ack_seen),
      .read_data  (read_data_seen),
      .core_reset (core_reset_seen)
    );
  end

  // Note whether the core has looked up the open request since the slave raised it
  // The flag reads 1 from the lookup on, and at a lookup that coincides with a new request it reads 0.
  logic live;
  logic looked_up = 1'b0;
  logic taken;

  assign live = g_slave.u_ahb_slave.state == 2'd1 && g_slave.u_ahb_slave.started;

  always_ff @(posedge formal_step) begin
    if (hclk && g_slave.u_ahb_slave.start) begin
      looked_up <= 1'b0;
    end else if (clk_core && g_core.u_core_regs.state == 1'b1) begin
      looked_up <= 1'b1;
    end
  end

  // Check or assume how the core serves the open request
  // The core looks the request up once, at the address that the slave holds, and the slave takes the
  // data only after that lookup and once the data bus has settled.
  assign taken = hclk
              && hresetn
              && live
              && g_slave.u_ahb_slave.answered
              && !g_slave.u_ahb_slave.core_in_reset;

  always_comb begin
    if (FACTS == 1) begin
      lookup_address: assert (!live || g_core.u_core_regs.state == 1'b0
                              || g_core.u_core_regs.addr_core == read_addr);
      single_lookup:  assert (!live || !looked_up || g_core.u_core_regs.state == 1'b0);
      settled_data:   assert (!taken || (looked_up && u_data_crossing.previous == read_data));
    end else if (FACTS == 2) begin
      assume (!live || g_core.u_core_regs.state == 1'b0 || g_core.u_core_regs.addr_core == read_addr);
      assume (!live || !looked_up || g_core.u_core_regs.state == 1'b0);
      assume (!taken || (looked_up && u_data_crossing.previous == read_data));
    end
  end

endmodule
