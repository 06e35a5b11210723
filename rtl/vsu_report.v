module vsu_report (
  input  wire        clk,
  input  wire        rst_sync_n,
  input  wire        cp_valid,
  input  wire [4:0]  cp_tag,
  input  wire [11:0] cp_passed,
  input  wire        cp_end,
  input  wire [1:0]  cp_status,
  input  wire [10:0] cp_lines,
  input  wire        grant_taken,
  output wire        report,
  output wire        report_faulted,
  output reg         flt_valid,
  output reg  [4:0]  flt_tag,
  output reg  [1:0]  flt_status,
  output reg  [10:0] flt_index
);

  localparam [1:0] STATUS_FAULTED = 2'd1;

  // A sent line is on l2_ eight cycles after its grant. The arbiter's grant
  // register, the grant count, these stages and flt_ make up those eight
  // cycles, so a report never leaves before its micro-op's last line.
  localparam STAGES = 5;

  wire message_end = cp_valid & cp_end;

  // oldest held micro-op, and how many from it on have ended their
  // progress messages
  reg  [4:0]  oldest;
  reg  [5:0]  ended_count;

  always @(posedge clk) begin
    if (!rst_sync_n)
      ended_count <= 6'd0;
    else
      ended_count <= ended_count + {5'd0, message_end} - {5'd0, report};
  end

  // faulting element
  reg  [10:0] fault_index;

  always @(posedge clk) begin
    if (message_end && cp_status == STATUS_FAULTED)
      fault_index <= cp_passed[10:0];
  end

  // End records, by tag, with the line count of all micro-ops up to each,
  // modulo 2048. When a record is compared, its micro-op has ended, so the
  // lines not yet granted all stand in the slices or the broadcast behind
  // them, about 300 at most, and the count's sign bit is safe.
  reg  [1:0]  record_status [0:31];
  reg  [10:0] record_lines [0:31];
  reg  [10:0] line_total;
  reg  [10:0] grant_total;

  wire [10:0] line_total_next = line_total + cp_lines;

  always @(posedge clk) begin
    if (message_end) begin
      record_status[cp_tag] <= cp_status;
      record_lines[cp_tag] <= line_total_next;
    end
  end

  // The record of the next micro-op to complete is read into a register a
  // cycle ahead, the following one's too, and a record written in that
  // cycle is taken from the message, so that no table read stands in the
  // completion loop.
  reg  [4:0]  complete_tag;
  reg  [1:0]  head_status;
  reg  [10:0] head_lines;

  wire [4:0]  following_tag = complete_tag + 5'd1;
  wire        write_current = message_end & (cp_tag == complete_tag);
  wire        write_following = message_end & (cp_tag == following_tag);
  wire [12:0] current_record = write_current ? {cp_status, line_total_next}
                                             : {record_status[complete_tag], record_lines[complete_tag]};
  wire [12:0] following_record = write_following ? {cp_status, line_total_next}
                                                 : {record_status[following_tag], record_lines[following_tag]};

  // Grants go in tag order, so a micro-op's lines are all granted once the
  // grant count reaches the line count at its end.
  wire [4:0]  complete_age = complete_tag - oldest;
  wire [10:0] grant_margin = grant_total - head_lines;
  wire        complete = ({1'b0, complete_age} < ended_count) & ~grant_margin[10];

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      line_total <= 11'd0;
      grant_total <= 11'd0;
      complete_tag <= 5'd0;
    end else begin
      if (message_end)
        line_total <= line_total_next;
      grant_total <= grant_total + {10'd0, grant_taken};
      complete_tag <= complete_tag + {4'd0, complete};
    end
  end

  always @(posedge clk) begin
    {head_status, head_lines} <= complete ? following_record : current_record;
  end

  // report pipeline
  reg [STAGES-1:0] stage_valid;
  reg [1:0]        stage_status [0:STAGES-1];
  integer          stage;

  always @(posedge clk) begin
    if (!rst_sync_n)
      stage_valid <= {STAGES{1'b0}};
    else
      stage_valid <= {stage_valid[STAGES-2:0], complete};
  end

  always @(posedge clk) begin
    stage_status[0] <= head_status;
    for (stage = 1; stage < STAGES; stage = stage + 1)
      stage_status[stage] <= stage_status[stage-1];
  end

  assign report = stage_valid[STAGES-1];
  assign report_faulted = stage_status[STAGES-1] == STATUS_FAULTED;

  // report register
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      flt_valid <= 1'b0;
      flt_tag <= 5'd0;
      flt_status <= 2'd0;
      flt_index <= 11'd0;
      oldest <= 5'd0;
    end else begin
      flt_valid <= report;
      if (report) begin
        flt_tag <= oldest;
        flt_status <= stage_status[STAGES-1];
        flt_index <= report_faulted ? fault_index : 11'd0;
        oldest <= oldest + 5'd1;
      end
    end
  end

endmodule
