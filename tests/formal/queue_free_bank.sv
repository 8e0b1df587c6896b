// Queue bank with free read data

module tlp_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // Leave the read data undriven
  // The solver then picks any value at every step. No count of the queue reads entry data, so
  // every claim about the counts that holds here holds with the register file too.

endmodule
