module mre_slice (a, y);
 input a;
 output y;
 wire first;
 wire second;
 wire third;
 BUFx2_ASAP7_75t_SL buffer_0 (.A(a), .Y(first));
 BUFx2_ASAP7_75t_SL buffer_1 (.A(first), .Y(second));
 INVx1_ASAP7_75t_L inverter_0 (.A(second), .Y(third));
 INVx1_ASAP7_75t_L inverter_1 (.A(third), .Y(y));
endmodule
