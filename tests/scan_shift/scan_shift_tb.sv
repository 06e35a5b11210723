`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode, resets released; every functional input is left open
  `SCAN_TOP dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // x^16 + x^14 + x^13 + x^11 + 1, maximal: two windows of 17 bits or more that differ by a
  // shift, an inversion or both never match
  function automatic logic [15:0] step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  logic [15:0] source [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  int wrong [CHAINS];
  int checked [CHAINS];
  int first_wrong [CHAINS];
  int failures = 0;

  task automatic pulse(input int domain);
    #(PERIOD / 2);
    if (domain == 0) clk = 1'b1;
    else ring_clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  // the chains of one clock shift together while the other clock rests
  task automatic shift(input int domain);
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (DOMAIN[chain] == domain && LENGTH[chain] + WINDOW > cycles) cycles = LENGTH[chain] + WINDOW;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (DOMAIN[chain] == domain) begin
          sent[chain][cycle] = source[chain][0];
          scan_in[chain] = source[chain][0];
          source[chain] = step(source[chain]);
        end
      end
      pulse(domain);
      // after edge cycle + 1 the chain's last flop holds the bit sent LENGTH edges before
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (DOMAIN[chain] == domain && cycle + 1 >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle + 1 - LENGTH[chain]] ^ INVERTED[chain])) begin
            if (wrong[chain] == 0) first_wrong[chain] = cycle + 1;
            wrong[chain]++;
          end
        end
      end
    end
  endtask

  initial begin
    // each chain starts 2048 steps further on, so no chain's bits pass for another's
    for (int chain = 0; chain < CHAINS; chain++) begin
      source[chain] = 16'hace1;
      for (int skip = 0; skip < 2048 * chain; skip++) source[chain] = step(source[chain]);
      wrong[chain] = 0;
      checked[chain] = 0;
    end
    #(PERIOD);
    shift(0);
    shift(1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      polarity = INVERTED[chain] ? "inverting" : "not inverting";
      if (wrong[chain] == 0 && checked[chain] >= WINDOW) begin
        $display("SCAN-SHIFT chain %0d, %0d flops, %s: pass, %0d bits out after %0d edges each",
                 chain, LENGTH[chain], polarity, checked[chain], LENGTH[chain]);
      end else begin
        $display("SCAN-SHIFT chain %0d, %0d flops, %s: FAIL, %0d of %0d bits wrong, the first after edge %0d",
                 chain, LENGTH[chain], polarity, wrong[chain], checked[chain], first_wrong[chain]);
        failures++;
      end
    end
    if (failures != 0) $error("SCAN-SHIFT %0d of %0d chains fail", failures, CHAINS);
    $finish;
  end

endmodule
