module vsu_slice_store (
  input  wire         clk,
  input  wire         rst_sync_n,
  input  wire         scan_en,
  input  wire [1:0]   slice_id,
  input  wire         open_valid,
  input  wire         close,
  input  wire [511:0] line_data,
  input  wire [63:0]  line_be,
  input  wire [41:0]  line_addr,
  input  wire [10:0]  line_first,
  input  wire [10:0]  line_last,
  input  wire [4:0]   line_tag,
  input  wire [5:0]   fault_lo,
  input  wire [5:0]   fault_hi,
  input  wire         gnt_valid,
  input  wire         gnt_trim,
  input  wire         gnt_drop,
  output reg          hd_valid,
  output reg          hd_ready,
  output reg          hd_full,
  output reg  [4:0]   hd_tag,
  output reg  [10:0]  hd_first,
  output reg  [10:0]  hd_last,
  output reg          dr_valid,
  output reg  [41:0]  dr_addr,
  output reg  [63:0]  dr_be,
  output reg  [511:0] dr_data,
  output reg          cr_slot,
  output reg          cr_park,
  output reg          line_drained,
  output reg          line_waited
);

  localparam QUEUE_DEPTH = 4;

  localparam LINE_BITS = 645;
  localparam GRANT_BITS = 42;

  reg  [2:0]   queue_count;
  wire [QUEUE_DEPTH*LINE_BITS-1:0] queue_word;
  wire [QUEUE_DEPTH-1:0] queue_clk;

  reg  [5:0]   park_slot;
  reg  [5:0]   drain_slot;
  reg  [5:0]   fetch_slot;
  reg  [4:0]   slot_tag [0:63];

  reg  [3:0]   grant_valid;
  reg  [3:0]   grant_drop;
  reg  [3:0]   grant_trim;
  wire [4*GRANT_BITS-1:0] grant_word;
  wire [3:0]   grant_clk;

  reg          read_trim;
  reg  [41:0]  read_addr;
  wire         read_clk;
  wire         drain_clk;

  reg          arrival_valid;
  reg          fetch_bypass;
  reg  [4:0]   fetch_tag;
  reg  [63:0]  bypass_meta;

  reg  [1:0]   head_valid;
  reg  [4:0]   head_tag [0:1];
  reg  [10:0]  head_first [0:1];
  reg  [10:0]  head_last [0:1];
  reg  [41:0]  head_addr [0:1];

  wire [255:0] data_low;
  wire [255:0] data_high;
  wire [63:0]  be_rdata;
  wire [63:0]  meta_rdata;

  genvar entry;
  genvar stage;

  // oldest entry of the park queue
  wire [LINE_BITS-1:0] line_word = {line_tag, line_addr, line_first, line_last, line_be, line_data};
  wire [511:0] queue_data = queue_word[511:0];
  wire [63:0]  queue_be = queue_word[575:512];
  wire [63:0]  queue_meta = queue_word[639:576];
  wire [10:0]  queue_first = queue_word[597:587];
  wire [10:0]  queue_last = queue_word[586:576];
  wire [4:0]   queue_tag = queue_word[644:640];

  // line address of each grant delay stage
  wire [GRANT_BITS-1:0] select_word = grant_word[GRANT_BITS*slice_id +: GRANT_BITS];

  // drain read for the grant of slice_id + 1 cycles ago
  wire       select_valid = grant_valid[slice_id];
  wire       read_now = select_valid & ~grant_drop[slice_id];

  // park write when the data macros are free
  wire queue_occupied = queue_count != 3'd0;
  wire park_write = queue_occupied & ~read_now;

  // data macro port
  wire       data_enable = read_now | queue_occupied;
  wire       data_write = ~read_now;
  wire [5:0] data_address = read_now ? drain_slot : park_slot;

  vsu_sram_64x256 u_data_low (
    .clk    (clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_address),
    .wdata  (queue_data[255:0]),
    .rdata  (data_low)
  );

  vsu_sram_64x256 u_data_high (
    .clk    (clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_address),
    .wdata  (queue_data[511:256]),
    .rdata  (data_high)
  );

  vsu_rf_64x64 u_byte_enables (
    .clk   (clk),
    .read  (read_now),
    .raddr (drain_slot),
    .rdata (be_rdata),
    .write (park_write),
    .waddr (park_slot),
    .wdata (queue_be)
  );

  // the head register takes a grant from the grant register, one cycle
  // late, so that the live gnt_valid reaches only the hd_ registers
  wire head_pop = grant_valid[0];

  // head prefetch from the metadata file, whose read word waits until the
  // head register has room
  wire head_room = ~arrival_valid | ~head_valid[1] | head_pop;
  wire fetch = head_room & ((fetch_slot != park_slot) | park_write);
  wire bypass = park_write & (fetch_slot == park_slot);

  vsu_rf_64x64 u_metadata (
    .clk   (clk),
    .read  (fetch),
    .raddr (fetch_slot),
    .rdata (meta_rdata),
    .write (park_write),
    .waddr (park_slot),
    .wdata (queue_meta)
  );

  // park queue
  wire [2:0] fill_position = queue_count - {2'd0, park_write};
  wire [2:0] queue_next = fill_position + {2'd0, close};

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      queue_count <= 3'd0;
      hd_full <= 1'b0;
      cr_park <= 1'b0;
    end else begin
      queue_count <= queue_next;
      hd_full <= queue_next == 3'd4;
      cr_park <= park_write;
    end
  end

  generate
    for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_queue
      wire fill = close & (fill_position == entry);
      wire shift = park_write & (queue_count > entry + 1);

      vsu_clock_gate u_gate (
        .clk       (clk),
        .enable    (fill | shift),
        .scan_en   (scan_en),
        .gated_clk (queue_clk[entry])
      );

      reg [LINE_BITS-1:0] entry_word;

      assign queue_word[LINE_BITS*entry +: LINE_BITS] = entry_word;

      if (entry == QUEUE_DEPTH - 1) begin : g_last
        always @(posedge queue_clk[entry]) begin
          entry_word <= line_word;
        end
      end else begin : g_shift
        always @(posedge queue_clk[entry]) begin
          entry_word <= fill ? line_word : queue_word[LINE_BITS*(entry+1) +: LINE_BITS];
        end
      end
    end
  endgenerate

  // slot pointers and tags
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      park_slot <= 6'd0;
      drain_slot <= 6'd0;
      fetch_slot <= 6'd0;
    end else begin
      park_slot <= park_slot + {5'd0, park_write};
      drain_slot <= drain_slot + {5'd0, select_valid};
      fetch_slot <= fetch_slot + {5'd0, fetch};
    end
  end

  always @(posedge clk) begin
    if (park_write) begin
      slot_tag[park_slot] <= queue_tag;
    end
  end

  // fetched word, with the bypass of a slot written on the same edge
  wire arrival_moves = arrival_valid & (head_pop | ~head_valid[1]);

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= fetch | (arrival_valid & ~arrival_moves);
    end
  end

  always @(posedge clk) begin
    if (fetch) begin
      fetch_bypass <= bypass;
      fetch_tag <= bypass ? queue_tag : slot_tag[fetch_slot];
    end
    if (fetch & bypass) begin
      bypass_meta <= queue_meta;
    end
  end

  // A register file holds its read word only in the cycle after the read,
  // so a fetched word that waits is kept in a register of its own.
  reg        arrival_fresh;
  reg [63:0] arrival_kept;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      arrival_fresh <= 1'b0;
    end else begin
      arrival_fresh <= fetch;
    end
  end

  always @(posedge clk) begin
    if (arrival_fresh & ~arrival_moves) begin
      arrival_kept <= meta_rdata;
    end
  end

  wire [63:0] arrival_meta = fetch_bypass ? bypass_meta : arrival_fresh ? meta_rdata : arrival_kept;
  wire [41:0] arrival_addr = arrival_meta[63:22];
  wire [10:0] arrival_first = arrival_meta[21:11];
  wire [10:0] arrival_last = arrival_meta[10:0];

  // two-entry head register, shifted by a registered grant and filled by the
  // fetched word
  wire hold_first_entry = ~head_valid[0];
  wire pop_first_entry = ~head_valid[1];
  wire keep_second_entry = head_valid[1] & ~head_pop;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid <= 2'd0;
    end else if (head_pop) begin
      head_valid[0] <= head_valid[1] | arrival_valid;
      head_valid[1] <= head_valid[1] & arrival_valid;
    end else begin
      head_valid[0] <= head_valid[0] | arrival_valid;
      head_valid[1] <= head_valid[1] | (head_valid[0] & arrival_valid);
    end
  end

  wire [4:0]  hold_tag = hold_first_entry ? fetch_tag : head_tag[0];
  wire [10:0] hold_first = hold_first_entry ? arrival_first : head_first[0];
  wire [10:0] hold_last = hold_first_entry ? arrival_last : head_last[0];
  wire [41:0] hold_addr = hold_first_entry ? arrival_addr : head_addr[0];
  wire [4:0]  pop_tag = pop_first_entry ? fetch_tag : head_tag[1];
  wire [10:0] pop_first = pop_first_entry ? arrival_first : head_first[1];
  wire [10:0] pop_last = pop_first_entry ? arrival_last : head_last[1];
  wire [41:0] pop_addr = pop_first_entry ? arrival_addr : head_addr[1];

  always @(posedge clk) begin
    head_tag[0] <= head_pop ? pop_tag : hold_tag;
    head_first[0] <= head_pop ? pop_first : hold_first;
    head_last[0] <= head_pop ? pop_last : hold_last;
    head_addr[0] <= head_pop ? pop_addr : hold_addr;
  end

  // an empty second entry may load the fetched word, valid or not
  always @(posedge clk) begin
    if (!keep_second_entry) begin
      head_tag[1] <= fetch_tag;
      head_first[1] <= arrival_first;
      head_last[1] <= arrival_last;
      head_addr[1] <= arrival_addr;
    end
  end

  // head status: parked lines, then the park queue, then the open line,
  // each as {valid, ready, tag, first, last}
  wire [28:0] front_entry = {2'b11, head_tag[0], head_first[0], head_last[0]};
  wire [28:0] back_entry = {2'b11, head_tag[1], head_first[1], head_last[1]};
  wire [28:0] arrival_entry = {2'b11, fetch_tag, arrival_first, arrival_last};
  wire [28:0] queue_entry = {2'b10, queue_tag, queue_first, queue_last};
  wire [28:0] open_entry = {open_valid, 1'b0, line_tag, line_first, line_last};

  wire [28:0] waiting_view = queue_occupied ? queue_entry : open_entry;
  wire [28:0] arrival_view = arrival_valid ? arrival_entry : waiting_view;

  // the oldest three lines, the second and third while the oldest is held
  wire [28:0] oldest_view = head_valid[0] ? front_entry : arrival_view;
  wire [28:0] second_view = head_valid[1] ? back_entry : arrival_view;
  wire [28:0] third_view = head_valid[1] ? arrival_view : waiting_view;

  // next hd_ without and with a grant; a pending pop skips the oldest line,
  // and a grant is only taken on a ready line, so the third line is needed
  // only behind a fetched second one
  wire [28:0] kept_view = head_pop ? second_view : oldest_view;
  wire [28:0] granted_view = head_pop ? third_view : second_view;

  // gnt_valid arrives late in the cycle; the keep stops synthesis from
  // folding it into the selects above, so that it drives one multiplexer a bit
  (* keep *) wire [28:0] kept_head = kept_view;
  (* keep *) wire [28:0] granted_head = granted_view;

  wire [28:0] next_view = gnt_valid ? granted_head : kept_head;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      hd_valid <= 1'b0;
      hd_ready <= 1'b0;
    end else begin
      hd_valid <= next_view[28];
      hd_ready <= next_view[27];
    end
  end

  always @(posedge clk) begin
    hd_tag <= next_view[26:22];
    hd_first <= next_view[21:11];
    hd_last <= next_view[10:0];
  end

  // grant register and the slice_id delay
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      grant_valid <= 4'd0;
    end else begin
      grant_valid <= {grant_valid[2:0], gnt_valid};
    end
  end

  always @(posedge clk) begin
    grant_drop <= {grant_drop[2:0], gnt_drop};
    grant_trim <= {grant_trim[2:0], gnt_trim};
  end

  vsu_clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (head_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (grant_clk[0])
  );

  reg [GRANT_BITS-1:0] first_grant;

  assign grant_word[GRANT_BITS-1:0] = first_grant;

  // address of the line on hd_, behind a pending pop
  wire [41:0] shown_addr = ~head_pop ? head_addr[0] : head_valid[1] ? head_addr[1] : arrival_addr;

  always @(posedge grant_clk[0]) begin
    first_grant <= shown_addr;
  end

  generate
    for (stage = 1; stage < 4; stage = stage + 1) begin : g_grant
      reg [GRANT_BITS-1:0] stage_grant;

      assign grant_word[GRANT_BITS*stage +: GRANT_BITS] = stage_grant;

      vsu_clock_gate u_gate (
        .clk       (clk),
        .enable    (grant_valid[stage-1]),
        .scan_en   (scan_en),
        .gated_clk (grant_clk[stage])
      );

      always @(posedge grant_clk[stage]) begin
        stage_grant <= grant_word[GRANT_BITS*(stage-1) +: GRANT_BITS];
      end
    end
  endgenerate

  // read stage and credits
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      line_drained <= 1'b0;
      line_waited <= 1'b0;
      cr_slot <= 1'b0;
    end else begin
      line_drained <= read_now;
      line_waited <= read_now & queue_occupied;
      cr_slot <= select_valid;
    end
  end

  vsu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_now),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk) begin
    read_trim <= grant_trim[slice_id];
    read_addr <= select_word;
  end

  // drain register, with the fault range trimmed
  reg [63:0] trim_mask;
  integer line_byte;

  always @* begin
    for (line_byte = 0; line_byte < 64; line_byte = line_byte + 1) begin
      trim_mask[line_byte] = read_trim && (line_byte >= fault_lo) && (line_byte <= fault_hi);
    end
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= line_drained;
    end
  end

  vsu_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (line_drained),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always @(posedge drain_clk) begin
    dr_addr <= read_addr;
    dr_be <= be_rdata & ~trim_mask;
    dr_data <= {data_high, data_low};
  end

endmodule
