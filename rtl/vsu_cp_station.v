module vsu_cp_station (
  input  wire        clk,
  input  wire        rst_sync_n,
  input  wire        in_valid,
  input  wire [4:0]  in_tag,
  input  wire [11:0] in_passed,
  input  wire        in_end,
  input  wire [1:0]  in_status,
  input  wire [10:0] in_lines,
  output reg         cp_valid,
  output reg  [4:0]  cp_tag,
  output reg  [11:0] cp_passed,
  output reg         cp_end,
  output reg  [1:0]  cp_status,
  output reg  [10:0] cp_lines
);

  always @(posedge clk) begin
    if (!rst_sync_n)
      cp_valid <= 1'b0;
    else
      cp_valid <= in_valid;
  end

  always @(posedge clk) begin
    cp_tag <= in_tag;
    cp_passed <= in_passed;
    cp_end <= in_end;
    cp_status <= in_status;
    cp_lines <= in_lines;
  end

endmodule
