// Response flop without reset

module tlp_order (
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
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_reset;

  // Core outputs, reset
  always_ff @(posedge clk_core) begin
    core_reset <= !rst_core_n;
    ing_ready <= !core_reset;
    egr_cu_ready <= !core_reset;
    egr_valid <= core_reset ? 2'b00 : ing_valid;
    ing_cr_count <= core_reset ? 16'h0000 : 16'h0001;
  end

  // Response held only while a transfer is selected, so it stays unknown after reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
    end else begin
      hreadyout <= hready;
    end
    if (hsel) begin
      hresp <= hwrite;
    end
  end

  assign egr_lane0 = '0;
  assign egr_lane1 = '0;
  assign hrdata = '0;
  assign scan_out = '0;

endmodule
