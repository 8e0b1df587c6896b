// Read handshake path from AHB-Lite to the core

module handshake_path (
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

  output logic              read_req,
  output logic              read_ack,
  output logic              core_reset
);

  localparam int REGION_REGS = 4;

  logic        rst_core_n_seen;
  logic [4:0]  rst;
  logic [4:0]  ctrl;
  logic [4:0]  ctrl_seen;
  logic        read_req_seen;
  logic [6:0]  read_addr;
  logic [6:0]  read_addr_seen;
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
  tlp_core_regs u_core_regs (
    .clk             (clk_core),
    .rst             (core_reset),
    .ctrl            (ctrl_seen),
    .ro_en           (),
    .ido_en          (),
    .park_en         (),
    .cnt_clear       (),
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

  // Serve the bus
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

endmodule
