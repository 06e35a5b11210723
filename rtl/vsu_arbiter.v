module vsu_arbiter (
  input  wire        clk,
  input  wire        rst_sync_n,
  input  wire [3:0]  hd_valid,
  input  wire [3:0]  hd_ready,
  input  wire [3:0]  hd_full,
  input  wire [19:0] hd_tag,
  input  wire [43:0] hd_first,
  input  wire [43:0] hd_last,
  output wire [3:0]  gnt_valid,
  output wire [3:0]  gnt_trim,
  output wire [3:0]  gnt_drop,
  input  wire        cp_valid,
  input  wire [4:0]  cp_tag,
  input  wire [11:0] cp_passed,
  input  wire        cp_end,
  input  wire [1:0]  cp_status,
  input  wire        credit_return,
  input  wire        report,
  input  wire        report_faulted,
  output reg         grant_taken,
  output reg         credit_wait,
  output reg         line_cut
);

  localparam [1:0] STATUS_FAULTED = 2'd1;

  // Progress messages come in tag order, so the held micro-ops from the
  // oldest on that have ended are counted, and only the one at the
  // frontier behind them has a partial passed pointer.
  reg  [4:0]  oldest;
  reg  [5:0]  ended_count;
  reg  [11:0] front_passed;

  // at most one held micro-op is faulted
  reg         fault_valid;
  reg  [4:0]  fault_tag;
  reg  [11:0] fault_index;

  reg  [4:0]  credits;
  reg         grant_sent;

  wire [3:0]  head_eligible;
  wire [3:0]  head_trim;
  wire [3:0]  head_drop;
  wire [15:0] head_key [0:3];
  wire [3:0]  winner;

  // per head state of its micro-op
  genvar h;
  generate
    for (h = 0; h < 4; h = h + 1) begin : g_head
      wire [4:0]  tag = hd_tag[5*h+4:5*h];
      wire [4:0]  age = tag - oldest;
      wire [11:0] first = {1'b0, hd_first[11*h+10:11*h]};
      wire [11:0] last = {1'b0, hd_last[11*h+10:11*h]};
      wire        faulted = fault_valid & (tag == fault_tag);
      wire        all_passed = {1'b0, age} < ended_count;
      wire        at_front = {1'b0, age} == ended_count;
      wire        last_passed = faulted ? (last < fault_index) : (all_passed | (at_front & (last < front_passed)));
      wire        first_passed = first < fault_index;

      assign head_key[h] = {age, hd_first[11*h+10:11*h]};
      assign head_eligible[h] = last_passed | faulted;
      assign head_trim[h] = faulted & ~last_passed & first_passed;
      assign head_drop[h] = faulted & ~last_passed & ~first_passed;
    end
  endgenerate

  // oldest head, ties to the lower slice
  wire before_01 = head_key[0] <= head_key[1];
  wire before_02 = head_key[0] <= head_key[2];
  wire before_03 = head_key[0] <= head_key[3];
  wire before_12 = head_key[1] <= head_key[2];
  wire before_13 = head_key[1] <= head_key[3];
  wire before_23 = head_key[2] <= head_key[3];

  assign winner[0] = hd_valid[0] & (~hd_valid[1] | before_01) & (~hd_valid[2] | before_02) & (~hd_valid[3] | before_03);
  assign winner[1] = hd_valid[1] & (~hd_valid[0] | ~before_01) & (~hd_valid[2] | before_12) & (~hd_valid[3] | before_13);
  assign winner[2] = hd_valid[2] & (~hd_valid[0] | ~before_02) & (~hd_valid[1] | ~before_12) & (~hd_valid[3] | before_23);
  assign winner[3] = hd_valid[3] & (~hd_valid[0] | ~before_03) & (~hd_valid[1] | ~before_13) & (~hd_valid[2] | ~before_23);

  // grant
  wire       credit_available = credits > {4'd0, grant_sent};
  wire [3:0] waiting = winner & hd_ready & ~hd_full & head_eligible;
  wire [3:0] credited = head_drop | {4{credit_available}};

  assign gnt_valid = waiting & credited;
  assign gnt_trim = gnt_valid & head_trim;
  assign gnt_drop = gnt_valid & head_drop;

  // grant register
  wire       grant = |gnt_valid;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      grant_taken <= 1'b0;
      grant_sent <= 1'b0;
      line_cut <= 1'b0;
      credit_wait <= 1'b0;
    end else begin
      grant_taken <= grant;
      grant_sent <= grant & ~(|gnt_drop);
      line_cut <= |(gnt_trim | gnt_drop);
      credit_wait <= |(waiting & ~head_drop) & ~credit_available;
    end
  end

  // L2 credits
  always @(posedge clk) begin
    if (!rst_sync_n)
      credits <= 5'd16;
    else
      credits <= credits - {4'd0, grant_sent} + {4'd0, credit_return};
  end

  // oldest held micro-op
  wire message_end = cp_valid & cp_end;

  always @(posedge clk) begin
    if (!rst_sync_n)
      oldest <= 5'd0;
    else if (report)
      oldest <= oldest + 5'd1;
  end

  // frontier and fault record
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      ended_count <= 6'd0;
      front_passed <= 12'd0;
      fault_valid <= 1'b0;
    end else begin
      ended_count <= ended_count + {5'd0, message_end} - {5'd0, report};
      if (cp_valid)
        front_passed <= cp_end ? 12'd0 : cp_passed;
      if (message_end && cp_status == STATUS_FAULTED)
        fault_valid <= 1'b1;
      else if (report && report_faulted)
        fault_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (message_end && cp_status == STATUS_FAULTED) begin
      fault_tag <= cp_tag;
      fault_index <= cp_passed;
    end
  end

  // The checks wait until the domain has been in reset once, since from a
  // random start state rst_sync_n can be high before the port reset reaches
  // its synchronizer. The flag has no load and leaves no cell.
  reg reset_seen = 1'b0;

  // protocol checks
  always @(posedge clk) begin
    if (!rst_sync_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_sync_n) begin
      assert (!(cp_valid && (cp_tag != oldest + ended_count[4:0] || ended_count == 6'd32)));
      assert (!(message_end && cp_status == STATUS_FAULTED && fault_valid));
      assert (!(report && ended_count == 6'd0));
    end
  end

endmodule
