module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  // a read of the word written on the same edge returns the old word
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The Liberty times rdata_out from every rclk edge, so the macro keeps its
  // word only up to the next edge. REGFILE_READ_X makes it unknown after an
  // edge without a read, where this model holds the last word by default.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
`ifdef REGFILE_READ_X
    else begin
      rdata_out <= {64{1'bx}};
    end
`endif
  end

endmodule
