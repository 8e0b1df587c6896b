// Read handshake checks under both resets

module handshake_harness #(
  parameter int CORE_PERIOD           = 20,
  parameter int HCLK_PERIOD           = 42,
  parameter int CORE_EDGES_MIN        = 0,
  parameter int CORE_EDGES_MAX        = 0,
  parameter int SHORT_PERIODS         = 0,
  parameter int CORE_RESET_CORE_EDGES = 16,
  parameter int CORE_RESET_HCLK_EDGES = 4,
  parameter int HRESET_HCLK_EDGES     = 2,
  parameter int MAX_WAIT_STATES       = 15,
  parameter int CHECK                 = 1,
  parameter bit SETTLED               = 1'b0,
  parameter bit CORE_RESETS           = 1'b1
) (
  input  logic        formal_step,
  input  logic [1:0]  edge_select,

  input  logic        rst_core_n_next,
  input  logic        hresetn_next,
  input  logic        hsel_next,
  input  logic [11:0] haddr_next,
  input  logic [1:0]  htrans_next,
  input  logic        hwrite_next,
  input  logic [2:0]  hsize_next,
  input  logic        other_hready_next,
  input  logic [31:0] hwdata,
  input  logic        watch_next,

  input  logic [8:0]  late,
  input  logic [6:0]  addr_unsettled,
  input  logic [31:0] data_unsettled
);

  localparam logic [1:0] TRANS_IDLE = 2'b00;

  logic              first_step = 1'b1;
  logic              hclk;
  logic              clk_core;
  logic              rst_core_n = 1'b0;
  logic              core_released = SETTLED;
  logic [4:0]        reset_core_edges = SETTLED ? 5'd31 : 5'd0;
  logic [2:0]        reset_hclk_edges = SETTLED ? 3'd7 : 3'd0;
  logic              hresetn = 1'b0;
  logic              hresetn_before = 1'b0;
  logic [1:0]        hreset_edges = SETTLED ? 2'd3 : 2'd0;
  logic              hsel;
  logic [11:0]       haddr;
  logic [1:0]        htrans;
  logic              hwrite;
  logic [2:0]        hsize;
  logic              other_hready;
  logic              hready;
  logic              hreadyout;
  logic              hresp;
  logic [31:0]       hrdata;
  logic              core_address;
  logic              read_phase;
  logic              data_phase = 1'b0;
  logic              data_read = 1'b0;
  logic [6:0]        data_addr;
  logic              watch_used = 1'b0;
  logic              watched = 1'b0;
  logic              watched_first = 1'b0;
  logic              watched_after_cut = 1'b0;
  logic              cut_open = 1'b0;
  logic [4:0]        wait_states = 5'd0;
  logic              read_req;
  logic              read_ack;
  logic              core_reset;
  logic [40:0][31:0] count;
  logic              completed;
  logic [31:0]       expected;
  logic              reached;

  // Step the global clock on every solver step
  always_comb begin
    assume (formal_step);
  end

  always_ff @(posedge formal_step) begin
    first_step <= 1'b0;
  end

  // Run both clocks at fixed periods and any phase
  // Each step is the next clock edge. Time counts in units that hold the hclk period exactly in
  // clk_core periods, with a phase unit small enough that some phases give the two clocks no common
  // edge. hclk_due is the time from the last clk_core edge to the next hclk edge.
  if (CORE_EDGES_MAX == 0) begin : g_timed
    logic [9:0] hclk_due;

    always_comb begin
      if (first_step) begin
        assume (hclk_due >= 10'd1);
        assume (hclk_due <= 10'(HCLK_PERIOD));
      end
    end

    assign hclk     = hclk_due <= 10'(CORE_PERIOD);
    assign clk_core = hclk_due >= 10'(CORE_PERIOD);

    always_ff @(posedge formal_step) begin
      if (hclk && clk_core) begin
        hclk_due <= 10'(HCLK_PERIOD);
      end else if (hclk) begin
        hclk_due <= hclk_due + 10'(HCLK_PERIOD);
      end else begin
        hclk_due <= hclk_due - 10'(CORE_PERIOD);
      end
    end

  // Count clk_core edges per hclk period instead
  // Every hclk period holds CORE_EDGES_MIN to CORE_EDGES_MAX clk_core edges, a common edge counting
  // for the period that it ends, in any order. This holds every phase of every steady ratio between
  // the two counts, and more, so a proof in it covers each of those ratios.
  end else begin : g_counted
    logic [4:0] core_edges;
    logic [3:0] short_periods;
    logic       counting = 1'b0;
    logic       long_period;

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
    // long ones, and bunched long periods would shorten the hclk cycles of a minimum core reset.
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
  end

  // Drive rst_core_n at any step and hold it low for its minimum
  // Power-up starts with both resets low. Without CORE_RESETS, rst_core_n stays high after power-up.
  always_ff @(posedge formal_step) begin
    rst_core_n <= rst_core_n_next;
    if (rst_core_n) begin
      core_released    <= 1'b1;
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
    if (!CORE_RESETS && (core_released || rst_core_n)) begin
      assume (rst_core_n_next);
    end
    if (!rst_core_n && rst_core_n_next) begin
      assume (int'(reset_core_edges) + int'(clk_core) >= CORE_RESET_CORE_EDGES);
      assume (int'(reset_hclk_edges) + int'(hclk) >= CORE_RESET_HCLK_EDGES);
    end
  end

  // Drive hresetn at hclk edges and hold it low for its minimum
  // At power-up hresetn rises only after rst_core_n, later on it comes and goes alone.
  always_ff @(posedge hclk) begin
    hresetn        <= hresetn_next;
    hresetn_before <= hresetn;
    if (hresetn) begin
      hreset_edges <= 2'd0;
    end else if (hreset_edges != 2'd3) begin
      hreset_edges <= hreset_edges + 2'd1;
    end
  end

  always_comb begin
    if (hclk && !hresetn && hresetn_next) begin
      assume (int'(hreset_edges) + 1 >= HRESET_HCLK_EDGES);
      assume (core_released);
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

  assign hready = data_phase ? hreadyout : other_hready;

  // Hold a waited transfer
  // A transfer waited by a low hready keeps its address phase. The master may cancel it into IDLE
  // only after the first cycle of an ERROR response, which another slave may give at any time.
  always_comb begin
    if (hclk && hresetn && !hready && htrans[1]) begin
      if (htrans_next != TRANS_IDLE || (data_phase && !hresp)) begin
        assume (hsel_next == hsel);
        assume (haddr_next == haddr);
        assume (htrans_next == htrans);
        assume (hwrite_next == hwrite);
        assume (hsize_next == hsize);
      end
    end
  end

  // Decode a core-domain read as the register map gives it
  assign core_address = haddr[11:2] == 10'h001
                     || haddr[11:2] == 10'h002
                     || (haddr[11:8] == 4'h1 && haddr[7:2] <= 6'd40);
  assign read_phase   = hsel
                     && hready
                     && htrans[1]
                     && !hwrite
                     && hsize == 3'b010
                     && haddr[1:0] == 2'b00
                     && core_address;

  // Follow the data phase and watch one read of any
  // The watched read is chosen freely, so a check on it holds for every read.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_read  <= 1'b0;
      watched    <= 1'b0;
    end else if (hready) begin
      data_phase        <= hsel;
      data_read         <= read_phase;
      data_addr         <= haddr[8:2];
      watched           <= read_phase && watch_next && !watch_used;
      watched_first     <= !hresetn_before;
      watched_after_cut <= cut_open && read_req != u_path.u_ahb_slave.ack_seen;
      if (read_phase && watch_next) begin
        watch_used <= 1'b1;
      end
    end
  end

  // Mark every register while the watched read is in its data phase
  // A value taken outside that time, or at another address, can never pass for the watched read's own.
  for (genvar index = 0; index < 41; index++) begin : g_count
    assign count[index] = {23'd0, watched, 2'b01, 6'(index)};
  end

  // Build the read path
  handshake_path u_path (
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
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .late            (late),
    .addr_unsettled  (addr_unsettled),
    .data_unsettled  (data_unsettled),
    .queue_not_empty ({7'd0, watched}),
    .group_not_empty (4'd0),
    .holdback        (2'd0),
    .err_full        (1'b0),
    .err_type        (1'b0),
    .err_overflow    (1'b0),
    .count           (count),
    .read_req        (read_req),
    .read_ack        (read_ack),
    .core_reset      (core_reset)
  );

  // Give the marked value of an address
  function automatic logic [31:0] marked_value(input logic [6:0] address);
    logic [31:0] value;
    if (address[6]) begin
      value = {23'd0, 1'b1, 2'b01, address[5:0]};
    end else if (address == 7'd1) begin
      value = 32'h0001_0001;
    end else begin
      value = 32'd0;
    end
    return value;
  endfunction

  // Check the data of the watched read
  // Bits 16 and 8 to 0 tell every marked value from every other. The remaining bits are zero in every
  // register, and a value taken while the bus settles may differ in any bit, so they add nothing.
  assign completed = hclk && hresetn && data_phase && data_read && hreadyout && !hresp;
  assign expected  = marked_value(data_addr);

  always_comb begin
    if (CHECK == 1 && completed && watched) begin
      own_data: assert (hrdata[16] == expected[16] && hrdata[8:0] == expected[8:0]);
    end
  end

  // Count the wait states of a transfer
  always_ff @(posedge hclk) begin
    if (!hresetn || !data_phase || hreadyout) begin
      wait_states <= 5'd0;
    end else if (wait_states != 5'd31) begin
      wait_states <= wait_states + 5'd1;
    end
  end

  always_comb begin
    if (CHECK == 2) begin
      read_ends: assert (wait_states <= 5'(MAX_WAIT_STATES));
    end
  end

  // Note a read cut by hresetn while its request is open
  // The case to reach is a read that starts while the slave has not yet seen the answer to the cut one.
  always_ff @(posedge hclk) begin
    if (!hresetn && data_phase && data_read && !hreadyout && read_req != read_ack) begin
      cut_open <= 1'b1;
    end else if (completed || !rst_core_n) begin
      cut_open <= 1'b0;
    end
  end

  // Reach the cases that the checks are about
  // The claim that the chosen case never happens must fail, which shows that the assumptions leave it in.
  always_comb begin
    case (CHECK)
      3:       reached = completed && watched && watched_first;
      4:       reached = completed && watched && watched_after_cut;
      5:       reached = wait_states == 5'(MAX_WAIT_STATES);
      default: reached = 1'b0;
    endcase
  end

  always_comb begin
    if (CHECK >= 3) begin
      unreached: assert (!reached);
    end
  end

endmodule
