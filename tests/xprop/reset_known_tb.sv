// Control outputs after reset

`timescale 1ns/1ps

module reset_known_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam real HOST_PERIOD_NS = 4.0;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_HOST_CYCLES = 4;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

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
  logic [2:0]  hsize = 3'd2;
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

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(HOST_PERIOD_NS / 2) hclk = ~hclk;

  int core_cycles = 400;
  int errors = 0;
  bit checking = 0;

  // Check the core outputs at each core edge once reset has acted
  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown({ing_ready, egr_valid, egr_cu_ready, ing_cr_count})) begin
        if (errors < 20) begin
          $error("reset: at %0t ing_ready %b egr_valid %b egr_cu_ready %b ing_cr_count %b", $time, ing_ready,
                 egr_valid, egr_cu_ready, ing_cr_count);
        end
        errors++;
      end
    end
  end

  // Check the AHB outputs at each AHB edge
  always @(negedge hclk) begin
    if (checking) begin
      if ($isunknown({hreadyout, hresp})) begin
        if (errors < 20) begin
          $error("reset: at %0t hreadyout %b hresp %b", $time, hreadyout, hresp);
        end
        errors++;
      end
    end
  end

  initial begin : reset_test
    void'($value$plusargs("core_cycles=%d", core_cycles));

    // Hold both resets for their minimum length
    $display("reset: both resets low from the start, inputs idle");
    fork
      begin
        repeat (RESET_CORE_CYCLES) @(posedge clk_core);
      end
      begin
        repeat (RESET_HOST_CYCLES) @(posedge hclk);
      end
    join
    checking = 1;
    $display("reset: minimum length reached at %0t, checking outputs from here", $time);

    // Release both resets and keep checking
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("reset: released at %0t", $time);
    repeat (core_cycles) @(posedge clk_core);

    $display("reset: ing_ready %b egr_valid %b egr_cu_ready %b hreadyout %b hresp %b ing_cr_count %h", ing_ready,
             egr_valid, egr_cu_ready, hreadyout, hresp, ing_cr_count);
    if (errors == 0) begin
      $display("RESET PASS: no control output unknown in %0d core cycles after the minimum reset", core_cycles);
    end else begin
      $error("RESET FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
