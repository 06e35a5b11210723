`include "vsu_config.vh"

module vsu_splitter #(
  parameter LANES = `VSU_LANES
) (
  input  wire                 clk,
  input  wire                 ring_clk,
  input  wire                 rst_n,
  input  wire                 ring_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                 scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                 test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [8:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [8:0]           scan_out,
  input  wire                 seq_valid,
  output wire                 seq_ready,
  input  wire [1:0]           seq_kind,
  input  wire [1:0]           seq_eew,
  input  wire [11:0]          seq_vl,
  input  wire [47:0]          seq_base,
  input  wire [47:0]          seq_stride,
  input  wire                 seq_restart,
  input  wire                 rf_st_valid,
  output wire                 rf_st_ready,
  input  wire [511:0]         rf_st_data,
  input  wire [63:0]          rf_st_mask,
  input  wire                 rf_ix_valid,
  output wire                 rf_ix_ready,
  input  wire [511:0]         rf_ix_data,
  output wire                 ptw_req_valid,
  output wire [35:0]          ptw_req_vpn,
  input  wire                 ptw_rsp_valid,
  input  wire                 ptw_rsp_present,
  input  wire                 ptw_rsp_huge,
  input  wire                 ptw_rsp_writable,
  input  wire [35:0]          ptw_rsp_ppn,
  output wire                 bc_valid,
  output wire [4:0]           bc_tag,
  output wire                 bc_unit,
  output wire [1:0]           bc_eew,
  output wire [5:0]           bc_rot,
  output wire [511:0]         bc_data,
  output wire [63:0]          bc_mask,
  output wire [LANES*12-1:0]  bc_lane,
  output wire [3:0]           bc_hit,
  output wire [3:0]           bc_new,
  output wire [3:0]           bc_close,
  output wire [3:0]           bc_upper,
  output wire [167:0]         bc_addr,
  output wire [43:0]          bc_first,
  output wire [43:0]          bc_last,
  output wire                 fb_valid,
  output wire                 fb_trim,
  output wire [5:0]           fb_lo,
  output wire [5:0]           fb_hi,
  output wire                 cp_valid,
  output wire [4:0]           cp_tag,
  output wire [11:0]          cp_passed,
  output wire                 cp_end,
  output wire [1:0]           cp_status,
  output wire [10:0]          cp_lines,
  input  wire [3:0]           cr_slot,
  input  wire [3:0]           cr_park,
  input  wire                 flt_valid,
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

  // bc_data holds 64 bits for each of at most eight lanes, so a window never
  // holds more than eight elements, whatever LANES is
  localparam W = (LANES > 8) ? 8 : LANES;

  // edges from a beat taken to the broadcast register, and from the fault
  // register to fb_
  localparam BEAT_EDGES = 3;
  localparam FAULT_EDGES = 1;

  localparam SLOTS = 64;
  localparam PARKS = 4;

  integer i;
  integer j;
  integer k;
  integer n;
  integer e;
  integer s;

  wire rst_sync_n;
  wire ring_rst_sync_n;

  assign scan_out = 9'd0;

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

  // Issue queue of four micro-ops, in tag order. An entry is freed when the
  // window register is done with the micro-op's last window, so a micro-op
  // waiting on a walk keeps its entry, and a faulted one keeps it until its
  // remaining beats are dropped. That is long before the report, so the
  // queue and the 32 held micro-ops each stop seq_ready.
  reg  [3:0]  op_valid;
  reg  [3:0]  op_killed;
  reg  [1:0]  op_kind   [0:3];
  reg  [1:0]  op_eew    [0:3];
  reg  [11:0] op_vl     [0:3];
  reg  [47:0] op_base   [0:3];
  reg  [47:0] op_stride [0:3];
  reg  [1:0]  issue_slot;
  reg  [2:0]  queued;
  reg  [5:0]  held;
  reg         held_four;
  reg         seq_ready_q;
  reg         kill_mode;

  wire        hold_limit;
  wire        take = seq_valid & seq_ready;

  reg         fault_load;
  reg  [4:0]  walk_tag;
  reg  [3:0]  younger;
  wire        gen_finish;
  reg  [1:0]  gen_slot;
  reg  [4:0]  gen_tag;
  wire        gen_has;
  reg  [1:0]  b_slot;
  wire        window_release;
  wire        drain_release;

  // The held count, the queue count, four held and seq_ready's next value
  // come from registers for a take and without one, each with and without a
  // completion, so that seq_valid and flt_valid select last. The values for
  // each case and the inputs of the last select are kept nets, so that
  // synthesis neither folds the ports back into the take and the count ahead
  // of them nor makes the mux an enable.
  (* keep *) wire [5:0] held_up = held + 6'd1;
  (* keep *) wire [5:0] held_down = held - 6'd1;
  (* keep *) wire [2:0] queued_idle = queued - {2'd0, window_release} - {2'd0, drain_release};
  wire [2:0]  queued_taken = queued_idle + 3'd1;
  wire        queue_open_taken = queued_idle != 3'd3;
  wire        queue_open_idle = queued_idle != 3'd4;

  (* keep *) wire [5:0] held_offered = flt_valid ? (seq_ready ? held : held_down) : (seq_ready ? held_up : held);
  (* keep *) wire [5:0] held_idle = flt_valid ? held_down : held;
  (* keep *) wire [2:0] queued_offered = seq_ready ? queued_taken : queued_idle;

  (* keep *) wire four_up = held_up >= 6'd4;
  (* keep *) wire four_same = held >= 6'd4;
  (* keep *) wire four_down = held_down >= 6'd4;
  (* keep *) wire four_offered = flt_valid ? (seq_ready ? four_same : four_down) : (seq_ready ? four_up : four_same);
  (* keep *) wire four_idle = flt_valid ? four_down : four_same;

  (* keep *) wire ready_up = (held_up != 6'd32) & queue_open_taken;
  (* keep *) wire ready_swap = (held != 6'd32) & queue_open_taken;
  (* keep *) wire ready_same = (held != 6'd32) & queue_open_idle;
  (* keep *) wire ready_down = (held_down != 6'd32) & queue_open_idle;
  (* keep *) wire ready_offered = flt_valid ? (seq_ready ? ready_swap : ready_down) : (seq_ready ? ready_up : ready_same);
  (* keep *) wire ready_idle = flt_valid ? ready_down : ready_same;

  // issue queue entry that a take writes, and the entries without a take
  (* keep *) wire [3:0] issue_open = {4{seq_ready}} & (4'd1 << issue_slot);
  (* keep *) wire [1:0] issue_offered = seq_ready ? issue_slot + 2'd1 : issue_slot;
  (* keep *) wire [3:0] op_valid_kept = op_valid & ~({3'd0, window_release} << b_slot) & ~({3'd0, drain_release} << gen_slot);
  (* keep *) wire [3:0] op_killed_kept = fault_load ? (op_killed | younger) : op_killed;
  wire [3:0]  issue_write = {4{seq_valid}} & issue_open;
  wire        killed_new = (kill_mode | fault_load) & ~seq_restart;

  // queued micro-ops behind the faulting one, whose window waits in the
  // window register
  always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
      younger[i] = op_valid[i] & (i[1:0] != b_slot);
    end
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      op_valid <= 4'd0;
      op_killed <= 4'd0;
      issue_slot <= 2'd0;
      queued <= 3'd0;
      held <= 6'd0;
      held_four <= 1'b0;
      seq_ready_q <= 1'b0;
      kill_mode <= 1'b0;
    end else begin
      queued <= seq_valid ? queued_offered : queued_idle;
      held <= seq_valid ? held_offered : held_idle;
      held_four <= seq_valid ? four_offered : four_idle;
      seq_ready_q <= seq_valid ? ready_offered : ready_idle;
      kill_mode <= (kill_mode | fault_load) & ~(take & seq_restart);
      op_valid <= op_valid_kept | issue_write;
      op_killed <= (issue_write & {4{killed_new}}) | (~issue_write & op_killed_kept);
      issue_slot <= seq_valid ? issue_offered : issue_slot;
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      if (issue_write[i]) begin
        op_kind[i] <= seq_kind;
        op_eew[i] <= seq_eew;
        op_vl[i] <= seq_vl;
        op_base[i] <= seq_base;
        op_stride[i] <= seq_stride;
      end
    end
  end

  // The hold limit acts after seq_ready's register, so the take path from
  // seq_valid keeps its cells, and holds every load of it from four held.
  // held_four equals held >= 4 in every cycle.
  assign seq_ready = seq_ready_q & ~(hold_limit & held_four);

  // store and index beat registers, two entries each

  reg  [3:0]   stamp;
  reg  [511:0] st_data [0:1];
  reg  [63:0]  st_mask [0:1];
  reg  [3:0]   st_time [0:1];
  reg  [1:0]   st_count;
  reg          st_read;
  reg          st_write;
  reg          st_ready_q;
  reg  [383:0] ix_data [0:1];
  reg  [1:0]   ix_count;
  reg          ix_read;
  reg          ix_write;
  reg          ix_ready_q;

  wire         st_push = rf_st_valid & st_ready_q;
  wire         ix_push = rf_ix_valid & ix_ready_q;
  reg          st_pop;
  reg  [1:0]   ix_pop;
  wire [1:0]   st_count_next = st_count + {1'b0, st_push} - {1'b0, st_pop};
  wire [1:0]   ix_count_next = ix_count + {1'b0, ix_push} - ix_pop;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      stamp <= 4'd0;
      st_count <= 2'd0;
      st_read <= 1'b0;
      st_write <= 1'b0;
      st_ready_q <= 1'b0;
      ix_count <= 2'd0;
      ix_read <= 1'b0;
      ix_write <= 1'b0;
      ix_ready_q <= 1'b0;
    end else begin
      stamp <= stamp + 4'd1;
      st_count <= st_count_next;
      st_ready_q <= st_count_next != 2'd2;
      st_read <= st_read ^ st_pop;
      st_write <= st_write ^ st_push;
      ix_count <= ix_count_next;
      ix_ready_q <= ix_count_next != 2'd2;
      ix_read <= ix_read ^ ix_pop[0];
      ix_write <= ix_write ^ ix_push;
    end
  end

  always @(posedge clk) begin
    if (st_push) begin
      st_data[st_write] <= rf_st_data;
      st_mask[st_write] <= rf_st_mask;
      st_time[st_write] <= stamp + 4'd1;
    end
    if (ix_push) begin
      for (j = 0; j < 8; j = j + 1)
        ix_data[ix_write][48*j +: 48] <= rf_ix_data[64*j +: 48];
    end
  end

  assign rf_st_ready = st_ready_q;
  assign rf_ix_ready = ix_ready_q;

  wire [511:0] head_data = st_data[st_read];
  wire [63:0]  head_mask = st_mask[st_read];
  wire [3:0]   head_time = st_time[st_read];
  wire [575:0] head_padded = {64'd0, head_data};

  // element address generation

  reg  [2:0]  gen_count;
  reg  [11:0] gen_element;
  reg  [3:0]  gen_window;
  reg  [47:0] gen_address;
  reg  [8:0]  gen_beats;
  reg  [8:0]  gen_index_beats;

  assign      gen_has = gen_count != 3'd0;
  wire [1:0]  gen_kind = op_kind[gen_slot];
  wire [1:0]  gen_eew = op_eew[gen_slot];
  wire [11:0] gen_vl = op_vl[gen_slot];
  wire [47:0] gen_base = op_base[gen_slot];
  wire [47:0] gen_stride = op_stride[gen_slot];
  wire        gen_killed = op_killed[gen_slot];
  reg         gen_draining;
  reg  [8:0]  drain_beats;
  reg  [8:0]  drain_index_beats;

  // a faulted micro-op may be reported before its last beats arrive, and
  // its drain runs from counts copied at the fault
  wire        gen_drop = gen_draining | gen_killed;
  wire        gen_unit = gen_kind == 2'd0;
  wire        gen_indexed = gen_kind == 2'd2;
  wire        gen_flush = gen_kind == 2'd3;

  wire [14:0] gen_bytes = {3'd0, gen_vl} << gen_eew;
  wire [8:0]  beats_total = gen_flush ? 9'd0 : gen_bytes[14:6] + {8'd0, gen_bytes[5:0] != 6'd0};
  wire [8:0]  index_total = gen_indexed ? gen_vl[11:3] + {8'd0, gen_vl[2:0] != 3'd0} : 9'd0;
  wire [6:0]  per_beat = 7'd64 >> gen_eew;
  wire [11:0] remaining = gen_vl - gen_element;
  wire [6:0]  window_start = gen_window * W;
  wire [6:0]  beat_left = per_beat - window_start;

  reg  [3:0]  lane_count;
  reg  [11:0] window_elements;

  // window size
  always @(*) begin
    if (gen_unit) begin
      lane_count = 4'd1;
      window_elements = (remaining < {5'd0, per_beat}) ? remaining : {5'd0, per_beat};
    end else begin
      lane_count = W;
      if ({5'd0, beat_left} < {8'd0, lane_count})
        lane_count = beat_left[3:0];
      if (remaining < {8'd0, lane_count})
        lane_count = remaining[3:0];
      window_elements = {8'd0, lane_count};
    end
  end

  wire        window_last = window_elements == remaining;
  wire        beat_end = gen_unit | window_last | ({3'd0, lane_count} == beat_left);
  wire [3:0]  index_span = {1'b0, window_start[2:0]} + lane_count;
  wire [1:0]  index_needed = (index_span > 4'd8) ? 2'd2 : 2'd1;
  wire [1:0]  index_used = {1'b0, index_span[3]} + {1'b0, window_last & (index_span[2:0] != 3'd0)};
  wire        inputs_ready = (st_count != 2'd0) & (~gen_indexed | (ix_count >= index_needed));

  wire        gen_empty_op = gen_flush | (gen_vl == 12'd0);
  wire        drop_beats_left = gen_draining ? (drain_beats != 9'd0) : (gen_beats != beats_total);
  wire        drop_index_left = gen_draining ? (drain_index_beats != 9'd0) : (gen_index_beats != index_total);
  wire        drop_done = ~drop_beats_left & ~drop_index_left;

  // a dropped micro-op takes its beats without a window; a killed one then
  // sends one window without lanes, which carries its end report
  wire        cand_valid = gen_has & (gen_drop ? (drop_done & ~gen_draining) : (gen_empty_op | inputs_ready));
  wire        cand_end_only = gen_drop | gen_empty_op;
  wire        gen_skip = gen_has & gen_draining & drop_done;

  wire [47:0] window_base = (gen_element == 12'd0) ? gen_base : gen_address;
  wire [47:0] lane_stride = gen_unit ? 48'd64 : gen_stride;

  reg  [W*48-1:0] cand_address;
  reg  [47:0]     cand_next_address;
  reg  [511:0]    cand_data;
  reg  [W-1:0]    cand_active;
  reg  [47:0]     index_value;
  reg  [63:0]     element_data;
  reg             element_mask;
  reg  [47:0]     lane_offset;

  // lane addresses, data and mask bits
  always @(*) begin
    cand_data = 512'd0;
    cand_active = {W{1'b0}};
    cand_address = {W*48{1'b0}};
    for (k = 0; k < W; k = k + 1) begin
      element_data = 64'd0;
      element_mask = 1'b0;
      index_value = 48'd0;
      for (e = 0; e < 4; e = e + 1) begin
        for (n = 0; n < 64 / W; n = n + 1) begin
          if ((n * W + k) < (64 >> e) && gen_eew == e[1:0] && gen_window == n[3:0]) begin
            element_data = head_padded[(((n * W + k) << e) % 64) * 8 +: 64];
            element_mask = head_mask[((n * W + k) << e) % 64];
          end
        end
      end
      for (n = 0; n < 64 / W; n = n + 1) begin
        if (gen_window == n[3:0])
          index_value = ix_data[ix_read ^ ((((n * W) % 8) + k) >= 8)][48 * (((n * W) + k) % 8) +: 48];
      end
      case (gen_eew)
        2'd0: element_data = element_data & 64'h00000000000000ff;
        2'd1: element_data = element_data & 64'h000000000000ffff;
        2'd2: element_data = element_data & 64'h00000000ffffffff;
        default: element_data = element_data;
      endcase
      lane_offset = gen_indexed ? index_value : lane_stride * k;
      cand_address[48*k +: 48] = (gen_indexed ? gen_base : window_base) + lane_offset;
      cand_active[k] = ~gen_unit & (k < lane_count) & element_mask;
      if (gen_unit)
        cand_data[64*k +: 64] = head_data[64*k +: 64];
      else
        cand_data[64*k +: 64] = element_data;
    end
    if (gen_unit)
      cand_data = head_data;
    cand_next_address = window_base + lane_stride * W;
    for (k = 1; k < W; k = k + 1) begin
      if (lane_count == k[3:0])
        cand_next_address = cand_address[48*k +: 48];
    end
  end

  // unit-stride pieces of the beat
  wire [5:0]  unit_rotate = window_base[5:0];
  wire [63:0] upper_bytes = {64{1'b1}} >> unit_rotate;
  wire [63:0] upper_mask = head_mask & upper_bytes;
  wire [63:0] lower_mask = head_mask & ~upper_bytes;

  reg  [5:0]  upper_first;
  reg  [5:0]  upper_last;
  reg  [5:0]  lower_first;
  reg  [5:0]  lower_last;

  always @(*) begin
    upper_first = 6'd0;
    upper_last = 6'd0;
    lower_first = 6'd0;
    lower_last = 6'd0;
    for (j = 63; j >= 0; j = j - 1) begin
      if (upper_mask[j])
        upper_first = j[5:0];
      if (lower_mask[j])
        lower_first = j[5:0];
    end
    for (j = 0; j < 64; j = j + 1) begin
      if (upper_mask[j])
        upper_last = j[5:0];
      if (lower_mask[j])
        lower_last = j[5:0];
    end
  end

  wire [5:0]  lower_start = lower_first & ~((6'd1 << gen_eew) - 6'd1);
  wire [6:0]  lower_start_line = {1'b0, lower_start} + {1'b0, unit_rotate};
  wire        lower_trim = ~lower_start_line[6];

  // line fields of every lane
  reg  [W*42-1:0] cand_line2;
  reg  [W*2-1:0]  cand_slice;
  reg  [W*2-1:0]  cand_slice2;
  reg  [W*6-1:0]  cand_high;
  reg  [W*6-1:0]  cand_high2;
  reg  [W-1:0]    cand_page_cross;
  reg  [W-1:0]    cand_first;
  reg  [W-1:0]    cand_second;
  reg  [41:0]     line;
  reg  [41:0]     line2;
  reg  [6:0]      end_byte;

  function [1:0] slice_of;
    input [7:0] a;
    begin
      slice_of = a[1:0] + a[3:2] + a[5:4] - a[7:6];
    end
  endfunction

  always @(*) begin
    for (k = 0; k < W; k = k + 1) begin
      line = cand_address[48*k+6 +: 42];
      line2 = line + 42'd1;
      end_byte = {1'b0, cand_address[48*k +: 6]} + (gen_unit ? 7'd63 : ((7'd1 << gen_eew) - 7'd1));
      cand_line2[42*k +: 42] = line2;
      cand_slice[2*k +: 2] = slice_of(line[7:0]);
      cand_slice2[2*k +: 2] = slice_of(line2[7:0]);
      cand_page_cross[k] = end_byte[6] & (line[5:0] == 6'h3f);
      cand_high[6*k +: 6] = end_byte[6] ? 6'h3f : end_byte[5:0];
      cand_high2[6*k +: 6] = end_byte[5:0];
      cand_first[k] = cand_active[k];
      cand_second[k] = cand_active[k] & end_byte[6];
    end
    if (gen_unit) begin
      cand_first[0] = |upper_mask;
      cand_second[0] = |lower_mask;
    end
  end

  // byte overlaps between the pieces of two lanes that share a slice
  localparam PAIRS = W * W;

  reg  [PAIRS-1:0] cand_overlap;

  function overlaps;
    input [5:0] low_a;
    input [5:0] high_a;
    input [5:0] low_b;
    input [5:0] high_b;
    begin
      overlaps = (low_a <= high_b) & (low_b <= high_a);
    end
  endfunction

  always @(*) begin
    cand_overlap = {PAIRS{1'b0}};
    for (k = 1; k < W; k = k + 1) begin
      for (j = 0; j < k; j = j + 1) begin
        cand_overlap[W*k+j] =
          (cand_first[j] & cand_first[k] & (cand_slice[2*j +: 2] == cand_slice[2*k +: 2]) &
           overlaps(cand_address[48*j +: 6], cand_high[6*j +: 6], cand_address[48*k +: 6], cand_high[6*k +: 6])) |
          (cand_first[j] & cand_second[k] & (cand_slice[2*j +: 2] == cand_slice2[2*k +: 2]) &
           overlaps(cand_address[48*j +: 6], cand_high[6*j +: 6], 6'd0, cand_high2[6*k +: 6])) |
          (cand_second[j] & cand_first[k] & (cand_slice2[2*j +: 2] == cand_slice[2*k +: 2]) &
           overlaps(6'd0, cand_high2[6*j +: 6], cand_address[48*k +: 6], cand_high[6*k +: 6])) |
          (cand_second[j] & cand_second[k] & (cand_slice2[2*j +: 2] == cand_slice2[2*k +: 2]) &
           overlaps(6'd0, cand_high2[6*j +: 6], 6'd0, cand_high2[6*k +: 6]));
      end
    end
  end

  // window register (edge 2)

  reg             b_valid;
  reg  [4:0]      b_tag;
  reg             b_unit;
  reg             b_indexed;
  reg  [1:0]      b_eew;
  reg  [11:0]     b_element;
  reg  [11:0]     b_element_end;
  reg  [3:0]      b_count;
  reg             b_last;
  reg             b_end_only;
  reg             b_killed;
  reg             b_flush;
  reg  [3:0]      b_next;
  reg             b_half;
  reg             b_fresh;
  reg  [3:0]      b_time;
  reg             b_direct;
  reg  [W*48-1:0] b_address;
  reg  [W*42-1:0] b_line2;
  reg  [W*2-1:0]  b_slice;
  reg  [W*2-1:0]  b_slice2;
  reg  [W*6-1:0]  b_high;
  reg  [W*6-1:0]  b_high2;
  reg  [W-1:0]    b_page_cross;
  reg  [W-1:0]    b_first;
  reg  [W-1:0]    b_second;
  reg  [PAIRS-1:0] b_overlap;
  reg  [511:0]    b_data;
  reg  [63:0]     b_upper_mask;
  reg  [63:0]     b_lower_mask;
  reg  [5:0]      b_upper_first;
  reg  [5:0]      b_upper_last;
  reg  [5:0]      b_lower_first;
  reg  [5:0]      b_lower_last;
  reg             b_lower_trim;
  reg  [5:0]      b_lower_trim_low;

  wire            b_load;
  wire            gen_advance = cand_valid & b_load;

  // generator state
  always @(*) begin
    st_pop = 1'b0;
    ix_pop = 2'd0;
    if (gen_has & gen_drop) begin
      st_pop = drop_beats_left & (st_count != 2'd0);
      ix_pop = {1'b0, drop_index_left & (ix_count != 2'd0)};
    end else if (gen_advance & ~cand_end_only) begin
      st_pop = beat_end;
      ix_pop = gen_indexed ? index_used : 2'd0;
    end
  end

  assign gen_finish = gen_skip | (gen_advance & (cand_end_only | window_last));
  assign drain_release = gen_skip;

  // generator count for a take and without one, seq_valid selecting last
  wire [2:0]  gen_count_up = gen_count + 3'd1;
  wire [2:0]  gen_count_down = gen_count - 3'd1;
  (* keep *) wire [2:0] gen_count_idle = gen_finish ? gen_count_down : gen_count;
  (* keep *) wire [2:0] gen_count_offered = seq_ready ? (gen_finish ? gen_count : gen_count_up) : gen_count_idle;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      gen_count <= 3'd0;
      gen_slot <= 2'd0;
      gen_tag <= 5'd0;
      gen_element <= 12'd0;
      gen_window <= 4'd0;
      gen_beats <= 9'd0;
      gen_index_beats <= 9'd0;
      gen_draining <= 1'b0;
    end else begin
      gen_count <= seq_valid ? gen_count_offered : gen_count_idle;
      if (gen_finish)
        gen_draining <= 1'b0;
      else if (fault_load & gen_has & (gen_tag == walk_tag))
        gen_draining <= 1'b1;
      if (gen_finish) begin
        gen_slot <= gen_slot + 2'd1;
        gen_tag <= gen_tag + 5'd1;
        gen_element <= 12'd0;
        gen_window <= 4'd0;
        gen_beats <= 9'd0;
        gen_index_beats <= 9'd0;
      end else begin
        if (gen_advance) begin
          gen_element <= gen_element + window_elements;
          gen_window <= beat_end ? 4'd0 : gen_window + 4'd1;
        end
        gen_beats <= gen_beats + {8'd0, st_pop};
        gen_index_beats <= gen_index_beats + {7'd0, ix_pop};
      end
    end
  end

  always @(posedge clk) begin
    if (gen_advance)
      gen_address <= cand_next_address;
    if (fault_load) begin
      drain_beats <= beats_total - gen_beats;
      drain_index_beats <= index_total - gen_index_beats;
    end else begin
      drain_beats <= drain_beats - {8'd0, st_pop};
      drain_index_beats <= drain_index_beats - {7'd0, ix_pop};
    end
  end

  // translation lookup

  wire [W*36-1:0] lookup_vpn;
  wire [W-1:0]    lookup_hit;
  wire [W-1:0]    lookup_writable;
  wire [W*16-1:0] lookup_match;
  wire [W*4-1:0]  lookup_entry;
  wire [W-1:0]    lookup_ok = lookup_hit & lookup_writable;

  genvar g;

  // the lane whose first piece has left looks up the page of its second
  generate
    for (g = 0; g < W; g = g + 1) begin : g_lookup
      localparam [3:0] LANE = g;
      wire second_page = b_half & ~b_unit & (b_next == LANE);
      assign lookup_vpn[36*g +: 36] = second_page ? b_line2[42*g+6 +: 36] : b_address[48*g+12 +: 36];
    end
  endgenerate

  reg         tlb_remove;
  reg  [15:0] tlb_remove_match;
  reg         tlb_flush;
  wire        tlb_install;
  wire [4*4-1:0] read_entry;
  wire [4*37-1:0] read_data;

  vsu_split_tlb #(
    .PORTS (W)
  ) u_tlb (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .lookup_vpn       (lookup_vpn),
    .lookup_hit       (lookup_hit),
    .lookup_writable  (lookup_writable),
    .lookup_match     (lookup_match),
    .lookup_entry     (lookup_entry),
    .remove           (tlb_remove),
    .remove_match     (tlb_remove_match),
    .install_armed    (walk_pending),
    .install          (tlb_install),
    .install_vpn      (ptw_req_vpn),
    .install_ppn      (ptw_rsp_ppn),
    .install_huge     (ptw_rsp_huge),
    .install_writable (ptw_rsp_writable),
    .flush            (tlb_flush),
    .read_entry       (read_entry),
    .read_data        (read_data)
  );

  // line break, first fault and steering (edge 3)

  reg  [41:0] tail_line;
  reg  [41:0] tail_line2;
  reg         tail_first;
  reg         tail_second;
  reg  [3:0]  hold;
  reg  [3:0]  keep;
  reg  [5:0]  tail_low;
  reg  [5:0]  tail_high;
  reg  [5:0]  tail_high2;
  reg  [6:0]  slot_credit [0:3];
  reg  [2:0]  park_credit [0:3];
  reg  [3:0]  park_spent;
  reg         walk_pending;
  reg         fault_event;

  wire [W*42-1:0] b_line;
  wire [W*6-1:0]  b_offset;

  generate
    for (g = 0; g < W; g = g + 1) begin : g_fields
      assign b_line[42*g +: 42] = b_address[48*g+6 +: 42];
      assign b_offset[6*g +: 6] = b_address[48*g +: 6];
    end
  endgenerate

  reg  [3:0]  close_ok;
  reg  [3:0]  credit_ok;

  // a new piece spends a park credit in two cycles in a row only while three
  // entries are free, so that a slice's park writes and drain reads alternate
  // instead of blocking each other in groups of four
  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      close_ok[s] = (slot_credit[s] != 7'd0) & (park_credit[s] != 3'd0);
      credit_ok[s] = close_ok[s] & ~(park_spent[s] & (park_credit[s] < 3'd3));
    end
  end

  // first remaining lane against the element before it
  reg  [41:0] next_line;
  reg  [41:0] next_line2;

  always @(*) begin
    next_line = 42'd0;
    next_line2 = 42'd0;
    for (k = 0; k < W; k = k + 1) begin
      if (b_next == k[3:0]) begin
        next_line = b_line[42*k +: 42];
        next_line2 = b_line2[42*k +: 42];
      end
    end
  end

  wire tail_same = next_line == tail_line;
  wire tail_after = next_line == tail_line2;
  wire tail_before = next_line2 == tail_line;

  wire go = b_valid & ~b_end_only & ~fault_event;

  reg  [W-1:0] remaining_lane;
  reg  [W-1:0] continue1;
  reg  [W-1:0] continue2;
  reg  [W-1:0] new1;
  reg  [W-1:0] new2;
  reg  [W-1:0] fail;
  reg  [W-1:0] cut;
  reg  [W-1:0] blocked;
  reg  [W-1:0] in_batch;
  reg  [W-1:0] send1;
  reg  [W-1:0] send2;
  reg  [W-1:0] full;
  reg  [W-1:0] wants_walk;
  reg  [3:0]   touched;
  reg          line_same;
  reg          line_after;
  reg          line_before;
  reg          prior_first;
  reg          prior_second;
  reg          overlap_before;
  reg          page_cross_before;
  reg          tail_overlap1;
  reg          tail_overlap2;
  reg          sends_second;
  reg          half_ok;
  reg          unit_first_go;
  reg          unit_second_go;
  reg          unit_first_fail;
  reg          unit_second_fail;

  always @(*) begin
    touched = 4'd0;
    overlap_before = 1'b0;
    page_cross_before = 1'b0;
    blocked = {W{1'b0}};
    for (k = 0; k < W; k = k + 1) begin
      remaining_lane[k] = (k >= b_next) & (k < b_count);
      if (k[3:0] == b_next) begin
        line_same = tail_same;
        line_after = tail_after;
        line_before = tail_before;
        prior_first = tail_first;
        prior_second = tail_second;
      end else if (k > 0) begin
        line_same = b_line[42*k +: 42] == b_line[42*(k-1) +: 42];
        line_after = b_line[42*k +: 42] == b_line2[42*(k-1) +: 42];
        line_before = b_line2[42*k +: 42] == b_line[42*(k-1) +: 42];
        prior_first = b_first[k-1];
        prior_second = b_second[k-1];
      end else begin
        line_same = 1'b0;
        line_after = 1'b0;
        line_before = 1'b0;
        prior_first = 1'b0;
        prior_second = 1'b0;
      end
      // a line continues only from the element just before, so a masked-off
      // element closes the lines of the run it ends
      continue1[k] = (line_same & prior_first) | (line_after & prior_second);
      continue2[k] = (line_before & prior_first) | (line_same & prior_second);

      // strided and unit-stride runs move one way through a line, so a piece
      // that misses the previous element misses the whole run; indexed runs
      // do not, so an indexed batch never continues a line of the batch before
      tail_overlap1 = 1'b0;
      tail_overlap2 = 1'b0;
      if (k[3:0] == b_next) begin
        if (b_indexed) begin
          continue1[k] = 1'b0;
          continue2[k] = 1'b0;
        end
        tail_overlap1 = (line_same & overlaps(b_offset[6*k +: 6], b_high[6*k +: 6], tail_low, tail_high)) |
                        (~line_same & overlaps(b_offset[6*k +: 6], b_high[6*k +: 6], 6'd0, tail_high2));
        tail_overlap2 = (line_before & overlaps(6'd0, b_high2[6*k +: 6], tail_low, tail_high)) |
                        (~line_before & overlaps(6'd0, b_high2[6*k +: 6], 6'd0, tail_high2));
        tail_overlap1 = tail_overlap1 & continue1[k];
        tail_overlap2 = tail_overlap2 & continue2[k];
      end
      new1[k] = b_first[k] & (~continue1[k] | tail_overlap1);
      new2[k] = b_second[k] & (~continue2[k] | tail_overlap2);

      overlap_before = 1'b0;
      for (j = 0; j < k; j = j + 1)
        overlap_before = overlap_before | (remaining_lane[j] & b_overlap[W*k+j]);

      sends_second = b_second[k] & ~b_page_cross[k];
      fail[k] = b_first[k] & ~lookup_ok[k];
      cut[k] = remaining_lane[k] & (
        (new1[k] & touched[b_slice[2*k +: 2]]) |
        (sends_second & new2[k] & touched[b_slice2[2*k +: 2]]) |
        overlap_before |
        page_cross_before |
        fail[k] |
        (new1[k] & hold[b_slice[2*k +: 2]] & ~credit_ok[b_slice[2*k +: 2]]) |
        (sends_second & new2[k] & hold[b_slice2[2*k +: 2]] & ~credit_ok[b_slice2[2*k +: 2]]));
      wants_walk[k] = remaining_lane[k] & fail[k] & ~page_cross_before & ((k == 0) ? 1'b1 : ~blocked[k-1]);
      blocked[k] = cut[k] | ((k == 0) ? 1'b0 : blocked[k-1]);

      if (remaining_lane[k]) begin
        if (b_first[k])
          touched[b_slice[2*k +: 2]] = 1'b1;
        if (b_second[k])
          touched[b_slice2[2*k +: 2]] = 1'b1;
        if (b_first[k] & b_page_cross[k])
          page_cross_before = 1'b1;
      end
    end
  end

  // the lane of a second piece in flight, and the unit-stride beat
  reg  [5:0]  half_offset;
  reg  [35:0] half_vpn2;
  reg  [1:0]  half_slice2;
  reg         half_new;
  reg         half_lookup_ok;
  reg  [15:0] half_match;
  reg  [3:0]  half_entry;
  reg  [63:0] half_data;

  always @(*) begin
    half_offset = 6'd0;
    half_vpn2 = 36'd0;
    half_slice2 = 2'd0;
    half_new = 1'b0;
    half_lookup_ok = 1'b0;
    half_match = 16'd0;
    half_entry = 4'd0;
    half_data = 64'd0;
    for (k = 0; k < W; k = k + 1) begin
      if (b_next == k[3:0]) begin
        half_offset = b_offset[6*k +: 6];
        half_vpn2 = b_line2[42*k+6 +: 36];
        half_slice2 = b_slice2[2*k +: 2];
        half_new = new2[k];
        half_lookup_ok = lookup_ok[k];
        half_match = lookup_match[16*k +: 16];
        half_entry = lookup_entry[4*k +: 4];
        half_data = b_data[64*k +: 64];
      end
    end
    if (b_unit) begin
      half_lookup_ok = lookup_ok[1];
      half_match = lookup_match[31:16];
      half_entry = lookup_entry[7:4];
    end
  end

  wire half_credit = ~hold[half_slice2] | credit_ok[half_slice2];

  always @(*) begin
    half_ok = go & b_half & half_lookup_ok & (~half_new | half_credit);
    unit_first_fail = b_first[0] & ~lookup_ok[0];
    unit_second_fail = b_second[0] & ~lookup_ok[1];
    unit_first_go = go & b_unit & ~b_half & b_first[0] & ~unit_first_fail &
                    (~new1[0] | ~hold[b_slice[1:0]] | credit_ok[b_slice[1:0]]);
    unit_second_go = go & b_unit & ((b_half & half_ok) |
                     (~b_half & (~b_first[0] | unit_first_go) & b_second[0] & ~unit_second_fail &
                      (~new2[0] | ~hold[b_slice2[1:0]] | credit_ok[b_slice2[1:0]])));
    for (k = 0; k < W; k = k + 1) begin
      in_batch[k] = go & ~b_unit & ~b_half & remaining_lane[k] & ~blocked[k];
      send1[k] = in_batch[k] & b_first[k];
      send2[k] = in_batch[k] & b_second[k] & ~b_page_cross[k];
      full[k] = in_batch[k] & ~(b_first[k] & b_page_cross[k]);
      if (~b_unit & b_half & (b_next == k[3:0])) begin
        send2[k] = half_ok;
        full[k] = half_ok;
      end
    end
    if (b_unit) begin
      send1[0] = unit_first_go;
      send2[0] = unit_second_go;
      full[0] = (b_half | ~b_first[0] | unit_first_go) & (~b_second[0] | unit_second_go) & go;
    end
  end

  // walk request, for the first piece that misses or lacks write permission
  reg         walk_want;
  reg  [35:0] walk_vpn;
  reg  [11:0] walk_element;
  reg         walk_trim;
  reg  [5:0]  walk_low;
  reg  [15:0] walk_match;
  reg         walk_hit;

  always @(*) begin
    walk_want = 1'b0;
    walk_vpn = 36'd0;
    walk_element = 12'd0;
    walk_trim = 1'b0;
    walk_low = 6'd0;
    walk_match = 16'd0;
    walk_hit = 1'b0;
    if (b_unit) begin
      if (~b_half & unit_first_fail) begin
        walk_want = 1'b1;
        walk_vpn = lookup_vpn[35:0];
        walk_element = b_element + ({6'd0, b_upper_first} >> b_eew);
        walk_match = lookup_match[15:0];
        walk_hit = lookup_hit[0];
      end else if (unit_second_fail) begin
        walk_want = 1'b1;
        walk_vpn = lookup_vpn[71:36];
        walk_element = b_element + ({6'd0, b_lower_first} >> b_eew);
        walk_trim = b_lower_trim;
        walk_low = b_lower_trim_low;
        walk_match = lookup_match[31:16];
        walk_hit = lookup_hit[1];
      end
    end else if (b_half) begin
      walk_want = ~half_lookup_ok;
      walk_vpn = half_vpn2;
      walk_element = b_element + {8'd0, b_next};
      walk_trim = 1'b1;
      walk_low = half_offset;
      walk_match = half_match;
      walk_hit = |half_match;
    end else begin
      for (k = W - 1; k >= 0; k = k - 1) begin
        if (wants_walk[k]) begin
          walk_want = 1'b1;
          walk_vpn = lookup_vpn[36*k +: 36];
          walk_element = b_element + k[11:0];
          walk_trim = 1'b0;
          walk_low = 6'd0;
          walk_match = lookup_match[16*k +: 16];
          walk_hit = lookup_hit[k];
        end
      end
    end
  end

  wire walk_issue = go & walk_want & ~walk_pending;

  always @(*) begin
    tlb_remove = walk_issue & walk_hit;
    tlb_remove_match = walk_match;
  end

  // per-slice results of the batch
  reg  [3:0]   hit;
  reg  [3:0]   start;
  reg  [3:0]   upper;
  reg  [3:0]   close;
  reg  [3:0]   keep_next;
  reg  [4*4-1:0]  start_entry;
  reg  [4*15-1:0] start_line;
  reg  [4*6-1:0]  first_position;
  reg  [4*6-1:0]  last_position;
  reg          any_full;
  reg  [41:0]  last_line;
  reg  [41:0]  last_line2;
  reg  [5:0]   last_low;
  reg  [5:0]   last_high;
  reg  [5:0]   last_high2;
  reg          last_first;
  reg          last_second;
  reg  [3:0]   next_lane;
  reg          window_done;
  reg          half_next;
  reg  [3:0]   entry_second;

  always @(*) begin
    hit = 4'd0;
    start = 4'd0;
    upper = 4'd0;
    start_entry = 16'd0;
    start_line = 60'd0;
    first_position = 24'd0;
    last_position = 24'd0;
    for (k = 0; k < W; k = k + 1) begin
      entry_second = lookup_entry[4*k +: 4];
      if (b_unit)
        entry_second = lookup_entry[7:4];
      else if (b_half)
        entry_second = half_entry;
      for (s = 0; s < 4; s = s + 1) begin
        if (send1[k] & (b_slice[2*k +: 2] == s[1:0])) begin
          hit[s] = 1'b1;
          upper[s] = 1'b1;
          last_position[6*s +: 6] = b_unit ? b_upper_last : k[5:0];
          if (new1[k]) begin
            start[s] = 1'b1;
            start_entry[4*s +: 4] = lookup_entry[4*k +: 4];
            start_line[15*s +: 15] = b_line[42*k +: 15];
            first_position[6*s +: 6] = b_unit ? b_upper_first : k[5:0];
          end
        end
        if (send2[k] & (b_slice2[2*k +: 2] == s[1:0])) begin
          hit[s] = 1'b1;
          last_position[6*s +: 6] = b_unit ? b_lower_last : k[5:0];
          if (new2[k]) begin
            start[s] = 1'b1;
            start_entry[4*s +: 4] = entry_second;
            start_line[15*s +: 15] = b_line2[42*k +: 15];
            first_position[6*s +: 6] = b_unit ? b_lower_first : k[5:0];
          end
        end
      end
    end
    for (s = 0; s < 4; s = s + 1)
      close[s] = hold[s] & ~keep[s] & ~hit[s] & close_ok[s];
  end

  // element that ends the batch, and the window state after it
  always @(*) begin
    any_full = 1'b0;
    last_line = tail_line;
    last_line2 = tail_line2;
    last_low = tail_low;
    last_high = tail_high;
    last_high2 = tail_high2;
    last_first = tail_first;
    last_second = tail_second;
    next_lane = b_count;
    half_next = 1'b0;
    keep_next = keep;
    for (k = W - 1; k >= 0; k = k - 1) begin
      if ((k >= b_next) & (k < b_count) & ~full[k])
        next_lane = k[3:0];
    end
    for (k = 0; k < W; k = k + 1) begin
      if (full[k]) begin
        any_full = 1'b1;
        last_line = b_line[42*k +: 42];
        last_line2 = b_line2[42*k +: 42];
        last_low = b_offset[6*k +: 6];
        last_high = b_high[6*k +: 6];
        last_high2 = b_high2[6*k +: 6];
        last_first = b_first[k];
        last_second = b_second[k];
        keep_next = 4'd0;
        if (b_first[k])
          keep_next[b_slice[2*k +: 2]] = 1'b1;
        if (b_second[k])
          keep_next[b_slice2[2*k +: 2]] = 1'b1;
      end
    end
    for (k = 0; k < W; k = k + 1) begin
      if (send1[k] & ~full[k]) begin
        half_next = 1'b1;
        keep_next = 4'd0;
        keep_next[b_slice[2*k +: 2]] = 1'b1;
        if (b_second[k] & continue2[k])
          keep_next[b_slice2[2*k +: 2]] = 1'b1;
      end
    end
    if (b_unit)
      next_lane = full[0] ? 4'd1 : 4'd0;
    if (~b_unit & b_half & half_ok)
      half_next = 1'b0;
    else if (b_half & ~half_ok)
      half_next = 1'b1;
    window_done = go & (next_lane >= b_count) & ~half_next;
  end

  wire end_now = (window_done & b_last) | (b_valid & b_end_only) | fault_event;

  // a window that ends its micro-op's generation frees the micro-op's entry
  // when it leaves, or when it faults
  assign window_release = b_valid & end_now & (b_last | b_end_only);

  assign b_load = ~b_valid | window_done | b_end_only | fault_event;

  // window register and steering state
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      b_valid <= 1'b0;
      b_next <= 4'd0;
      b_half <= 1'b0;
      b_fresh <= 1'b0;
      tail_first <= 1'b0;
      tail_second <= 1'b0;
      hold <= 4'd0;
      keep <= 4'd0;
      park_spent <= 4'd0;
      for (s = 0; s < 4; s = s + 1) begin
        slot_credit[s] <= SLOTS;
        park_credit[s] <= PARKS;
      end
    end else begin
      if (b_load) begin
        b_valid <= cand_valid;
        b_next <= 4'd0;
        b_half <= 1'b0;
        b_fresh <= 1'b1;
      end else begin
        b_next <= next_lane;
        b_half <= half_next;
        b_fresh <= 1'b0;
      end
      if (any_full) begin
        tail_first <= last_first;
        tail_second <= last_second;
      end
      if (gen_advance & (gen_element == 12'd0)) begin
        tail_first <= 1'b0;
        tail_second <= 1'b0;
      end
      hold <= hit | (hold & ~close);
      if (end_now)
        keep <= 4'd0;
      else if (any_full | half_next)
        keep <= keep_next;
      park_spent <= close | (start & hold);
      for (s = 0; s < 4; s = s + 1) begin
        slot_credit[s] <= slot_credit[s] - {6'd0, close[s] | (start[s] & hold[s])} + {6'd0, cr_slot[s]};
        park_credit[s] <= park_credit[s] - {2'd0, close[s] | (start[s] & hold[s])} + {2'd0, cr_park[s]};
      end
    end
  end

  always @(posedge clk) begin
    if (any_full) begin
      tail_line <= last_line;
      tail_line2 <= last_line2;
      tail_low <= last_low;
      tail_high <= last_high;
      tail_high2 <= last_high2;
    end
    if (b_load) begin
      b_slot <= gen_slot;
      b_tag <= gen_tag;
      b_unit <= gen_unit & ~cand_end_only;
      b_indexed <= gen_indexed;
      b_eew <= gen_eew;
      b_element <= gen_element;
      b_element_end <= gen_element + window_elements;
      b_count <= cand_end_only ? 4'd0 : lane_count;
      b_last <= window_last;
      b_end_only <= cand_end_only;
      b_killed <= gen_killed;
      b_flush <= gen_flush;
      b_time <= head_time;
      b_direct <= head_time == stamp;
      b_address <= cand_address;
      b_line2 <= cand_line2;
      b_slice <= cand_slice;
      b_slice2 <= cand_slice2;
      b_high <= cand_high;
      b_high2 <= cand_high2;
      b_page_cross <= cand_page_cross;
      b_first <= cand_first;
      b_second <= cand_second;
      b_overlap <= cand_overlap;
      b_data <= cand_data;
      b_upper_mask <= upper_mask;
      b_lower_mask <= lower_mask;
      b_upper_first <= upper_first;
      b_upper_last <= upper_last;
      b_lower_first <= lower_first;
      b_lower_last <= lower_last;
      b_lower_trim <= lower_trim;
      b_lower_trim_low <= lower_start_line[5:0];
    end
  end

  always @(*) begin
    tlb_flush = b_valid & b_end_only & b_flush & ~b_killed;
  end

  // walk and fault

  reg         ptw_req_valid_q;
  reg  [35:0] ptw_req_vpn_q;
  reg  [11:0] walk_element_q;
  reg         walk_trim_q;
  reg  [5:0]  walk_low_q;
  reg  [11:0] fault_element;
  reg  [4:0]  fault_tag;
  reg         fault_trim;
  reg  [5:0]  fault_low;
  reg         fb_valid_q;
  reg         fb_trim_q;
  reg  [5:0]  fb_lo_q;

  // the pending walk arms the translation buffer's install apart from the
  // ports, so that they gate a registered entry choice last
  wire walk_answer = walk_pending & ptw_rsp_valid;

  assign tlb_install = ptw_rsp_valid & ptw_rsp_present;

  always @(*) begin
    fault_load = walk_answer & ~(ptw_rsp_present & ptw_rsp_writable);
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      ptw_req_valid_q <= 1'b0;
      walk_pending <= 1'b0;
      fault_event <= 1'b0;
      fb_valid_q <= 1'b0;
    end else begin
      ptw_req_valid_q <= walk_issue;
      walk_pending <= walk_issue | (walk_pending & ~ptw_rsp_valid);
      fault_event <= fault_load;
      fb_valid_q <= fault_event;
    end
  end

  always @(posedge clk) begin
    if (walk_issue) begin
      ptw_req_vpn_q <= walk_vpn;
      walk_tag <= b_tag;
      walk_element_q <= walk_element;
      walk_trim_q <= walk_trim;
      walk_low_q <= walk_low;
    end
    if (fault_load) begin
      fault_tag <= walk_tag;
      fault_element <= walk_element_q;
      fault_trim <= walk_trim_q;
      fault_low <= walk_low_q;
    end
    if (fault_event) begin
      fb_trim_q <= fault_trim;
      fb_lo_q <= fault_trim ? fault_low : 6'd0;
    end
  end

  assign ptw_req_valid = ptw_req_valid_q;
  assign ptw_req_vpn = ptw_req_vpn_q;
  assign fb_valid = fb_valid_q;
  assign fb_trim = fb_trim_q;
  assign fb_lo = fb_lo_q;
  assign fb_hi = fb_trim_q ? 6'h3f : 6'd0;

  // steering register (edge 3)

  reg             c_valid;
  reg  [4:0]      c_tag;
  reg             c_unit;
  reg             c_half_lane;
  reg  [1:0]      c_eew;
  reg  [5:0]      c_rotate;
  reg  [10:0]     c_element;
  reg  [W-1:0]    c_lane_valid;
  reg  [W-1:0]    c_lane_cross;
  reg  [W*6-1:0]  c_lane_offset;
  reg  [W*2-1:0]  c_lane_slice;
  reg  [W*2-1:0]  c_lane_slice2;
  reg  [511:0]    c_data;
  reg  [63:0]     c_mask;
  reg  [3:0]      c_hit;
  reg  [3:0]      c_new;
  reg  [3:0]      c_close;
  reg  [3:0]      c_upper;
  reg  [4*4-1:0]  c_entry;
  reg  [4*15-1:0] c_line;
  reg  [4*6-1:0]  c_first;
  reg  [4*6-1:0]  c_last;
  reg             c_cp_valid;
  reg  [4:0]      c_cp_tag;
  reg  [11:0]     c_cp_passed;
  reg             c_cp_end;
  reg  [1:0]      c_cp_status;
  reg             c_restart;
  reg  [3:0]      c_time;
  reg             c_direct;

  wire            half_lane = b_half & ~b_unit;
  wire [6:0]      half_start = 7'd64 - {1'b0, half_offset};
  wire [63:0]     half_mask = ({64{1'b1}} << half_start) & ~({64{1'b1}} << (7'd1 << b_eew));
  wire            progress = any_full | (b_unit & b_half & half_ok);

  reg  [11:0] passed;
  reg  [1:0]  end_status;

  always @(*) begin
    passed = b_element + {8'd0, next_lane};
    if (b_unit)
      passed = full[0] ? b_element_end : b_element;
    end_status = 2'd0;
    if (fault_event) begin
      passed = fault_element;
      end_status = 2'd1;
    end else if (b_end_only) begin
      passed = b_killed ? 12'd0 : b_element;
      end_status = b_killed ? 2'd2 : 2'd0;
    end else if (window_done) begin
      passed = b_element_end;
    end
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      c_valid <= 1'b0;
      c_hit <= 4'd0;
      c_new <= 4'd0;
      c_close <= 4'd0;
      c_cp_valid <= 1'b0;
    end else begin
      c_valid <= |hit;
      c_hit <= hit;
      c_new <= start;
      c_close <= close;
      c_cp_valid <= (b_valid & (end_now | (progress & ~b_end_only))) | fault_event;
    end
  end

  always @(posedge clk) begin
    c_tag <= b_tag;
    c_unit <= b_unit;
    c_half_lane <= half_lane;
    c_eew <= b_eew;
    c_rotate <= b_unit ? b_offset[5:0] : half_offset;
    c_element <= b_element[10:0];
    c_lane_valid <= send1 | send2;
    c_lane_cross <= send2 & ~{W{half_lane}};
    c_lane_offset <= b_offset;
    c_lane_slice <= b_slice;
    c_lane_slice2 <= b_slice2;
    c_data <= half_lane ? {448'd0, half_data} : b_data;
    c_mask <= half_lane ? half_mask : ((send1[0] ? b_upper_mask : 64'd0) | (send2[0] ? b_lower_mask : 64'd0));
    c_upper <= upper;
    c_entry <= start_entry;
    c_line <= start_line;
    c_first <= first_position;
    c_last <= last_position;
    c_cp_tag <= fault_event ? fault_tag : b_tag;
    c_cp_passed <= passed;
    c_cp_end <= end_now;
    c_cp_status <= end_status;
    c_restart <= b_valid & b_fresh & (b_element == 12'd0);
    c_time <= b_time;
    c_direct <= b_direct & b_fresh & b_unit & window_done;
  end

  // broadcast register (edge 4)

  reg                bc_valid_q;
  reg  [4:0]         bc_tag_q;
  reg                bc_unit_q;
  reg  [1:0]         bc_eew_q;
  reg  [5:0]         bc_rot_q;
  reg  [511:0]       bc_data_q;
  reg  [63:0]        bc_mask_q;
  reg  [LANES*12-1:0] bc_lane_q;
  reg  [3:0]         bc_hit_q;
  reg  [3:0]         bc_new_q;
  reg  [3:0]         bc_close_q;
  reg  [3:0]         bc_upper_q;
  reg  [167:0]       bc_addr_q;
  reg  [43:0]        bc_first_q;
  reg  [43:0]        bc_last_q;
  reg  [3:0]         d_time;
  reg                d_direct;
  reg                d_cp_valid;
  reg  [4:0]         d_cp_tag;
  reg  [11:0]        d_cp_passed;
  reg                d_cp_end;
  reg  [1:0]         d_cp_status;
  reg  [10:0]        d_cp_lines;

  assign read_entry = c_entry;

  // lines of the micro-op in the window, counted from the registered batch,
  // modulo 2048, which is all that the top's end records keep
  reg  [10:0]        line_total;
  reg  [2:0]         new_count;

  always @(*) begin
    new_count = 3'd0;
    for (s = 0; s < 4; s = s + 1)
      new_count = new_count + {2'd0, c_new[s]};
  end

  always @(posedge clk) begin
    line_total <= (c_restart ? 11'd0 : line_total) + {8'd0, new_count};
  end

  reg  [511:0]       lane_data;
  reg  [LANES*12-1:0] lane_fields;
  reg  [167:0]       physical;
  reg  [43:0]        first_element;
  reg  [43:0]        last_element;
  reg  [63:0]        element;
  reg  [36:0]        translation;

  // lane bytes pre-rotated to their line byte positions
  always @(*) begin
    lane_data = 512'd0;
    lane_fields = {LANES*12{1'b0}};
    for (k = 0; k < W; k = k + 1) begin
      element = c_data[64*k +: 64];
      lane_data[64*k +: 64] = (element << (8 * c_lane_offset[6*k +: 3])) | (element >> (64 - 8 * c_lane_offset[6*k +: 3]));
      lane_fields[12*k +: 12] = {c_lane_slice2[2*k +: 2], c_lane_cross[k], c_lane_slice[2*k +: 2], c_lane_offset[6*k +: 6], c_lane_valid[k]};
    end
    for (s = 0; s < 4; s = s + 1) begin
      translation = read_data[37*s +: 37];
      if (translation[36])
        physical[42*s +: 42] = {translation[35:9], c_line[15*s +: 15]};
      else
        physical[42*s +: 42] = {translation[35:0], c_line[15*s +: 6]};
      first_element[11*s +: 11] = c_element + (c_unit ? ({5'd0, c_first[6*s +: 6]} >> c_eew) : {5'd0, c_first[6*s +: 6]});
      last_element[11*s +: 11] = c_element + (c_unit ? ({5'd0, c_last[6*s +: 6]} >> c_eew) : {5'd0, c_last[6*s +: 6]});
    end
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      bc_valid_q <= 1'b0;
      bc_hit_q <= 4'd0;
      bc_new_q <= 4'd0;
      bc_close_q <= 4'd0;
      d_cp_valid <= 1'b0;
    end else begin
      bc_valid_q <= c_valid;
      bc_hit_q <= c_hit;
      bc_new_q <= c_new;
      bc_close_q <= c_close;
      d_cp_valid <= c_cp_valid;
    end
  end

  always @(posedge clk) begin
    bc_tag_q <= c_tag;
    bc_unit_q <= c_unit | c_half_lane;
    bc_eew_q <= c_eew;
    bc_rot_q <= (c_unit | c_half_lane) ? c_rotate : 6'd0;
    bc_data_q <= (c_unit | c_half_lane) ? c_data : lane_data;
    bc_mask_q <= (c_unit | c_half_lane) ? c_mask : 64'd0;
    bc_lane_q <= (c_unit | c_half_lane) ? {LANES*12{1'b0}} : lane_fields;
    bc_upper_q <= (c_unit | c_half_lane) ? (c_upper & c_hit) : 4'd0;
    bc_addr_q <= physical;
    bc_first_q <= first_element;
    bc_last_q <= last_element;
    d_time <= c_time;
    d_direct <= c_direct;
    d_cp_tag <= c_cp_tag;
    d_cp_passed <= c_cp_passed;
    d_cp_end <= c_cp_end;
    d_cp_status <= c_cp_status;
    d_cp_lines <= (c_restart ? 11'd0 : line_total) + {8'd0, new_count};
  end

  assign bc_valid = bc_valid_q;
  assign bc_tag = bc_tag_q;
  assign bc_unit = bc_unit_q;
  assign bc_eew = bc_eew_q;
  assign bc_rot = bc_rot_q;
  assign bc_data = bc_data_q;
  assign bc_mask = bc_mask_q;
  assign bc_lane = bc_lane_q;
  assign bc_hit = bc_hit_q;
  assign bc_new = bc_new_q;
  assign bc_close = bc_close_q;
  assign bc_upper = bc_upper_q;
  assign bc_addr = bc_addr_q;
  assign bc_first = bc_first_q;
  assign bc_last = bc_last_q;

  // progress messages, two edges after the broadcast register

  reg         e_cp_valid;
  reg  [4:0]  e_cp_tag;
  reg  [11:0] e_cp_passed;
  reg         e_cp_end;
  reg  [1:0]  e_cp_status;
  reg  [10:0] e_cp_lines;
  reg         cp_valid_q;
  reg  [4:0]  cp_tag_q;
  reg  [11:0] cp_passed_q;
  reg         cp_end_q;
  reg  [1:0]  cp_status_q;
  reg  [10:0] cp_lines_q;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      e_cp_valid <= 1'b0;
      cp_valid_q <= 1'b0;
    end else begin
      e_cp_valid <= d_cp_valid;
      cp_valid_q <= e_cp_valid;
    end
  end

  always @(posedge clk) begin
    e_cp_tag <= d_cp_tag;
    e_cp_passed <= d_cp_passed;
    e_cp_end <= d_cp_end;
    e_cp_status <= d_cp_status;
    e_cp_lines <= d_cp_lines;
    cp_tag_q <= e_cp_tag;
    cp_passed_q <= e_cp_passed;
    cp_end_q <= e_cp_end;
    cp_status_q <= e_cp_status;
    cp_lines_q <= e_cp_lines;
  end

  assign cp_valid = cp_valid_q;
  assign cp_tag = cp_tag_q;
  assign cp_passed = cp_passed_q;
  assign cp_end = cp_end_q;
  assign cp_status = cp_status_q;
  assign cp_lines = cp_lines_q;

  // register ring node

  wire [3:0] count_event = {fb_valid_q, ptw_req_valid_q, bc_valid_q, take};

  vsu_ring_node #(
    .HOLD_LIMIT (1)
  ) u_ring_node (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .ring_clk        (ring_clk),
    .ring_rst_sync_n (ring_rst_sync_n),
    .node_id         (3'd0),
    .count_event     (count_event),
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
    .hold_limit      (hold_limit)
  );

  // latency budget checks

  reg  [FAULT_EDGES-1:0] fault_trace;
  wire [3:0] beat_age = stamp - d_time;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      fault_trace <= {FAULT_EDGES{1'b0}};
    end else begin
      fault_trace[0] <= fault_event;
      for (i = 1; i < FAULT_EDGES; i = i + 1)
        fault_trace[i] <= fault_trace[i-1];
    end
  end

  // The checks wait until the domain has been in reset once, since from a
  // random start state rst_sync_n can be high before the port reset reaches
  // its synchronizer. The flag has no load and leaves no cell.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_sync_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_sync_n) begin
      assert (~(bc_valid_q & d_direct) | (beat_age == BEAT_EDGES));
      assert (fb_valid_q == fault_trace[FAULT_EDGES-1]);
    end
  end

endmodule
