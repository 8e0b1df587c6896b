// Scan chains with a break in chain 5

module tlp_order (
  input clk_core, input rst_core_n,
  input [1:0] ing_valid, input [51:0] ing_desc0, input [51:0] ing_desc1,
  output ing_ready, output [15:0] ing_cr_count,
  output [1:0] egr_valid, output [63:0] egr_lane0, output [63:0] egr_lane1,
  input egr_cu_valid, input [2:0] egr_cu_pool, input [3:0] egr_cu_hdr, input [7:0] egr_cu_data,
  output egr_cu_ready,
  input hclk, input hresetn, input hsel, input [11:0] haddr, input [1:0] htrans, input hwrite,
  input [2:0] hsize, input [2:0] hburst, input [3:0] hprot, input [31:0] hwdata, input hready,
  output hreadyout, output hresp, output [31:0] hrdata,
  input scan_en, input [7:0] scan_in, output [7:0] scan_out
);

  wire tie_low;
  TIELOx1_ASAP7_75t_L tie (.L(tie_low));
  wire chain0_q0, chain0_q1, chain0_q2;
  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  BUFx2_ASAP7_75t_L chain0_out (.A(chain0_q2), .Y(scan_out[0]));
  wire chain1_q0, chain1_q1, chain1_q2;
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  BUFx2_ASAP7_75t_L chain1_out (.A(chain1_q2), .Y(scan_out[1]));
  wire chain2_q0, chain2_q1, chain2_q2;
  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  BUFx2_ASAP7_75t_L chain2_out (.A(chain2_q2), .Y(scan_out[2]));
  wire chain3_q0, chain3_q1, chain3_q2;
  SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
  BUFx2_ASAP7_75t_L chain3_out (.A(chain3_q2), .Y(scan_out[3]));
  wire chain4_q0, chain4_q1, chain4_q2;
  SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  SDFHx1_ASAP7_75t_L chain4_flop2 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  BUFx2_ASAP7_75t_L chain4_out (.A(chain4_q2), .Y(scan_out[4]));
  wire chain5_q0, chain5_q1, chain5_q2;
  SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(tie_low), .QN(chain5_q1));
  SDFHx1_ASAP7_75t_L chain5_flop2 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
  BUFx2_ASAP7_75t_L chain5_out (.A(chain5_q2), .Y(scan_out[5]));
  wire chain6_q0, chain6_q1, chain6_q2;
  SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  SDFHx1_ASAP7_75t_L chain6_flop2 (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
  BUFx2_ASAP7_75t_L chain6_out (.A(chain6_q2), .Y(scan_out[6]));
  wire chain7_q0, chain7_q1, chain7_q2;
  SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(hclk), .D(tie_low), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_L chain7_flop1 (.CLK(hclk), .D(tie_low), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  SDFHx1_ASAP7_75t_L chain7_flop2 (.CLK(hclk), .D(tie_low), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
  BUFx2_ASAP7_75t_L chain7_out (.A(chain7_q2), .Y(scan_out[7]));
  assign ing_ready = 1'b0;
  assign ing_cr_count = 16'b0;
  assign egr_valid = 2'b0;
  assign egr_lane0 = 64'b0;
  assign egr_lane1 = 64'b0;
  assign egr_cu_ready = 1'b0;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign hrdata = 32'b0;
endmodule
