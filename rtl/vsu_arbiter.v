module vsu_arbiter (
  input  wire        clk,
  input  wire        rst_sync_n,
  input  wire [3:0]  hd_valid,
  input  wire [3:0]  hd_ready,
  input  wire [3:0]  hd_full,
  input  wire [7:0]  hd_tag,
  input  wire [43:0] hd_first,
  input  wire [43:0] hd_last,
  output wire [3:0]  gnt_valid,
  output wire [3:0]  gnt_trim,
  output wire [3:0]  gnt_drop,
  input  wire        cp_valid,
  input  wire [1:0]  cp_tag,
  input  wire [11:0] cp_passed,
  input  wire        cp_end,
  input  wire [1:0]  cp_status,
  input  wire [12:0] cp_lines,
  input  wire        credit_return,
  output reg         flt_valid,
  output reg  [1:0]  flt_tag,
  output reg  [1:0]  flt_status,
  output reg  [10:0] flt_index,
  output reg         credit_wait,
  output reg         line_cut
);

  localparam [1:0] STATUS_FAULTED = 2'd1;
  localparam [1:0] STATUS_KILLED = 2'd2;

  // a sent line is on l2_ eight cycles after its grant, so its micro-op's
  // report waits while the line is in the grant register or the five stages
  // behind it, and then leaves flt_ in that same cycle at the earliest
  localparam DELAY = 6;

  reg  [11:0] passed [0:3];
  reg         ended [0:3];
  reg  [1:0]  status [0:3];
  reg  [12:0] lines [0:3];
  reg  [12:0] granted [0:3];
  reg  [1:0]  oldest;
  reg  [4:0]  credits;
  reg         grant_taken;
  reg  [1:0]  grant_tag;
  reg         grant_sent;
  reg  [DELAY-1:1]   sent_valid;
  reg  [2*DELAY-1:2] sent_tag;

  wire [3:0]  head_eligible;
  wire [3:0]  head_trim;
  wire [3:0]  head_drop;
  wire [12:0] head_key [0:3];
  wire [3:0]  winner;

  // per head state of its micro-op
  genvar h;
  generate
    for (h = 0; h < 4; h = h + 1) begin : g_head
      wire [1:0]  tag = hd_tag[2*h+1:2*h];
      wire [11:0] first = {1'b0, hd_first[11*h+10:11*h]};
      wire [11:0] last = {1'b0, hd_last[11*h+10:11*h]};
      wire [11:0] limit = passed[tag];
      wire        faulted = ended[tag] & (status[tag] != 2'd0);
      wire        last_passed = last < limit;
      wire        first_passed = first < limit;

      assign head_key[h] = {tag - oldest, hd_first[11*h+10:11*h]};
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
  wire [1:0] grant_slice = {gnt_valid[3] | gnt_valid[2], gnt_valid[3] | gnt_valid[1]};
  wire [1:0] tag_of_grant = hd_tag[2*grant_slice+:2];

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

  always @(posedge clk) begin
    grant_tag <= tag_of_grant;
  end

  // L2 credits
  always @(posedge clk) begin
    if (!rst_sync_n)
      credits <= 5'd16;
    else
      credits <= credits - {4'd0, grant_sent} + {4'd0, credit_return};
  end

  // sent lines still on their way to l2_
  always @(posedge clk) begin
    if (!rst_sync_n)
      sent_valid <= {(DELAY-1){1'b0}};
    else
      sent_valid <= {sent_valid[DELAY-2:1], grant_sent};
  end

  always @(posedge clk) begin
    sent_tag <= {sent_tag[2*DELAY-3:2], grant_tag};
  end

  wire [DELAY-1:0] oldest_on_way;

  assign oldest_on_way[0] = grant_sent & (grant_tag == oldest);

  genvar d;
  generate
    for (d = 1; d < DELAY; d = d + 1) begin : g_on_way
      assign oldest_on_way[d] = sent_valid[d] & (sent_tag[2*d+1:2*d] == oldest);
    end
  endgenerate

  // report of the oldest micro-op
  wire report = ended[oldest] & (granted[oldest] == lines[oldest]) & ~(|oldest_on_way);

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      flt_valid <= 1'b0;
      flt_tag <= 2'd0;
      flt_status <= 2'd0;
      flt_index <= 11'd0;
      oldest <= 2'd0;
    end else begin
      flt_valid <= report;
      if (report) begin
        flt_tag <= oldest;
        flt_status <= status[oldest];
        flt_index <= (status[oldest] == STATUS_FAULTED) ? passed[oldest][10:0] : 11'd0;
        oldest <= oldest + 2'd1;
      end
    end
  end

  // per tag progress
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_tag
      localparam [1:0] TAG = g;
      wire message = cp_valid & (cp_tag == TAG);
      wire retire = report & (oldest == TAG);

      always @(posedge clk) begin
        if (!rst_sync_n || retire) begin
          passed[g] <= 12'd0;
          ended[g] <= 1'b0;
        end else if (message) begin
          // a killed micro-op drops every line, as one faulted at element 0
          passed[g] <= (cp_end && cp_status == STATUS_KILLED) ? 12'd0 : cp_passed;
          ended[g] <= cp_end;
        end
      end

      always @(posedge clk) begin
        if (!rst_sync_n || retire)
          granted[g] <= 13'd0;
        else if (grant_taken && grant_tag == TAG)
          granted[g] <= granted[g] + 13'd1;
      end

      always @(posedge clk) begin
        if (message && cp_end) begin
          status[g] <= cp_status;
          lines[g] <= cp_lines;
        end
      end
    end
  endgenerate

  // The checks wait until the domain has been in reset once, since from a
  // random start state rst_sync_n can be high before the port reset reaches
  // its synchronizer. The flag has no load and leaves no cell.
  reg reset_seen = 1'b0;

  // protocol checks
  always @(posedge clk) begin
    if (!rst_sync_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_sync_n) begin
      assert (!(cp_valid && ended[cp_tag]));
      assert (!(ended[oldest] && granted[oldest] > lines[oldest]));
    end
  end

endmodule
