module vsu_splitter (clk, scan_in, scan_out);
 input clk;
 input scan_in;
 output scan_out;
 wire stage;

 BUFx2_ASAP7_75t_L input1 (.A(scan_in), .Y(stage));
 BUFx2_ASAP7_75t_L output1 (.A(stage), .Y(scan_out));
endmodule
