`include "vsu_config.vh"

module vsu_slice #(
  parameter LANES = `VSU_LANES
) (
  input  wire                 clk,
  input  wire                 ring_clk,
  input  wire                 rst_n,
  input  wire                 ring_rst_n,
  input  wire                 scan_en,
  input  wire                 test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [6:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [6:0]           scan_out,
  input  wire [1:0]           slice_id,
  input  wire                 bc_valid,
  input  wire [4:0]           bc_tag,
  input  wire                 bc_unit,
  input  wire [1:0]           bc_eew,
  input  wire [5:0]           bc_rot,
  input  wire [511:0]         bc_data,
  input  wire [63:0]          bc_mask,
  input  wire [LANES*12-1:0]  bc_lane,
  input  wire                 bc_hit,
  input  wire                 bc_new,
  input  wire                 bc_close,
  input  wire                 bc_upper,
  input  wire [41:0]          bc_addr,
  input  wire [10:0]          bc_first,
  input  wire [10:0]          bc_last,
  input  wire                 fb_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                 fb_trim,
  input  wire [5:0]           fb_lo,
  input  wire [5:0]           fb_hi,
  output wire                 hd_valid,
  output wire                 hd_ready,
  output wire                 hd_full,
  output wire [4:0]           hd_tag,
  output wire [10:0]          hd_first,
  output wire [10:0]          hd_last,
  input  wire                 gnt_valid,
  input  wire                 gnt_trim,
  input  wire                 gnt_drop,
  output wire                 dr_valid,
  output wire [41:0]          dr_addr,
  output wire [63:0]          dr_be,
  output wire [511:0]         dr_data,
  output wire                 cr_slot,
  output wire                 cr_park,
  input  wire                 ring_in_valid,
  input  wire                 ring_in_write,
  input  wire [7:0]           ring_in_addr,
  input  wire [31:0]          ring_in_data,
  input  wire                 ring_in_done,
  input  wire                 ring_in_error,
  output wire                 ring_out_valid,
  output wire                 ring_out_write,
  output wire [7:0]           ring_out_addr,
  output wire [31:0]          ring_out_data,
  output wire                 ring_out_done,
  output wire                 ring_out_error
);

  // edges from a bc_ or fb_ launch to the open line and the fault register
  localparam MERGE_EDGES = 2;
  localparam FAULT_EDGES = 1;

  wire rst_sync_n;
  wire ring_rst_sync_n;

  assign scan_out = 7'd0;

  vsu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  vsu_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // input station
  wire take = bc_valid & bc_hit;
  wire start = take & bc_new;

  reg                station_hit;
  reg                station_new;
  reg                station_close;
  reg                station_unit;
  reg  [1:0]         station_eew;
  reg  [5:0]         station_rot;
  reg                station_upper;
  reg  [511:0]       station_data;
  reg  [63:0]        station_mask;
  reg  [LANES*12-1:0] station_lane;
  reg  [10:0]        station_last;
  reg  [4:0]         station_tag;
  reg  [41:0]        station_addr;
  reg  [10:0]        station_first;
  wire               station_piece_clk;
  wire               station_line_clk;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      station_hit <= 1'b0;
      station_new <= 1'b0;
      station_close <= 1'b0;
    end else begin
      station_hit <= take;
      station_new <= start;
      station_close <= bc_close & ~take;
    end
  end

  vsu_clock_gate u_station_piece_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (station_piece_clk)
  );

  always @(posedge station_piece_clk) begin
    station_unit <= bc_unit;
    station_eew <= bc_eew;
    station_rot <= bc_rot;
    station_upper <= bc_upper;
    station_data <= bc_data;
    station_mask <= bc_mask;
    station_lane <= bc_lane;
    station_last <= bc_last;
  end

  vsu_clock_gate u_station_line_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (station_line_clk)
  );

  always @(posedge station_line_clk) begin
    station_tag <= bc_tag;
    station_addr <= bc_addr;
    station_first <= bc_first;
  end

  // fault register
  reg [5:0] fault_lo;
  reg [5:0] fault_hi;

  always @(posedge clk) begin
    if (fb_valid & fb_trim) begin
      fault_lo <= fb_lo;
      fault_hi <= fb_hi;
    end
  end

  // rotator and lane placement
  wire [511:0] piece_data;
  wire [63:0]  piece_be;

  vsu_slice_place u_place (
    .slice_id   (slice_id),
    .unit       (station_unit),
    .eew        (station_eew),
    .rot        (station_rot),
    .upper      (station_upper),
    .data       (station_data),
    .mask       (station_mask),
    .lane       (station_lane),
    .piece_data (piece_data),
    .piece_be   (piece_be)
  );

  // open line
  reg          open_valid;
  reg  [511:0] open_data;
  reg  [63:0]  open_be;
  reg  [10:0]  open_last;
  reg  [4:0]   open_tag;
  reg  [41:0]  open_addr;
  reg  [10:0]  open_first;
  wire         open_piece_clk;
  wire         open_line_clk;
  integer      line_byte;

  wire close = open_valid & (station_new | station_close);

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= station_hit | (open_valid & ~station_close);
    end
  end

  vsu_clock_gate u_open_piece_gate (
    .clk       (clk),
    .enable    (station_hit),
    .scan_en   (scan_en),
    .gated_clk (open_piece_clk)
  );

  always @(posedge open_piece_clk) begin
    for (line_byte = 0; line_byte < 64; line_byte = line_byte + 1) begin
      if (piece_be[line_byte]) begin
        open_data[8*line_byte +: 8] <= piece_data[8*line_byte +: 8];
      end
    end
    open_be <= station_new ? piece_be : (open_be | piece_be);
    open_last <= station_last;
  end

  vsu_clock_gate u_open_line_gate (
    .clk       (clk),
    .enable    (station_new),
    .scan_en   (scan_en),
    .gated_clk (open_line_clk)
  );

  always @(posedge open_line_clk) begin
    open_tag <= station_tag;
    open_addr <= station_addr;
    open_first <= station_first;
  end

  // park queue, slots, head and drain
  wire line_drained;
  wire line_waited;

  vsu_slice_store u_store (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .slice_id     (slice_id),
    .open_valid   (open_valid),
    .close        (close),
    .line_data    (open_data),
    .line_be      (open_be),
    .line_addr    (open_addr),
    .line_first   (open_first),
    .line_last    (open_last),
    .line_tag     (open_tag),
    .fault_lo     (fault_lo),
    .fault_hi     (fault_hi),
    .gnt_valid    (gnt_valid),
    .gnt_trim     (gnt_trim),
    .gnt_drop     (gnt_drop),
    .hd_valid     (hd_valid),
    .hd_ready     (hd_ready),
    .hd_full      (hd_full),
    .hd_tag       (hd_tag),
    .hd_first     (hd_first),
    .hd_last      (hd_last),
    .dr_valid     (dr_valid),
    .dr_addr      (dr_addr),
    .dr_be        (dr_be),
    .dr_data      (dr_data),
    .cr_slot      (cr_slot),
    .cr_park      (cr_park),
    .line_drained (line_drained),
    .line_waited  (line_waited)
  );

  // status counters on the register ring
  reg line_closed;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      line_closed <= 1'b0;
    end else begin
      line_closed <= close;
    end
  end

  vsu_ring_node u_ring_node (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .ring_clk        (ring_clk),
    .ring_rst_sync_n (ring_rst_sync_n),
    .node_id         ({1'b0, slice_id} + 3'd1),
    .count_event     ({line_waited, line_drained, cr_park, line_closed}),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_in_done    (ring_in_done),
    .ring_in_error   (ring_in_error),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .ring_out_done   (ring_out_done),
    .ring_out_error  (ring_out_error),
    .hold_limit      ()
  );

  // latency budget checks
  reg        merge_hit [0:MERGE_EDGES-1];
  reg        merge_new [0:MERGE_EDGES-1];
  reg [4:0]  merge_tag [0:MERGE_EDGES-1];
  reg [41:0] merge_addr [0:MERGE_EDGES-1];
  reg [10:0] merge_first [0:MERGE_EDGES-1];
  reg [10:0] merge_last [0:MERGE_EDGES-1];
  reg        fault_seen [0:FAULT_EDGES-1];
  reg [5:0]  fault_seen_lo [0:FAULT_EDGES-1];
  reg [5:0]  fault_seen_hi [0:FAULT_EDGES-1];
  integer    stage;

  // the checks wait for the port reset, since their own registers start
  // unknown and are cleared only by the synchronized reset
  wire checks_on = rst_n & rst_sync_n;

  always @(posedge clk) begin
    if (checks_on && merge_hit[MERGE_EDGES-1]) begin
      assert (open_valid && (open_last == merge_last[MERGE_EDGES-1]));
    end
    if (checks_on && merge_new[MERGE_EDGES-1]) begin
      assert ((open_tag == merge_tag[MERGE_EDGES-1]) && (open_addr == merge_addr[MERGE_EDGES-1]) && (open_first == merge_first[MERGE_EDGES-1]));
    end
    if (checks_on && fault_seen[FAULT_EDGES-1]) begin
      assert ((fault_lo == fault_seen_lo[FAULT_EDGES-1]) && (fault_hi == fault_seen_hi[FAULT_EDGES-1]));
    end
    if (checks_on) begin
      assert (!(gnt_valid && !hd_ready));
    end
    for (stage = MERGE_EDGES - 1; stage > 0; stage = stage - 1) begin
      merge_hit[stage] <= rst_sync_n & merge_hit[stage-1];
      merge_new[stage] <= rst_sync_n & merge_new[stage-1];
      merge_tag[stage] <= merge_tag[stage-1];
      merge_addr[stage] <= merge_addr[stage-1];
      merge_first[stage] <= merge_first[stage-1];
      merge_last[stage] <= merge_last[stage-1];
    end
    merge_hit[0] <= rst_sync_n & take;
    merge_new[0] <= rst_sync_n & start;
    merge_tag[0] <= bc_tag;
    merge_addr[0] <= bc_addr;
    merge_first[0] <= bc_first;
    merge_last[0] <= bc_last;
    for (stage = FAULT_EDGES - 1; stage > 0; stage = stage - 1) begin
      fault_seen[stage] <= rst_sync_n & fault_seen[stage-1];
      fault_seen_lo[stage] <= fault_seen_lo[stage-1];
      fault_seen_hi[stage] <= fault_seen_hi[stage-1];
    end
    fault_seen[0] <= rst_sync_n & fb_valid & fb_trim;
    fault_seen_lo[0] <= fb_lo;
    fault_seen_hi[0] <= fb_hi;
  end

endmodule
