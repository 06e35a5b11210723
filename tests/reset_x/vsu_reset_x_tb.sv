`timescale 1ns/1ps

module vsu_reset_x_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.625 clk = ~clk;
  always #5.0357 ring_clk = ~ring_clk;

  wire         seq_ready;
  wire         rf_st_ready;
  wire         rf_ix_ready;
  wire         ptw_req_valid;
  wire [35:0]  ptw_req_vpn;
  wire         flt_valid;
  wire [4:0]   flt_tag;
  wire [1:0]   flt_status;
  wire [10:0]  flt_index;
  wire         l2_valid;
  wire [41:0]  l2_addr;
  wire [511:0] l2_data;
  wire [63:0]  l2_be;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire         ring_out_write;
  wire [7:0]   ring_out_addr;
  wire [31:0]  ring_out_data;
  wire         ring_out_error;
  wire [42:0]  scan_out;

  // every valid is idle and every payload unknown, so that an unknown that
  // reaches a control output through the data path shows
  vsu dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ({43{1'bx}}),
    .scan_out         (scan_out),
    .seq_valid        (1'b0),
    .seq_ready        (seq_ready),
    .seq_kind         (2'bxx),
    .seq_eew          (2'bxx),
    .seq_vl           ({12{1'bx}}),
    .seq_base         ({48{1'bx}}),
    .seq_stride       ({48{1'bx}}),
    .seq_restart      (1'bx),
    .rf_st_valid      (1'b0),
    .rf_st_ready      (rf_st_ready),
    .rf_st_data       ({512{1'bx}}),
    .rf_st_mask       ({64{1'bx}}),
    .rf_ix_valid      (1'b0),
    .rf_ix_ready      (rf_ix_ready),
    .rf_ix_data       ({512{1'bx}}),
    .ptw_req_valid    (ptw_req_valid),
    .ptw_req_vpn      (ptw_req_vpn),
    .ptw_rsp_valid    (1'b0),
    .ptw_rsp_present  (1'bx),
    .ptw_rsp_huge     (1'bx),
    .ptw_rsp_writable (1'bx),
    .ptw_rsp_ppn      ({36{1'bx}}),
    .flt_valid        (flt_valid),
    .flt_tag          (flt_tag),
    .flt_status       (flt_status),
    .flt_index        (flt_index),
    .l2_valid         (l2_valid),
    .l2_addr          (l2_addr),
    .l2_data          (l2_data),
    .l2_be            (l2_be),
    .l2_credit        (1'b0),
    .ring_in_valid    (1'b0),
    .ring_in_ready    (ring_in_ready),
    .ring_in_write    (1'bx),
    .ring_in_addr     (8'hxx),
    .ring_in_data     ({32{1'bx}}),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .ring_out_error   (ring_out_error)
  );

  wire [7:0] control = {seq_ready, rf_st_ready, rf_ix_ready, ptw_req_valid,
                        flt_valid, l2_valid, ring_in_ready, ring_out_valid};

  integer cycle;
  integer unknown;

  initial begin
    unknown = 0;

    // both resets at their minimum lengths, 64 clk and 6 ring_clk cycles
    repeat (64) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_rst_n = 1'b1;

    // three edges of each synchronizer, then every control output is known
    repeat (4) @(posedge ring_clk);
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("RESET-X unknown control output %b at cycle %0d", control, cycle);
        end
      end
    end

    if (unknown != 0) begin
      $error("RESET-X FAIL: %0d cycles with an unknown control output", unknown);
    end else begin
      $display("RESET-X PASS: every control output is known after reset");
    end
    $finish;
  end

endmodule
