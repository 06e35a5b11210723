module vsu_drain_station (
  input  wire         clk,
  input  wire         rst_sync_n,
  input  wire         scan_en,
  input  wire         up_valid,
  input  wire [41:0]  up_addr,
  input  wire [63:0]  up_be,
  input  wire [511:0] up_data,
  input  wire         dr_valid,
  input  wire [41:0]  dr_addr,
  input  wire [63:0]  dr_be,
  input  wire [511:0] dr_data,
  output reg          down_valid,
  output wire [41:0]  down_addr,
  output wire [63:0]  down_be,
  output wire [511:0] down_data
);

  wire [617:0] line;
  wire [617:0] upstream = {up_addr, up_be, up_data};
  wire [617:0] local_line = {dr_addr, dr_be, dr_data};
  wire [617:0] next_line = dr_valid ? local_line : upstream;
  wire         load = up_valid | dr_valid;

  always @(posedge clk) begin
    if (!rst_sync_n)
      down_valid <= 1'b0;
    else
      down_valid <= load;
  end

  // line register, gated in groups of up to 64 bits
  genvar g;
  generate
    for (g = 0; g < 10; g = g + 1) begin : g_group
      localparam LOW = 64 * g;
      localparam WIDTH = (g == 9) ? 42 : 64;
      wire             gated_clk;
      reg  [WIDTH-1:0] bits;

      vsu_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        bits <= next_line[LOW+WIDTH-1:LOW];
      end

      assign line[LOW+WIDTH-1:LOW] = bits;
    end
  endgenerate

  assign {down_addr, down_be, down_data} = line;

  // The checks wait until the domain has been in reset once, since from a
  // random start state rst_sync_n can be high before the port reset reaches
  // its synchronizer. The flag has no load and leaves no cell.
  reg reset_seen = 1'b0;

  // the slot timing gives each grant its own cycle at every station
  always @(posedge clk) begin
    if (!rst_sync_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_sync_n)
      assert (!(up_valid && dr_valid));
  end

endmodule
