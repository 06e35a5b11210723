`include "vsu_config.vh"

module vsu (
  input  wire         clk,
  input  wire         ring_clk,
  input  wire         rst_n,
  input  wire         ring_rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  // bits 5:0 reach only the chains that the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [42:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [42:0]  scan_out,
  input  wire         seq_valid,
  output wire         seq_ready,
  input  wire [1:0]   seq_kind,
  input  wire [1:0]   seq_eew,
  input  wire [11:0]  seq_vl,
  input  wire [47:0]  seq_base,
  input  wire [47:0]  seq_stride,
  input  wire         seq_restart,
  input  wire         rf_st_valid,
  output wire         rf_st_ready,
  input  wire [511:0] rf_st_data,
  input  wire [63:0]  rf_st_mask,
  input  wire         rf_ix_valid,
  output wire         rf_ix_ready,
  input  wire [511:0] rf_ix_data,
  output wire         ptw_req_valid,
  output wire [35:0]  ptw_req_vpn,
  input  wire         ptw_rsp_valid,
  input  wire         ptw_rsp_present,
  input  wire         ptw_rsp_huge,
  input  wire         ptw_rsp_writable,
  input  wire [35:0]  ptw_rsp_ppn,
  output wire         flt_valid,
  output wire [4:0]   flt_tag,
  output wire [1:0]   flt_status,
  output wire [10:0]  flt_index,
  output wire         l2_valid,
  output wire [41:0]  l2_addr,
  output wire [511:0] l2_data,
  output wire [63:0]  l2_be,
  input  wire         l2_credit,
  input  wire         ring_in_valid,
  output wire         ring_in_ready,
  input  wire         ring_in_write,
  input  wire [7:0]   ring_in_addr,
  input  wire [31:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire         ring_out_write,
  output wire [7:0]   ring_out_addr,
  output wire [31:0]  ring_out_data,
  output wire         ring_out_error
);

  localparam LANE_BITS = 12 * `VSU_LANES;

  wire rst_sync_n;
  wire ring_rst_sync_n;

  // reset synchronizers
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

  // the top's own chains are stitched by the flow
  assign scan_out[5:0] = 6'd0;

  // broadcast from the splitter
  wire                 bc_valid;
  wire [4:0]           bc_tag;
  wire                 bc_unit;
  wire [1:0]           bc_eew;
  wire [5:0]           bc_rot;
  wire [511:0]         bc_data;
  wire [63:0]          bc_mask;
  wire [LANE_BITS-1:0] bc_lane;
  wire [3:0]           bc_hit;
  wire [3:0]           bc_new;
  wire [3:0]           bc_close;
  wire [3:0]           bc_upper;
  wire [167:0]         bc_addr;
  wire [43:0]          bc_first;
  wire [43:0]          bc_last;
  wire                 fb_valid;
  wire                 fb_trim;
  wire [5:0]           fb_lo;
  wire [5:0]           fb_hi;

  // broadcast at each slice's ports
  wire                 slice_bc_valid [0:3];
  wire [4:0]           slice_bc_tag [0:3];
  wire                 slice_bc_unit [0:3];
  wire [1:0]           slice_bc_eew [0:3];
  wire [5:0]           slice_bc_rot [0:3];
  wire [511:0]         slice_bc_data [0:3];
  wire [63:0]          slice_bc_mask [0:3];
  wire [LANE_BITS-1:0] slice_bc_lane [0:3];
  wire                 slice_bc_hit [0:3];
  wire                 slice_bc_new [0:3];
  wire                 slice_bc_close [0:3];
  wire                 slice_bc_upper [0:3];
  wire [41:0]          slice_bc_addr [0:3];
  wire [10:0]          slice_bc_first [0:3];
  wire [10:0]          slice_bc_last [0:3];
  wire                 slice_fb_valid [0:3];
  wire                 slice_fb_trim [0:3];
  wire [5:0]           slice_fb_lo [0:3];
  wire [5:0]           slice_fb_hi [0:3];

  // progress, credits and completion
  wire        split_cp_valid;
  wire [4:0]  split_cp_tag;
  wire [11:0] split_cp_passed;
  wire        split_cp_end;
  wire [1:0]  split_cp_status;
  wire [10:0] split_cp_lines;
  wire        cp_valid;
  wire [4:0]  cp_tag;
  wire [11:0] cp_passed;
  wire        cp_end;
  wire [1:0]  cp_status;
  wire [10:0] cp_lines;
  wire [3:0]  cr_slot;
  wire [3:0]  cr_park;

  // heads and grants
  wire [3:0]  hd_valid;
  wire [3:0]  hd_ready;
  wire [3:0]  hd_full;
  wire [19:0] hd_tag;
  wire [43:0] hd_first;
  wire [43:0] hd_last;
  wire [3:0]  gnt_valid;
  wire [3:0]  gnt_trim;
  wire [3:0]  gnt_drop;

  // drain lines and the chain
  wire         dr_valid [0:3];
  wire [41:0]  dr_addr [0:3];
  wire [63:0]  dr_be [0:3];
  wire [511:0] dr_data [0:3];
  wire         drain_valid [0:3];
  wire [41:0]  drain_addr [0:3];
  wire [63:0]  drain_be [0:3];
  wire [511:0] drain_data [0:3];

  // ring between the nodes
  wire        hop_valid [0:4];
  wire        hop_write [0:4];
  wire [7:0]  hop_addr [0:4];
  wire [31:0] hop_data [0:4];
  wire        hop_done [0:4];
  wire        hop_error [0:4];
  reg         ring_busy;
  reg         ring_ready;
  wire        ring_taken = ring_in_valid & ring_ready;

  // splitter
  vsu_splitter u_splitter (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[14:6]),
    .scan_out         (scan_out[14:6]),
    .seq_valid        (seq_valid),
    .seq_ready        (seq_ready),
    .seq_kind         (seq_kind),
    .seq_eew          (seq_eew),
    .seq_vl           (seq_vl),
    .seq_base         (seq_base),
    .seq_stride       (seq_stride),
    .seq_restart      (seq_restart),
    .rf_st_valid      (rf_st_valid),
    .rf_st_ready      (rf_st_ready),
    .rf_st_data       (rf_st_data),
    .rf_st_mask       (rf_st_mask),
    .rf_ix_valid      (rf_ix_valid),
    .rf_ix_ready      (rf_ix_ready),
    .rf_ix_data       (rf_ix_data),
    .ptw_req_valid    (ptw_req_valid),
    .ptw_req_vpn      (ptw_req_vpn),
    .ptw_rsp_valid    (ptw_rsp_valid),
    .ptw_rsp_present  (ptw_rsp_present),
    .ptw_rsp_huge     (ptw_rsp_huge),
    .ptw_rsp_writable (ptw_rsp_writable),
    .ptw_rsp_ppn      (ptw_rsp_ppn),
    .bc_valid         (bc_valid),
    .bc_tag           (bc_tag),
    .bc_unit          (bc_unit),
    .bc_eew           (bc_eew),
    .bc_rot           (bc_rot),
    .bc_data          (bc_data),
    .bc_mask          (bc_mask),
    .bc_lane          (bc_lane),
    .bc_hit           (bc_hit),
    .bc_new           (bc_new),
    .bc_close         (bc_close),
    .bc_upper         (bc_upper),
    .bc_addr          (bc_addr),
    .bc_first         (bc_first),
    .bc_last          (bc_last),
    .fb_valid         (fb_valid),
    .fb_trim          (fb_trim),
    .fb_lo            (fb_lo),
    .fb_hi            (fb_hi),
    .cp_valid         (split_cp_valid),
    .cp_tag           (split_cp_tag),
    .cp_passed        (split_cp_passed),
    .cp_end           (split_cp_end),
    .cp_status        (split_cp_status),
    .cp_lines         (split_cp_lines),
    .cr_slot          (cr_slot),
    .cr_park          (cr_park),
    .flt_valid        (flt_valid),
    .ring_in_valid    (ring_taken),
    .ring_in_write    (ring_in_write),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_in_done     (1'b0),
    .ring_in_error    (1'b0),
    .ring_out_valid   (hop_valid[0]),
    .ring_out_write   (hop_write[0]),
    .ring_out_addr    (hop_addr[0]),
    .ring_out_data    (hop_data[0]),
    .ring_out_done    (hop_done[0]),
    .ring_out_error   (hop_error[0])
  );

  // broadcast wiring, with no station between the splitter and any slice
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_broadcast
      assign slice_bc_valid[s] = bc_valid;
      assign slice_bc_tag[s] = bc_tag;
      assign slice_bc_unit[s] = bc_unit;
      assign slice_bc_eew[s] = bc_eew;
      assign slice_bc_rot[s] = bc_rot;
      assign slice_bc_data[s] = bc_data;
      assign slice_bc_mask[s] = bc_mask;
      assign slice_bc_lane[s] = bc_lane;
      assign slice_bc_hit[s] = bc_hit[s];
      assign slice_bc_new[s] = bc_new[s];
      assign slice_bc_close[s] = bc_close[s];
      assign slice_bc_upper[s] = bc_upper[s];
      assign slice_bc_addr[s] = bc_addr[42*s+41:42*s];
      assign slice_bc_first[s] = bc_first[11*s+10:11*s];
      assign slice_bc_last[s] = bc_last[11*s+10:11*s];
    end

    for (s = 0; s < 4; s = s + 1) begin : g_fault_broadcast
      assign slice_fb_valid[s] = fb_valid;
      assign slice_fb_trim[s] = fb_trim;
      assign slice_fb_lo[s] = fb_lo;
      assign slice_fb_hi[s] = fb_hi;
    end
  endgenerate

  // slice 0
  vsu_slice u_slice_0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[21:15]),
    .scan_out       (scan_out[21:15]),
    .slice_id       (2'd0),
    .bc_valid       (slice_bc_valid[0]),
    .bc_tag         (slice_bc_tag[0]),
    .bc_unit        (slice_bc_unit[0]),
    .bc_eew         (slice_bc_eew[0]),
    .bc_rot         (slice_bc_rot[0]),
    .bc_data        (slice_bc_data[0]),
    .bc_mask        (slice_bc_mask[0]),
    .bc_lane        (slice_bc_lane[0]),
    .bc_hit         (slice_bc_hit[0]),
    .bc_new         (slice_bc_new[0]),
    .bc_close       (slice_bc_close[0]),
    .bc_upper       (slice_bc_upper[0]),
    .bc_addr        (slice_bc_addr[0]),
    .bc_first       (slice_bc_first[0]),
    .bc_last        (slice_bc_last[0]),
    .fb_valid       (slice_fb_valid[0]),
    .fb_trim        (slice_fb_trim[0]),
    .fb_lo          (slice_fb_lo[0]),
    .fb_hi          (slice_fb_hi[0]),
    .hd_valid       (hd_valid[0]),
    .hd_ready       (hd_ready[0]),
    .hd_full        (hd_full[0]),
    .hd_tag         (hd_tag[4:0]),
    .hd_first       (hd_first[10:0]),
    .hd_last        (hd_last[10:0]),
    .gnt_valid      (gnt_valid[0]),
    .gnt_trim       (gnt_trim[0]),
    .gnt_drop       (gnt_drop[0]),
    .dr_valid       (dr_valid[0]),
    .dr_addr        (dr_addr[0]),
    .dr_be          (dr_be[0]),
    .dr_data        (dr_data[0]),
    .cr_slot        (cr_slot[0]),
    .cr_park        (cr_park[0]),
    .ring_in_valid  (hop_valid[0]),
    .ring_in_write  (hop_write[0]),
    .ring_in_addr   (hop_addr[0]),
    .ring_in_data   (hop_data[0]),
    .ring_in_done   (hop_done[0]),
    .ring_in_error  (hop_error[0]),
    .ring_out_valid (hop_valid[1]),
    .ring_out_write (hop_write[1]),
    .ring_out_addr  (hop_addr[1]),
    .ring_out_data  (hop_data[1]),
    .ring_out_done  (hop_done[1]),
    .ring_out_error (hop_error[1])
  );

  // slice 1
  vsu_slice u_slice_1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[28:22]),
    .scan_out       (scan_out[28:22]),
    .slice_id       (2'd1),
    .bc_valid       (slice_bc_valid[1]),
    .bc_tag         (slice_bc_tag[1]),
    .bc_unit        (slice_bc_unit[1]),
    .bc_eew         (slice_bc_eew[1]),
    .bc_rot         (slice_bc_rot[1]),
    .bc_data        (slice_bc_data[1]),
    .bc_mask        (slice_bc_mask[1]),
    .bc_lane        (slice_bc_lane[1]),
    .bc_hit         (slice_bc_hit[1]),
    .bc_new         (slice_bc_new[1]),
    .bc_close       (slice_bc_close[1]),
    .bc_upper       (slice_bc_upper[1]),
    .bc_addr        (slice_bc_addr[1]),
    .bc_first       (slice_bc_first[1]),
    .bc_last        (slice_bc_last[1]),
    .fb_valid       (slice_fb_valid[1]),
    .fb_trim        (slice_fb_trim[1]),
    .fb_lo          (slice_fb_lo[1]),
    .fb_hi          (slice_fb_hi[1]),
    .hd_valid       (hd_valid[1]),
    .hd_ready       (hd_ready[1]),
    .hd_full        (hd_full[1]),
    .hd_tag         (hd_tag[9:5]),
    .hd_first       (hd_first[21:11]),
    .hd_last        (hd_last[21:11]),
    .gnt_valid      (gnt_valid[1]),
    .gnt_trim       (gnt_trim[1]),
    .gnt_drop       (gnt_drop[1]),
    .dr_valid       (dr_valid[1]),
    .dr_addr        (dr_addr[1]),
    .dr_be          (dr_be[1]),
    .dr_data        (dr_data[1]),
    .cr_slot        (cr_slot[1]),
    .cr_park        (cr_park[1]),
    .ring_in_valid  (hop_valid[1]),
    .ring_in_write  (hop_write[1]),
    .ring_in_addr   (hop_addr[1]),
    .ring_in_data   (hop_data[1]),
    .ring_in_done   (hop_done[1]),
    .ring_in_error  (hop_error[1]),
    .ring_out_valid (hop_valid[2]),
    .ring_out_write (hop_write[2]),
    .ring_out_addr  (hop_addr[2]),
    .ring_out_data  (hop_data[2]),
    .ring_out_done  (hop_done[2]),
    .ring_out_error (hop_error[2])
  );

  // slice 2
  vsu_slice u_slice_2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[35:29]),
    .scan_out       (scan_out[35:29]),
    .slice_id       (2'd2),
    .bc_valid       (slice_bc_valid[2]),
    .bc_tag         (slice_bc_tag[2]),
    .bc_unit        (slice_bc_unit[2]),
    .bc_eew         (slice_bc_eew[2]),
    .bc_rot         (slice_bc_rot[2]),
    .bc_data        (slice_bc_data[2]),
    .bc_mask        (slice_bc_mask[2]),
    .bc_lane        (slice_bc_lane[2]),
    .bc_hit         (slice_bc_hit[2]),
    .bc_new         (slice_bc_new[2]),
    .bc_close       (slice_bc_close[2]),
    .bc_upper       (slice_bc_upper[2]),
    .bc_addr        (slice_bc_addr[2]),
    .bc_first       (slice_bc_first[2]),
    .bc_last        (slice_bc_last[2]),
    .fb_valid       (slice_fb_valid[2]),
    .fb_trim        (slice_fb_trim[2]),
    .fb_lo          (slice_fb_lo[2]),
    .fb_hi          (slice_fb_hi[2]),
    .hd_valid       (hd_valid[2]),
    .hd_ready       (hd_ready[2]),
    .hd_full        (hd_full[2]),
    .hd_tag         (hd_tag[14:10]),
    .hd_first       (hd_first[32:22]),
    .hd_last        (hd_last[32:22]),
    .gnt_valid      (gnt_valid[2]),
    .gnt_trim       (gnt_trim[2]),
    .gnt_drop       (gnt_drop[2]),
    .dr_valid       (dr_valid[2]),
    .dr_addr        (dr_addr[2]),
    .dr_be          (dr_be[2]),
    .dr_data        (dr_data[2]),
    .cr_slot        (cr_slot[2]),
    .cr_park        (cr_park[2]),
    .ring_in_valid  (hop_valid[2]),
    .ring_in_write  (hop_write[2]),
    .ring_in_addr   (hop_addr[2]),
    .ring_in_data   (hop_data[2]),
    .ring_in_done   (hop_done[2]),
    .ring_in_error  (hop_error[2]),
    .ring_out_valid (hop_valid[3]),
    .ring_out_write (hop_write[3]),
    .ring_out_addr  (hop_addr[3]),
    .ring_out_data  (hop_data[3]),
    .ring_out_done  (hop_done[3]),
    .ring_out_error (hop_error[3])
  );

  // slice 3
  vsu_slice u_slice_3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[42:36]),
    .scan_out       (scan_out[42:36]),
    .slice_id       (2'd3),
    .bc_valid       (slice_bc_valid[3]),
    .bc_tag         (slice_bc_tag[3]),
    .bc_unit        (slice_bc_unit[3]),
    .bc_eew         (slice_bc_eew[3]),
    .bc_rot         (slice_bc_rot[3]),
    .bc_data        (slice_bc_data[3]),
    .bc_mask        (slice_bc_mask[3]),
    .bc_lane        (slice_bc_lane[3]),
    .bc_hit         (slice_bc_hit[3]),
    .bc_new         (slice_bc_new[3]),
    .bc_close       (slice_bc_close[3]),
    .bc_upper       (slice_bc_upper[3]),
    .bc_addr        (slice_bc_addr[3]),
    .bc_first       (slice_bc_first[3]),
    .bc_last        (slice_bc_last[3]),
    .fb_valid       (slice_fb_valid[3]),
    .fb_trim        (slice_fb_trim[3]),
    .fb_lo          (slice_fb_lo[3]),
    .fb_hi          (slice_fb_hi[3]),
    .hd_valid       (hd_valid[3]),
    .hd_ready       (hd_ready[3]),
    .hd_full        (hd_full[3]),
    .hd_tag         (hd_tag[19:15]),
    .hd_first       (hd_first[43:33]),
    .hd_last        (hd_last[43:33]),
    .gnt_valid      (gnt_valid[3]),
    .gnt_trim       (gnt_trim[3]),
    .gnt_drop       (gnt_drop[3]),
    .dr_valid       (dr_valid[3]),
    .dr_addr        (dr_addr[3]),
    .dr_be          (dr_be[3]),
    .dr_data        (dr_data[3]),
    .cr_slot        (cr_slot[3]),
    .cr_park        (cr_park[3]),
    .ring_in_valid  (hop_valid[3]),
    .ring_in_write  (hop_write[3]),
    .ring_in_addr   (hop_addr[3]),
    .ring_in_data   (hop_data[3]),
    .ring_in_done   (hop_done[3]),
    .ring_in_error  (hop_error[3]),
    .ring_out_valid (hop_valid[4]),
    .ring_out_write (hop_write[4]),
    .ring_out_addr  (hop_addr[4]),
    .ring_out_data  (hop_data[4]),
    .ring_out_done  (hop_done[4]),
    .ring_out_error (hop_error[4])
  );

  // drain station in channel c0
  vsu_drain_station u_drain_0 (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .up_valid   (1'b0),
    .up_addr    (42'd0),
    .up_be      (64'd0),
    .up_data    (512'd0),
    .dr_valid   (dr_valid[0]),
    .dr_addr    (dr_addr[0]),
    .dr_be      (dr_be[0]),
    .dr_data    (dr_data[0]),
    .down_valid (drain_valid[0]),
    .down_addr  (drain_addr[0]),
    .down_be    (drain_be[0]),
    .down_data  (drain_data[0])
  );

  // drain station in channel c1
  vsu_drain_station u_drain_1 (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .up_valid   (drain_valid[0]),
    .up_addr    (drain_addr[0]),
    .up_be      (drain_be[0]),
    .up_data    (drain_data[0]),
    .dr_valid   (dr_valid[1]),
    .dr_addr    (dr_addr[1]),
    .dr_be      (dr_be[1]),
    .dr_data    (dr_data[1]),
    .down_valid (drain_valid[1]),
    .down_addr  (drain_addr[1]),
    .down_be    (drain_be[1]),
    .down_data  (drain_data[1])
  );

  // drain station in channel c2
  vsu_drain_station u_drain_2 (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .up_valid   (drain_valid[1]),
    .up_addr    (drain_addr[1]),
    .up_be      (drain_be[1]),
    .up_data    (drain_data[1]),
    .dr_valid   (dr_valid[2]),
    .dr_addr    (dr_addr[2]),
    .dr_be      (dr_be[2]),
    .dr_data    (dr_data[2]),
    .down_valid (drain_valid[2]),
    .down_addr  (drain_addr[2]),
    .down_be    (drain_be[2]),
    .down_data  (drain_data[2])
  );

  // drain station in channel c3
  vsu_drain_station u_drain_3 (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .up_valid   (drain_valid[2]),
    .up_addr    (drain_addr[2]),
    .up_be      (drain_be[2]),
    .up_data    (drain_data[2]),
    .dr_valid   (dr_valid[3]),
    .dr_addr    (dr_addr[3]),
    .dr_be      (dr_be[3]),
    .dr_data    (dr_data[3]),
    .down_valid (drain_valid[3]),
    .down_addr  (drain_addr[3]),
    .down_be    (drain_be[3]),
    .down_data  (drain_data[3])
  );

  // L2 output and credit registers in the east region
  wire credit_return;

  vsu_l2_stage u_l2 (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .line_valid    (drain_valid[3]),
    .line_addr     (drain_addr[3]),
    .line_be       (drain_be[3]),
    .line_data     (drain_data[3]),
    .l2_valid      (l2_valid),
    .l2_addr       (l2_addr),
    .l2_data       (l2_data),
    .l2_be         (l2_be),
    .l2_credit     (l2_credit),
    .credit_return (credit_return)
  );

  // progress station in channel c1
  vsu_cp_station u_cp_station (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .in_valid   (split_cp_valid),
    .in_tag     (split_cp_tag),
    .in_passed  (split_cp_passed),
    .in_end     (split_cp_end),
    .in_status  (split_cp_status),
    .in_lines   (split_cp_lines),
    .cp_valid   (cp_valid),
    .cp_tag     (cp_tag),
    .cp_passed  (cp_passed),
    .cp_end     (cp_end),
    .cp_status  (cp_status),
    .cp_lines   (cp_lines)
  );

  // commit arbiter in channel c2
  wire credit_wait;
  wire line_cut;
  wire grant_taken;
  wire report;
  wire report_faulted;

  vsu_arbiter u_arbiter (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .hd_valid       (hd_valid),
    .hd_ready       (hd_ready),
    .hd_full        (hd_full),
    .hd_tag         (hd_tag),
    .hd_first       (hd_first),
    .hd_last        (hd_last),
    .gnt_valid      (gnt_valid),
    .gnt_trim       (gnt_trim),
    .gnt_drop       (gnt_drop),
    .cp_valid       (cp_valid),
    .cp_tag         (cp_tag),
    .cp_passed      (cp_passed),
    .cp_end         (cp_end),
    .cp_status      (cp_status),
    .credit_return  (credit_return),
    .report         (report),
    .report_faulted (report_faulted),
    .grant_taken    (grant_taken),
    .credit_wait    (credit_wait),
    .line_cut       (line_cut)
  );

  // end records and reports in the north margin, by the flt_ pins
  vsu_report u_report (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .cp_valid       (cp_valid),
    .cp_tag         (cp_tag),
    .cp_passed      (cp_passed),
    .cp_end         (cp_end),
    .cp_status      (cp_status),
    .cp_lines       (cp_lines),
    .grant_taken    (grant_taken),
    .report         (report),
    .report_faulted (report_faulted),
    .flt_valid      (flt_valid),
    .flt_tag        (flt_tag),
    .flt_status     (flt_status),
    .flt_index      (flt_index)
  );

  // top ring node
  wire        node_valid;
  wire        node_write;
  wire [7:0]  node_addr;
  wire [31:0] node_data;
  wire        node_done;
  wire        node_error;

  vsu_ring_node u_ring (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .ring_clk        (ring_clk),
    .ring_rst_sync_n (ring_rst_sync_n),
    .node_id         (3'd5),
    .count_event     ({line_cut, credit_wait, flt_valid, l2_valid}),
    .ring_in_valid   (hop_valid[4]),
    .ring_in_write   (hop_write[4]),
    .ring_in_addr    (hop_addr[4]),
    .ring_in_data    (hop_data[4]),
    .ring_in_done    (hop_done[4]),
    .ring_in_error   (hop_error[4]),
    .ring_out_valid  (node_valid),
    .ring_out_write  (node_write),
    .ring_out_addr   (node_addr),
    .ring_out_data   (node_data),
    .ring_out_done   (node_done),
    .ring_out_error  (node_error),
    .hold_limit      ()
  );

  // a packet that no node has done is an error, and reads as 0
  wire unclaimed = node_valid & ~node_done;

  assign ring_out_valid = node_valid;
  assign ring_out_write = node_write;
  assign ring_out_addr = node_addr;
  assign ring_out_data = (unclaimed & ~node_write) ? 32'd0 : node_data;
  assign ring_out_error = node_error | unclaimed;

  // one access on the ring at a time
  wire ring_busy_next = (ring_busy | ring_taken) & ~node_valid;

  always @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_busy <= 1'b0;
      ring_ready <= 1'b0;
    end else begin
      ring_busy <= ring_busy_next;
      ring_ready <= ~ring_busy_next;
    end
  end

  assign ring_in_ready = ring_ready;

  // the broadcast and fault broadcast reach every slice in the cycle they
  // leave the splitter, which both latency bounds count on
  integer k;

  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      assert (slice_bc_valid[k] === bc_valid);
      assert (slice_bc_tag[k] === bc_tag);
      assert (slice_bc_unit[k] === bc_unit);
      assert (slice_bc_eew[k] === bc_eew);
      assert (slice_bc_rot[k] === bc_rot);
      assert (slice_bc_data[k] === bc_data);
      assert (slice_bc_mask[k] === bc_mask);
      assert (slice_bc_lane[k] === bc_lane);
      assert (slice_bc_hit[k] === bc_hit[k]);
      assert (slice_bc_new[k] === bc_new[k]);
      assert (slice_bc_close[k] === bc_close[k]);
      assert (slice_bc_upper[k] === bc_upper[k]);
      assert (slice_bc_addr[k] === bc_addr[42*k+:42]);
      assert (slice_bc_first[k] === bc_first[11*k+:11]);
      assert (slice_bc_last[k] === bc_last[11*k+:11]);
      assert (slice_fb_valid[k] === fb_valid);
      assert (slice_fb_trim[k] === fb_trim);
      assert (slice_fb_lo[k] === fb_lo);
      assert (slice_fb_hi[k] === fb_hi);
    end
  end

endmodule
