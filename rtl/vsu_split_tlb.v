module vsu_split_tlb #(
  parameter PORTS = 8
) (
  input  wire                  clk,
  input  wire                  rst_sync_n,
  input  wire [PORTS*36-1:0]   lookup_vpn,
  output wire [PORTS-1:0]      lookup_hit,
  output wire [PORTS-1:0]      lookup_writable,
  output wire [PORTS*16-1:0]   lookup_match,
  output wire [PORTS*4-1:0]    lookup_entry,
  input  wire                  remove,
  input  wire [15:0]           remove_match,
  input  wire                  install_armed,
  input  wire                  install,
  input  wire [35:0]           install_vpn,
  input  wire [35:0]           install_ppn,
  input  wire                  install_huge,
  input  wire                  install_writable,
  input  wire                  flush,
  input  wire [4*4-1:0]        read_entry,
  output wire [4*37-1:0]       read_data
);

  reg [15:0] entry_valid;
  reg [15:0] entry_huge;
  reg [15:0] entry_writable;
  reg [35:0] entry_vpn [0:15];
  reg [35:0] entry_ppn [0:15];
  reg [15:0] replace_slot;

  integer e;
  integer w;
  genvar p;
  genvar s;

  // The install comes from the walker's ports late in the cycle, so the
  // entry that it writes and the valid bits without it come from registers
  // as kept nets, and the install only gates them. It writes only while
  // install_armed is set.
  (* keep *) wire [15:0] install_slot = {16{install_armed}} & replace_slot;
  (* keep *) wire [15:0] valid_target = {16{~flush}} & install_slot;
  (* keep *) wire [15:0] valid_rest = flush ? 16'd0 : (remove ? entry_valid & ~remove_match : entry_valid);
  (* keep *) wire        replace_armed = install_armed & ~flush;

  // entry state, with the replace pointer one-hot
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      entry_valid <= 16'd0;
      replace_slot <= 16'd1;
    end else begin
      entry_valid <= ({16{install}} & valid_target) | valid_rest;
      if (install & replace_armed)
        replace_slot <= {replace_slot[14:0], replace_slot[15]};
    end
  end

  always @(posedge clk) begin
    for (w = 0; w < 16; w = w + 1) begin
      if (install & install_slot[w]) begin
        entry_vpn[w] <= install_vpn;
        entry_ppn[w] <= install_ppn;
        entry_huge[w] <= install_huge;
        entry_writable[w] <= install_writable;
      end
    end
  end

  // lookup ports
  generate
    for (p = 0; p < PORTS; p = p + 1) begin : g_port
      wire [35:0] vpn = lookup_vpn[36*p +: 36];
      reg  [15:0] match;
      reg  [3:0]  entry;

      always @(*) begin
        entry = 4'd0;
        for (e = 0; e < 16; e = e + 1) begin
          match[e] = entry_valid[e] & (entry_vpn[e][35:9] == vpn[35:9]) & (entry_huge[e] | (entry_vpn[e][8:0] == vpn[8:0]));
          if (match[e])
            entry = entry | e[3:0];
        end
      end

      assign lookup_match[16*p +: 16] = match;
      assign lookup_hit[p] = |match;
      assign lookup_writable[p] = |(match & entry_writable);
      assign lookup_entry[4*p +: 4] = entry;
    end
  endgenerate

  // translation read for the broadcast stage
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_read
      wire [3:0] index = read_entry[4*s +: 4];
      assign read_data[37*s +: 37] = {entry_huge[index], entry_ppn[index]};
    end
  endgenerate

endmodule
