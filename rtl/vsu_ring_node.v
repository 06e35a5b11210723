`include "vsu_config.vh"

module vsu_ring_node #(
  parameter HOLD_LIMIT = 0
) (
  input  wire        clk,
  input  wire        rst_sync_n,
  input  wire        ring_clk,
  input  wire        ring_rst_sync_n,
  input  wire [2:0]  node_id,
  input  wire [3:0]  count_event,
  input  wire        ring_in_valid,
  input  wire        ring_in_write,
  input  wire [7:0]  ring_in_addr,
  input  wire [31:0] ring_in_data,
  input  wire        ring_in_done,
  input  wire        ring_in_error,
  output reg         ring_out_valid,
  output reg         ring_out_write,
  output reg  [7:0]  ring_out_addr,
  output reg  [31:0] ring_out_data,
  output reg         ring_out_done,
  output reg         ring_out_error,
  output wire        hold_limit
);

  localparam [3:0] LANES = `VSU_LANES;

  wire        clk_running;
  wire        acknowledge_seen;
  wire        request_seen;
  reg         busy;
  reg         request;
  reg         acknowledge;
  reg  [31:0] read_data;
  reg  [3:0]  event_taken;
  reg         counters_run;
  reg  [31:0] count [0:3];
  reg  [31:0] register_value;

  // ring side crossings
  vsu_sync u_clk_reset_sync (
    .clk (ring_clk),
    .d   (rst_sync_n),
    .q   (clk_running)
  );

  vsu_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // packet decode
  wire [4:0]  register_index = ring_in_addr[4:0];
  wire        addressed = ring_in_valid & ~ring_in_done & (ring_in_addr[7:5] == node_id);
  wire        id_access = addressed & (register_index == 5'd0);
  wire        clk_access = addressed & (register_index >= 5'd1) & (register_index <= 5'd5);
  wire        bad_access = addressed & (register_index >= 5'd6);
  wire        refused = bad_access | (clk_access & ~clk_running);
  wire        hold = clk_access & clk_running;
  wire [31:0] id_value = {16'h5653, 5'd0, node_id, 4'd0, LANES};

  // held access completion
  wire        abort = busy & ~clk_running;
  wire        finish = busy & clk_running & request & acknowledge_seen;

  // ring control
  always @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_out_valid <= 1'b0;
      busy <= 1'b0;
      request <= 1'b0;
    end else if (busy) begin
      ring_out_valid <= abort | finish;
      busy <= ~(abort | finish);
      request <= clk_running & ~acknowledge_seen;
    end else begin
      ring_out_valid <= ring_in_valid & ~hold;
      busy <= hold;
      request <= 1'b0;
    end
  end

  // ring packet register
  always @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_out_write <= 1'b0;
      ring_out_done <= 1'b0;
      ring_out_error <= 1'b0;
    end else if (busy) begin
      if (abort) begin
        ring_out_done <= 1'b1;
        ring_out_error <= 1'b1;
        ring_out_data <= ring_out_write ? ring_out_data : 32'd0;
      end else if (finish) begin
        ring_out_done <= 1'b1;
        ring_out_data <= ring_out_write ? ring_out_data : read_data;
      end
    end else if (ring_in_valid) begin
      ring_out_write <= ring_in_write;
      ring_out_addr <= ring_in_addr;
      ring_out_done <= ring_in_done | (addressed & ~hold);
      ring_out_error <= ring_in_error | refused;
      if (id_access & ~ring_in_write)
        ring_out_data <= id_value;
      else if (refused & ~ring_in_write)
        ring_out_data <= 32'd0;
      else
        ring_out_data <= ring_in_data;
    end
  end

  // clk side crossing
  vsu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // The packet register holds address, write flag and data while the
  // request is high, so the clk side reads it directly. The reset clears the
  // acknowledge while the request may still be high, so no access is taken
  // in reset and read data keeps what was loaded as the acknowledge rose.
  wire access = rst_sync_n & request_seen & ~acknowledge;
  wire control_write = access & ring_out_write & (ring_out_addr[4:0] == 5'd1);
  wire clear = control_write & ring_out_data[1];

  always @(posedge clk) begin
    if (!rst_sync_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_seen;
  end

  // control register
  always @(posedge clk) begin
    if (!rst_sync_n)
      counters_run <= 1'b1;
    else if (control_write)
      counters_run <= ring_out_data[0];
  end

  // hold limit, bit 2 of the control register where the parameter gives it
  generate
    if (HOLD_LIMIT) begin : g_hold_limit
      reg limit_set;

      always @(posedge clk) begin
        if (!rst_sync_n)
          limit_set <= 1'b0;
        else if (control_write)
          limit_set <= ring_out_data[2];
      end

      assign hold_limit = limit_set;
    end else begin : g_no_hold_limit
      assign hold_limit = 1'b0;
    end
  endgenerate

  // event counters
  always @(posedge clk) begin
    if (!rst_sync_n)
      event_taken <= 4'd0;
    else
      event_taken <= count_event;
  end

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_count
      always @(posedge clk) begin
        if (!rst_sync_n)
          count[k] <= 32'd0;
        else if (clear)
          count[k] <= 32'd0;
        else if (counters_run & event_taken[k] & ~control_write)
          count[k] <= count[k] + 32'd1;
      end
    end
  endgenerate

  // register read, held until the next access
  always @(*) begin
    case (ring_out_addr[2:0])
      3'd1: register_value = {29'd0, hold_limit, 1'b0, counters_run};
      3'd2: register_value = count[0];
      3'd3: register_value = count[1];
      3'd4: register_value = count[2];
      3'd5: register_value = count[3];
      default: register_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (access & ~ring_out_write)
      read_data <= register_value;
  end

endmodule
