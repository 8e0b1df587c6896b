// Scan shift test

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = '0;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = '0;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  tlp_order dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .ing_valid(ing_valid), .ing_desc0(ing_desc0), .ing_desc1(ing_desc1), .ing_ready(ing_ready),
    .ing_cr_count(ing_cr_count),
    .egr_valid(egr_valid), .egr_lane0(egr_lane0), .egr_lane1(egr_lane1),
    .egr_cu_valid(egr_cu_valid), .egr_cu_pool(egr_cu_pool), .egr_cu_hdr(egr_cu_hdr), .egr_cu_data(egr_cu_data),
    .egr_cu_ready(egr_cu_ready),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hburst(hburst), .hprot(hprot), .hwdata(hwdata), .hready(hready),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Shift clocks
  // Both clocks run in phase at the shift period, since no chain crosses between them.
  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  always #(PERIOD_NS / 2) hclk = ~hclk;

  int max_length = 4096;
  int pattern_length = 512;
  int length [CHAINS];
  logic flushed [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic pattern [CHAINS][$];
  int errors = 0;

  // Step one shift cycle: drive at the falling edge, sample before the next rising edge
  task automatic shift_cycle(input logic [CHAINS-1:0] value);
    @(negedge clk_core);
    scan_in = value;
    @(posedge clk_core);
    #(PERIOD_NS / 4);
  endtask

  initial begin : shift_test
    automatic int expected = 0;
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("pattern_length=%d", pattern_length));

    // Enter shift mode
    $display("scan: shift mode, %0d chains, up to %0d flops a chain", CHAINS, max_length);
    scan_en = 1'b1;
    repeat (2) @(posedge clk_core);

    // Flush every chain with zeros
    for (int cycle = 0; cycle < max_length + 2; cycle++) begin
      shift_cycle('0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      flushed[chain] = scan_out[chain];
      if ($isunknown(scan_out[chain])) begin
        $error("scan: chain %0d gives an unknown scan_out after %0d zeros", chain, max_length + 2);
        errors++;
      end
    end
    $display("scan: flushed, scan_out = %b", scan_out);

    // Measure each chain with a single one
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    shift_cycle('1);
    for (int cycle = 1; cycle <= max_length + 1; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && scan_out[chain] !== flushed[chain]) begin
          length[chain] = cycle;
        end
      end
      shift_cycle('0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $error("scan: chain %0d passes no pulse from scan_in to scan_out within %0d cycles", chain, max_length);
        errors++;
      end else begin
        $display("scan: chain %0d holds %0d flops and %s the data", chain, length[chain],
                 flushed[chain] ? "inverts" : "keeps");
      end
      if ($value$plusargs($sformatf("length%0d=%%d", chain), expected) && expected != length[chain]) begin
        $error("scan: chain %0d holds %0d flops, the layout has %0d", chain, length[chain], expected);
        errors++;
      end
    end

    // Shift a pseudo-random pattern through every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hace1_0000 + chain;
      pattern[chain] = {};
    end
    if (errors == 0) begin
      automatic int longest = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        longest = length[chain] > longest ? length[chain] : longest;
      end
      $display("scan: shifting %0d pattern bits through every chain", pattern_length);
      for (int cycle = 0; cycle < longest + pattern_length; cycle++) begin
        logic [CHAINS-1:0] value;
        for (int chain = 0; chain < CHAINS; chain++) begin
          lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
          value[chain] = cycle < pattern_length ? lfsr[chain][0] : 1'b0;
          pattern[chain].push_back(value[chain]);
        end
        shift_cycle(value);
        for (int chain = 0; chain < CHAINS; chain++) begin
          automatic int index = cycle + 1 - length[chain];
          if (index >= 0 && index < pattern_length) begin
            if (scan_out[chain] !== (pattern[chain][index] ^ flushed[chain])) begin
              if (errors < 20) begin
                $error("scan: chain %0d bit %0d arrives as %b, expected %b", chain, index, scan_out[chain],
                       pattern[chain][index] ^ flushed[chain]);
              end
              errors++;
            end
          end
        end
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains shift %0d bits each", CHAINS, pattern_length);
    end else begin
      $error("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
