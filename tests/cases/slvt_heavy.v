module tlp_order(a, y);
  input a;
  output [5:0] y;
  BUFx2_ASAP7_75t_SL lane_buffer_0 (.A(a), .Y(y[0]));
  BUFx2_ASAP7_75t_SL lane_buffer_1 (.A(a), .Y(y[1]));
  BUFx2_ASAP7_75t_SL lane_buffer_2 (.A(a), .Y(y[2]));
  BUFx2_ASAP7_75t_L lane_buffer_3 (.A(a), .Y(y[3]));
  BUFx2_ASAP7_75t_L lane_buffer_4 (.A(a), .Y(y[4]));
  BUFx2_ASAP7_75t_R lane_buffer_5 (.A(a), .Y(y[5]));
endmodule
