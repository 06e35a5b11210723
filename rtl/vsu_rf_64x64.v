module vsu_rf_64x64 (
  input  wire        clk,
  input  wire        read,
  input  wire [5:0]  raddr,
  output wire [63:0] rdata,
  input  wire        write,
  input  wire [5:0]  waddr,
  input  wire [63:0] wdata
);

  // both macro clocks come from clk, and every write is a whole word
  fakeregfile_64x64 u_macro (
    .rclk       (clk),
    .ren_in     (read),
    .raddr_in   (raddr),
    .rdata_out  (rdata),
    .wclk       (clk),
    .wen_in     (write),
    .waddr_in   (waddr),
    .wdata_in   (wdata),
    .wmask_in   ({64{1'b1}})
  );

endmodule
