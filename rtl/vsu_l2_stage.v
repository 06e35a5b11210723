module vsu_l2_stage (
  input  wire         clk,
  input  wire         rst_sync_n,
  input  wire         scan_en,
  input  wire         line_valid,
  input  wire [41:0]  line_addr,
  input  wire [63:0]  line_be,
  input  wire [511:0] line_data,
  output reg          l2_valid,
  output wire [41:0]  l2_addr,
  output wire [511:0] l2_data,
  output wire [63:0]  l2_be,
  input  wire         l2_credit,
  output reg          credit_return
);

  wire [617:0] line;
  wire [617:0] next_line = {line_addr, line_be, line_data};

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      l2_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      l2_valid <= line_valid;
      credit_return <= l2_credit;
    end
  end

  // output register, gated in groups of up to 64 bits
  genvar g;
  generate
    for (g = 0; g < 10; g = g + 1) begin : g_group
      localparam LOW = 64 * g;
      localparam WIDTH = (g == 9) ? 42 : 64;
      wire             gated_clk;
      reg  [WIDTH-1:0] bits;

      vsu_clock_gate u_gate (
        .clk       (clk),
        .enable    (line_valid),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        bits <= next_line[LOW+WIDTH-1:LOW];
      end

      assign line[LOW+WIDTH-1:LOW] = bits;
    end
  endgenerate

  assign {l2_addr, l2_be, l2_data} = line;

endmodule
