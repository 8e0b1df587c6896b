// Test input: a routed netlist of one inverter and one free spare, for the metal-only ECO's netlist patch
module tlp_order (a, y);
 input a;
 output y;
 wire spare_c000_lo;

 INVx2_ASAP7_75t_L driver (.A(a),
    .Y(y));
 TIELOx1_ASAP7_75t_L spare_c000_tielo_0 (.L(spare_c000_lo));
 NAND2x1_ASAP7_75t_L spare_c000_nand2_0 (.A(spare_c000_lo),
    .B(spare_c000_lo));
endmodule
