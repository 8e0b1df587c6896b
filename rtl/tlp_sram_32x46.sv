// Scoreboard store wrapper

module tlp_sram_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

  logic read_clk;
  logic write_clk;

  // Clock each port only in a cycle that uses it
  tlp_macro_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (ren),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  tlp_macro_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wen),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Write whole entries only
  fakeregfile_32x46 u_regfile (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
