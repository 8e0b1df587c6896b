// Register path miter of release 1.1, reference against mutant

module eco_mutant_miter #(
  parameter int CORE_EDGES_MIN        = 2,
  parameter int CORE_EDGES_MAX        = 3,
  parameter int SHORT_PERIODS         = 0,
  parameter int CORE_RESET_CORE_EDGES = 16,
  parameter int CORE_RESET_HCLK_EDGES = 4,
  parameter int HRESET_HCLK_EDGES     = 2,
  parameter bit LEMMAS                = 1'b1,
  parameter int CHECK                 = 1
) (
  input  logic              formal_step,
  input  logic [1:0]        edge_select,

  input  logic              rst_core_n_next,
  input  logic              hresetn_next,
  input  logic              hsel_next,
  input  logic [11:0]       haddr_next,
  input  logic [1:0]        htrans_next,
  input  logic              hwrite_next,
  input  logic [2:0]        hsize_next,
  input  logic              other_hready_next,
  input  logic [31:0]       hwdata,

  input  logic [8:0]        late,
  input  logic [6:0]        addr_unsettled_reference,
  input  logic [6:0]        addr_unsettled_mutant,
  input  logic [31:0]       data_unsettled_reference,
  input  logic [31:0]       data_unsettled_mutant,

  input  logic [7:0]        queue_not_empty,
  input  logic [3:0]        group_not_empty,
  input  logic [1:0]        holdback,
  input  logic              err_full,
  input  logic              err_type,
  input  logic              err_overflow,
  input  logic [40:0][31:0] count
);

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam int         FACTS      = CHECK == 3 ? 1 : 2;

  logic        first_step = 1'b1;
  logic [4:0]  core_edges;
  logic [3:0]  short_periods;
  logic        counting = 1'b0;
  logic        long_period;
  logic        hclk;
  logic        clk_core;
  logic        rst_core_n = 1'b0;
  logic [4:0]  reset_core_edges = 5'd31;
  logic [2:0]  reset_hclk_edges = 3'd7;
  logic        hresetn = 1'b0;
  logic [1:0]  hreset_edges = 2'd3;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic        other_hready;
  logic        hready;
  logic        data_phase = 1'b0;
  logic        hreadyout_reference;
  logic        hreadyout_mutant;
  logic        hresp_reference;
  logic        hresp_mutant;
  logic [31:0] hrdata_reference;
  logic [31:0] hrdata_mutant;
  logic [3:0]  ctrl_reference;
  logic [3:0]  ctrl_mutant;
  logic        live;
  logic        held;
  logic        completed;
  logic        acted;
  logic        differed = 1'b0;

  // Step the global clock on every solver step
  always_comb begin
    assume (formal_step);
  end

  always_ff @(posedge formal_step) begin
    first_step <= 1'b0;
  end

  // Count clk_core edges per hclk period
  // Each step is the next clock edge. Every hclk period holds CORE_EDGES_MIN to CORE_EDGES_MAX clk_core
  // edges, a common edge counting for the period that it ends. This holds every phase of every steady
  // ratio between the two counts.
  assign hclk        = edge_select[0];
  assign clk_core    = edge_select[1];
  assign long_period = int'(core_edges) + int'(clk_core) > CORE_EDGES_MIN;

  always_comb begin
    assume (hclk || clk_core);
    if (hclk && counting) begin
      assume (int'(core_edges) + int'(clk_core) >= CORE_EDGES_MIN);
    end
    assume (int'(core_edges) + int'(clk_core) <= CORE_EDGES_MAX);
  end

  // Space the long periods
  // A steady ratio just above CORE_EDGES_MIN puts at least SHORT_PERIODS short periods between two
  // long ones.
  always_comb begin
    if (hclk && counting && long_period) begin
      assume (int'(short_periods) >= SHORT_PERIODS);
    end
  end

  always_ff @(posedge formal_step) begin
    if (hclk) begin
      core_edges <= 5'd0;
      counting   <= 1'b1;
      if (long_period) begin
        short_periods <= 4'd0;
      end else if (short_periods != 4'd15) begin
        short_periods <= short_periods + 4'd1;
      end
    end else if (clk_core) begin
      core_edges <= core_edges + 5'd1;
    end
  end

  always_comb begin
    if (first_step) begin
      assume (core_edges == 5'd0);
      assume (short_periods == 4'd15);
    end
  end

  // Drive rst_core_n at any step and hold it low for its minimum
  // Both copies start in reset with every synchronizer holding its reset value.
  always_ff @(posedge formal_step) begin
    rst_core_n <= rst_core_n_next;
    if (rst_core_n) begin
      reset_core_edges <= 5'd0;
      reset_hclk_edges <= 3'd0;
    end else begin
      if (clk_core && reset_core_edges != 5'd31) begin
        reset_core_edges <= reset_core_edges + 5'd1;
      end
      if (hclk && reset_hclk_edges != 3'd7) begin
        reset_hclk_edges <= reset_hclk_edges + 3'd1;
      end
    end
  end

  always_comb begin
    if (!rst_core_n && rst_core_n_next) begin
      assume (int'(reset_core_edges) + int'(clk_core) >= CORE_RESET_CORE_EDGES);
      assume (int'(reset_hclk_edges) + int'(hclk) >= CORE_RESET_HCLK_EDGES);
    end
  end

  // Drive hresetn at hclk edges and hold it low for its minimum
  always_ff @(posedge hclk) begin
    hresetn <= hresetn_next;
    if (hresetn) begin
      hreset_edges <= 2'd0;
    end else if (hreset_edges != 2'd3) begin
      hreset_edges <= hreset_edges + 2'd1;
    end
  end

  always_comb begin
    if (hclk && !hresetn && hresetn_next) begin
      assume (int'(hreset_edges) + 1 >= HRESET_HCLK_EDGES);
    end
  end

  // Drive the address phase at hclk edges
  always_ff @(posedge hclk) begin
    hsel         <= hsel_next;
    haddr        <= haddr_next;
    htrans       <= htrans_next;
    hwrite       <= hwrite_next;
    hsize        <= hsize_next;
    other_hready <= other_hready_next;
  end

  // Follow the data phase of this slave
  // Both copies take hready from the reference, which is exact as long as hreadyout is equal.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
    end else if (hready) begin
      data_phase <= hsel;
    end
  end

  assign hready = data_phase ? hreadyout_reference : other_hready;

  // Hold a waited transfer
  // A transfer waited by a low hready keeps its address phase. The master may cancel it into IDLE
  // only after the first cycle of an ERROR response, which another slave may give at any time.
  always_comb begin
    if (hclk && hresetn && !hready && htrans[1]) begin
      if (htrans_next != TRANS_IDLE || (data_phase && !hresp_reference)) begin
        assume (hsel_next == hsel);
        assume (haddr_next == haddr);
        assume (htrans_next == htrans);
        assume (hwrite_next == hwrite);
        assume (hsize_next == hsize);
      end
    end
  end

  // Build the reference and the mutant
  // The bit crossings share their late choices, since their sources are equal in both copies. Each copy
  // has its own address and data buses settling through values of their own, because a mutant can put
  // other values on them.
  eco_mutant_path #(
    .MUTANT (1'b0),
    .FACTS  (FACTS)
  ) u_reference (
    .formal_step     (formal_step),
    .hclk            (hclk),
    .clk_core        (clk_core),
    .hresetn         (hresetn),
    .rst_core_n      (rst_core_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout_reference),
    .hresp           (hresp_reference),
    .hrdata          (hrdata_reference),
    .late            (late),
    .addr_unsettled  (addr_unsettled_reference),
    .data_unsettled  (data_unsettled_reference),
    .queue_not_empty (queue_not_empty),
    .group_not_empty (group_not_empty),
    .holdback        (holdback),
    .err_full        (err_full),
    .err_type        (err_type),
    .err_overflow    (err_overflow),
    .count           (count),
    .ro_en           (ctrl_reference[0]),
    .ido_en          (ctrl_reference[1]),
    .park_en         (ctrl_reference[2]),
    .cnt_clear       (ctrl_reference[3])
  );

  eco_mutant_path #(
    .MUTANT (1'b1),
    .FACTS  (FACTS)
  ) u_mutant (
    .formal_step     (formal_step),
    .hclk            (hclk),
    .clk_core        (clk_core),
    .hresetn         (hresetn),
    .rst_core_n      (rst_core_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout_mutant),
    .hresp           (hresp_mutant),
    .hrdata          (hrdata_mutant),
    .late            (late),
    .addr_unsettled  (addr_unsettled_mutant),
    .data_unsettled  (data_unsettled_mutant),
    .queue_not_empty (queue_not_empty),
    .group_not_empty (group_not_empty),
    .holdback        (holdback),
    .err_full        (err_full),
    .err_type        (err_type),
    .err_overflow    (err_overflow),
    .count           (count),
    .ro_en           (ctrl_mutant[0]),
    .ido_en          (ctrl_mutant[1]),
    .park_en         (ctrl_mutant[2]),
    .cnt_clear       (ctrl_mutant[3])
  );

  // Start both copies from the same values where no reset reaches
  // Every register that no reset sets starts in the mutant as in the reference, which pairs each start of
  // the mutant with one of the reference.
  always_comb begin
    if (first_step) begin
      assume (u_mutant.g_slave.u_ahb_slave.read_addr == u_reference.g_slave.u_ahb_slave.read_addr);
      assume (u_mutant.g_slave.u_ahb_slave.held_addr == u_reference.g_slave.u_ahb_slave.held_addr);
      assume (u_mutant.g_core.u_core_regs.addr_core == u_reference.g_core.u_core_regs.addr_core);
      assume (u_mutant.g_core.u_core_regs.read_data == u_reference.g_core.u_core_regs.read_data);
      assume (u_mutant.u_addr_crossing.previous == u_reference.u_addr_crossing.previous);
      assume (u_mutant.u_data_crossing.previous == u_reference.u_data_crossing.previous);
    end
  end

  // Check or assume that a waited transfer holds the bus
  // While the slave waits or answers ERROR, this slave is in its data phase with hreadyout low, so no
  // address phase reaches it.
  assign held = u_reference.g_slave.u_ahb_slave.state == 2'd1
             || u_reference.g_slave.u_ahb_slave.state == 2'd2;

  always_comb begin
    if (FACTS == 1) begin
      bus_held: assert (!held || (data_phase && !hreadyout_reference));
    end else if (FACTS == 2) begin
      assume (!held || (data_phase && !hreadyout_reference));
    end
  end

  // Keep the copies equal apart from the address and data that a mutant changes
  // These hold in every reachable state and make the comparison of the outputs inductive. The read
  // address, the looked-up address and the read data need only agree for the request that the slave
  // waits for, since the slave takes no other answer.
  assign live = u_reference.live;

  always_comb begin
    if (CHECK == 1 && LEMMAS) begin
      copies_agree: assert (
        u_mutant.g_slave.u_ahb_slave.state == u_reference.g_slave.u_ahb_slave.state
        && u_mutant.g_slave.u_ahb_slave.hreadyout == u_reference.g_slave.u_ahb_slave.hreadyout
        && u_mutant.g_slave.u_ahb_slave.hresp == u_reference.g_slave.u_ahb_slave.hresp
        && u_mutant.g_slave.u_ahb_slave.hrdata == u_reference.g_slave.u_ahb_slave.hrdata
        && u_mutant.g_slave.u_ahb_slave.write_pending == u_reference.g_slave.u_ahb_slave.write_pending
        && u_mutant.g_slave.u_ahb_slave.started == u_reference.g_slave.u_ahb_slave.started
        && u_mutant.g_slave.u_ahb_slave.read_req == u_reference.g_slave.u_ahb_slave.read_req
        && u_mutant.g_slave.u_ahb_slave.held_addr == u_reference.g_slave.u_ahb_slave.held_addr
        && u_mutant.g_slave.u_ahb_slave.ctrl == u_reference.g_slave.u_ahb_slave.ctrl
        && u_mutant.g_slave.u_ahb_slave.u_ack_sync.stage == u_reference.g_slave.u_ahb_slave.u_ack_sync.stage
        && u_mutant.g_slave.u_ahb_slave.u_reset_sync.stage == u_reference.g_slave.u_ahb_slave.u_reset_sync.stage
        && u_mutant.g_core.u_core_regs.state == u_reference.g_core.u_core_regs.state
        && u_mutant.g_core.u_core_regs.read_ack == u_reference.g_core.u_core_regs.read_ack
        && u_mutant.g_core.u_core_regs.error == u_reference.g_core.u_core_regs.error
        && u_mutant.g_core.u_core_regs.u_req_sync.stage == u_reference.g_core.u_core_regs.u_req_sync.stage
        && u_mutant.g_core.u_core_regs.ctrl_core == u_reference.g_core.u_core_regs.ctrl_core
        && u_mutant.u_reset_sync.u_sync.stage == u_reference.u_reset_sync.u_sync.stage
        && u_mutant.u_reset_sync.pipe == u_reference.u_reset_sync.pipe
        && u_mutant.u_rst_crossing.previous == u_reference.u_rst_crossing.previous
        && u_mutant.u_req_crossing.previous == u_reference.u_req_crossing.previous
        && u_mutant.u_ack_crossing.previous == u_reference.u_ack_crossing.previous
        && u_mutant.u_core_reset_crossing.previous == u_reference.u_core_reset_crossing.previous
        && u_mutant.g_ctrl_crossing[0].u_crossing.previous == u_reference.g_ctrl_crossing[0].u_crossing.previous
        && u_mutant.g_ctrl_crossing[1].u_crossing.previous == u_reference.g_ctrl_crossing[1].u_crossing.previous
        && u_mutant.g_ctrl_crossing[2].u_crossing.previous == u_reference.g_ctrl_crossing[2].u_crossing.previous
        && u_mutant.g_ctrl_crossing[3].u_crossing.previous == u_reference.g_ctrl_crossing[3].u_crossing.previous
        && u_mutant.g_ctrl_crossing[4].u_crossing.previous == u_reference.g_ctrl_crossing[4].u_crossing.previous
        && (!live || u_mutant.g_slave.u_ahb_slave.read_addr == u_reference.g_slave.u_ahb_slave.read_addr)
        && (!live || u_reference.g_core.u_core_regs.state == 1'b0
            || u_mutant.g_core.u_core_regs.addr_core == u_reference.g_core.u_core_regs.addr_core)
        && (!live || !u_reference.looked_up
            || u_mutant.g_core.u_core_regs.read_data == u_reference.g_core.u_core_regs.read_data)
        && u_mutant.looked_up == u_reference.looked_up);
    end
  end

  // Compare every output
  always_comb begin
    if (CHECK == 1) begin
      hreadyout_equal: assert (hreadyout_mutant == hreadyout_reference);
      hresp_equal:     assert (hresp_mutant == hresp_reference);
      hrdata_equal:    assert (hrdata_mutant == hrdata_reference);
      ctrl_equal:      assert (ctrl_mutant == ctrl_reference);
    end
  end

  // Reach a read that ends after the mutation has acted
  // The mutation acts where the copies hold different addresses for an open request or for a request
  // that the core takes. The claim that no read ends with OKAY after that must fail, which shows that
  // the assumptions leave the mutated case in.
  assign completed = hclk
                  && hresetn
                  && u_reference.g_slave.u_ahb_slave.state == 2'd1
                  && u_reference.g_slave.u_ahb_slave.started
                  && u_reference.g_slave.u_ahb_slave.answered
                  && !u_reference.g_slave.u_ahb_slave.core_in_reset;

  assign acted = (!u_reference.g_slave.u_ahb_slave.answered
                  && u_mutant.g_slave.u_ahb_slave.read_addr != u_reference.g_slave.u_ahb_slave.read_addr)
              || (u_reference.g_core.u_core_regs.state == 1'b0
                  && u_reference.g_core.u_core_regs.requested
                  && u_mutant.g_core.u_core_regs.addr_core != u_reference.g_core.u_core_regs.addr_core);

  always_ff @(posedge formal_step) begin
    if (acted) begin
      differed <= 1'b1;
    end
  end

  always_comb begin
    if (CHECK == 2) begin
      unreached: assert (!(completed && differed));
    end
  end

endmodule
