// Directed bench parts for the qualification changes and the directed tests

  import tlp_order_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real BUS_PERIOD_NS = 4.0;
  localparam int RESET_CORE_CYCLES = 20;
  localparam int TAGS = 32;
  localparam int TIME_LIMIT_NS = 200000;

  // The block's hclk lags the master's by 50 ps. The master samples the slave's outputs right at its own edge,
  // and without the lag a netlist's flops, which switch in the same time step, race with that sample.
  localparam real BUS_LAG_NS = 0.05;

  // Ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [1:0]  ing_valid = '0;
  logic [51:0] ing_desc0 = '0;
  logic [51:0] ing_desc1 = '0;
  logic        ing_ready;
  logic [15:0] ing_cr_count;
  logic [1:0]  egr_valid;
  logic [63:0] egr_lane0;
  logic [63:0] egr_lane1;
  logic        egr_cu_valid = 1'b0;
  logic [2:0]  egr_cu_pool = '0;
  logic [3:0]  egr_cu_hdr = '0;
  logic [7:0]  egr_cu_data = '0;
  logic        egr_cu_ready;
  logic        bus_clock = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tlp_order dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .ing_valid(ing_valid), .ing_desc0(ing_desc0), .ing_desc1(ing_desc1), .ing_ready(ing_ready),
    .ing_cr_count(ing_cr_count),
    .egr_valid(egr_valid), .egr_lane0(egr_lane0), .egr_lane1(egr_lane1),
    .egr_cu_valid(egr_cu_valid), .egr_cu_pool(egr_cu_pool), .egr_cu_hdr(egr_cu_hdr), .egr_cu_data(egr_cu_data),
    .egr_cu_ready(egr_cu_ready),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hburst(hburst), .hprot(hprot), .hwdata(hwdata), .hready(hreadyout),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  tlp_ahb_master ahb (
    .hclk(bus_clock), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hburst(hburst), .hprot(hprot), .hwdata(hwdata), .hreadyout(hreadyout), .hresp(hresp),
    .hrdata(hrdata)
  );

  // Clocks
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(BUS_PERIOD_NS / 2) bus_clock = ~bus_clock;

  initial begin
    #(BUS_LAG_NS);
    forever #(BUS_PERIOD_NS / 2) hclk = ~hclk;
  end

  // Count clk_core edges, and act and sample at falling edges
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  string       test_name = "";
  int          checks = 0;
  int          failures = 0;
  bit          watching = 1'b0;
  logic [51:0] sent_descriptor [TAGS];
  logic [11:0] sent_stamp [TAGS];
  bit          sent [TAGS];
  int          sent_edge [TAGS];
  int          grant_edge [TAGS];
  int          grant_lane [TAGS];
  logic [11:0] next_posted [2];

  // Judge one check
  function automatic void check(bit good, string what);
    checks++;
    if (good) begin
      $display("%s: ok, %s", test_name, what);
    end else begin
      failures++;
      $display("%s: ERROR, %s (at %0t, edge %0d)", test_name, what, $time, cycle);
    end
  endfunction

  // Print the verdict and end
  task automatic finish_test();
    if (checks == 0) begin
      failures++;
      $display("%s: ERROR, no check ran", test_name);
    end
    check(ahb.protocol_errors == 0, $sformatf("%0d AHB protocol faults seen by the master", ahb.protocol_errors));
    if (failures == 0) begin
      $display("%s PASS: %0d checks", test_name, checks);
      $finish;
    end else begin
      $display("%s FAIL: %0d of %0d checks failed", test_name, failures, checks);
      $fatal(1, "%s FAIL", test_name);
    end
  endtask

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT_NS);
    $display("%s: ERROR, time limit of %0d ns reached", test_name, TIME_LIMIT_NS);
    $display("%s FAIL: time limit", test_name);
    $fatal(1, "%s FAIL", test_name);
  end

  // Record every grant and compare it with what was sent
  always @(negedge clk_core) begin
    if (watching) begin
      if ($isunknown(egr_valid) || egr_valid == 2'b10) begin
        check(1'b0, $sformatf("egr_valid is %b", egr_valid));
      end
      for (int lane = 0; lane < 2; lane++) begin
        logic [63:0] entry;
        int          tag;
        entry = lane == 0 ? egr_lane0 : egr_lane1;
        if (egr_valid[lane] === 1'b1) begin
          tag = int'(entry[19:0]);
          if ($isunknown(entry) || tag >= TAGS || !sent[tag]) begin
            check(1'b0, $sformatf("lane %0d grants an entry that was never sent: %h", lane, entry));
          end else if (grant_edge[tag] >= 0) begin
            check(1'b0, $sformatf("tag %0d granted twice", tag));
          end else begin
            grant_edge[tag] = cycle;
            grant_lane[tag] = lane;
            $display("%s: tag %0d granted on lane %0d at edge %0d", test_name, tag, lane, cycle);
            check(entry == {sent_stamp[tag], sent_descriptor[tag]},
                  $sformatf("tag %0d leaves as %h, sent as %h with stamp %h", tag, entry, sent_descriptor[tag],
                            sent_stamp[tag]));
          end
        end
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Wait until an edge count is reached
  task automatic wait_until(int edge_count);
    while (cycle < edge_count) begin
      @(negedge clk_core);
    end
  endtask

  function automatic bit granted(int tag);
    return grant_edge[tag] >= 0;
  endfunction

  // Wait for a grant, as long as a limit allows
  task automatic wait_grant(int tag, int limit, string what);
    int waited;
    waited = 0;
    while (!granted(tag) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    check(granted(tag), $sformatf("%s: tag %0d granted within %0d cycles", what, tag, limit));
  endtask

  // Send one header on lane 0 and return its beat edge
  // The stamp follows the posted sequence of the header's VC.
  task automatic send(int kind, int vc, bit ido, logic [4:0] bucket, int credits, int tag, output int beat);
    logic [51:0] descriptor;
    descriptor = make_descriptor(kind, vc, 1'b0, ido, id_in_bucket(16'h2a40, bucket), credits, tag);
    @(negedge clk_core);
    check(ing_ready === 1'b1, $sformatf("ing_ready high for tag %0d", tag));
    ing_valid = 2'b01;
    ing_desc0 = descriptor;
    sent[tag] = 1'b1;
    sent_descriptor[tag] = descriptor;
    sent_stamp[tag] = next_posted[vc];
    if (type_stream(kind) == STREAM_POSTED) begin
      next_posted[vc]++;
    end
    beat = cycle + 1;
    sent_edge[tag] = beat;
    $display("%s: tag %0d sent, %s of VC%0d, ido %0d, bucket %0d, %0d data credits, beat edge %0d", test_name, tag,
             queue_name(type_queue(kind, vc)), vc, ido, bucket, credits, beat);
    @(negedge clk_core);
    ing_valid = 2'b00;
    ing_desc0 = '0;
  endtask

  // Return credit to a pool, in updates of at most 15 headers and 255 data units
  task automatic give_credit(int pool, int headers, int data);
    $display("%s: pool %0d gets %0d header and %0d data credits", test_name, pool, headers, data);
    while (headers > 0 || data > 0) begin
      @(negedge clk_core);
      check(egr_cu_ready === 1'b1, $sformatf("egr_cu_ready high for an update of pool %0d", pool));
      egr_cu_valid = 1'b1;
      egr_cu_pool = 3'(pool);
      egr_cu_hdr = 4'(headers > 15 ? 15 : headers);
      egr_cu_data = 8'(data > 255 ? 255 : data);
      headers -= int'(egr_cu_hdr);
      data -= int'(egr_cu_data);
    end
    @(negedge clk_core);
    egr_cu_valid = 1'b0;
    egr_cu_hdr = '0;
    egr_cu_data = '0;
  endtask

  // Run one register transfer
  task automatic bus_transfer(bit write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] data,
                              output bit error);
    bit aborted;
    int waits;
    ahb.transfer(write, address, 3'd2, write_data, 1'b0, data, error, aborted, waits);
    if (aborted) begin
      check(1'b0, $sformatf("transfer to 0x%03h aborted", address));
    end
  endtask

  // Read a register and give the clk_core edges around the transfer
  task automatic bus_read(logic [11:0] address, output logic [31:0] data, output int started,
                          output int ended);
    bit error;
    started = cycle;
    bus_transfer(1'b0, address, '0, data, error);
    ended = cycle;
    if (error) begin
      check(1'b0, $sformatf("read of 0x%03h answered ERROR", address));
      data = 'x;
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    int      started;
    int      ended;
    bus_read(address, data, started, ended);
    check((data & mask) === (value & mask),
          $sformatf("%s: 0x%03h reads %h under mask %h, expected %h", what, address, data, mask, value));
  endtask

  // Write CTRL and wait until the core acts on it
  // The core acts within one hclk cycle and 3 clk_core cycles after the address phase, so 12 clk_core
  // cycles after the transfer are enough for every hclk period that this bench uses.
  task automatic write_ctrl(logic [31:0] value);
    logic [31:0] data;
    bit          error;
    $display("%s: CTRL written with %h", test_name, value);
    bus_transfer(1'b1, ADDRESS_CTRL, value, data, error);
    check(!error, $sformatf("CTRL write of %h answered OKAY", value));
    wait_cycles(12);
  endtask

  // Wait until the slave sees the core out of reset
  task automatic wait_status();
    logic [31:0] data;
    bit          error;
    int          tries;
    tries = 0;
    do begin
      bus_transfer(1'b0, ADDRESS_STATUS, '0, data, error);
      tries++;
    end while (error && tries < 20);
    check(!error && data[16] === 1'b1, $sformatf("STATUS reads with the core out of reset after %0d reads", tries));
  endtask

  // Reset the core alone, or both domains, for the specified minimum length and more
  task automatic reset_block(bit bus_too);
    $display("%s: %s reset at edge %0d", test_name, bus_too ? "core and bus" : "core", cycle);
    watching = 1'b0;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    if (bus_too) begin
      @(negedge hclk);
      hresetn = 1'b0;
    end
    wait_cycles(RESET_CORE_CYCLES);
    if (bus_too) begin
      @(negedge hclk);
      hresetn = 1'b1;
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    for (int tag = 0; tag < TAGS; tag++) begin
      sent[tag] = 1'b0;
      grant_edge[tag] = -1;
      grant_lane[tag] = -1;
      sent_edge[tag] = -1;
    end
    next_posted[0] = '0;
    next_posted[1] = '0;
    wait_cycles(10);
    check(ing_ready === 1'b1 && egr_cu_ready === 1'b1, "ing_ready and egr_cu_ready high after reset");
    check(egr_valid === 2'b00, "no grant after reset");
    watching = 1'b1;
    wait_status();
  endtask

  // Check that every header sent was granted exactly once
  task automatic check_all_granted();
    for (int tag = 0; tag < TAGS; tag++) begin
      if (sent[tag]) begin
        check(granted(tag), $sformatf("tag %0d granted in the end", tag));
      end
    end
  endtask
