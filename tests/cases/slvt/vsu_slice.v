module vsu_slice (clk, scan_in, scan_out);
 input clk;
 input scan_in;
 output scan_out;
 wire [1:0] stage;

 BUFx2_ASAP7_75t_L input1 (.A(scan_in), .Y(stage[0]));
 INVx1_ASAP7_75t_SL repair1 (.A(stage[0]), .Y(stage[1]));
 INVx1_ASAP7_75t_SL output1 (.A(stage[1]), .Y(scan_out));
endmodule
