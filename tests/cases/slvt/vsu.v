module vsu (clk, scan_in, scan_out);
 input clk;
 input scan_in;
 output scan_out;
 wire split_out;
 wire [3:0] slice_out;

 vsu_splitter u_splitter (.clk(clk), .scan_in(scan_in), .scan_out(split_out));
 vsu_slice u_slice_0 (.clk(clk), .scan_in(split_out), .scan_out(slice_out[0]));
 vsu_slice u_slice_1 (.clk(clk), .scan_in(slice_out[0]), .scan_out(slice_out[1]));
 vsu_slice u_slice_2 (.clk(clk), .scan_in(slice_out[1]), .scan_out(slice_out[2]));
 vsu_slice u_slice_3 (.clk(clk), .scan_in(slice_out[2]), .scan_out(slice_out[3]));
 BUFx2_ASAP7_75t_L output1 (.A(slice_out[3]), .Y(scan_out));
endmodule
