module vsu_sram_64x256 (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [5:0]   addr,
  input  wire [255:0] wdata,
  output wire [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
