// =============================================================================
// scan_flush.sv : scan shift testbench of the rptr netlist
// =============================================================================

`timescale 1ns / 1ps

module rptr_scan_flush;

  localparam int  CHAINS     = 8;
  localparam int  MARGIN     = 16;
  localparam int  MAX_CYCLES = 8192;
  localparam real PERIOD     = 50.0;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire  [CHAINS-1:0] chain_end;

  wire        bcu_turn;
  wire        bcu_valid;
  wire [7:0]  bcu_data;
  wire [39:0] tx_lane0_word;
  wire [39:0] tx_lane1_word;
  wire        bcd_turn;
  wire        ring_out_frame;
  wire [7:0]  ring_out_data;

  // The three clocks run together at 20 MHz, with the resets released and
  // scan_en and test_mode high.
  rptr dut (
    .rx_clk         (clk),
    .rx_lane0_word  (40'd0),
    .rx_lane1_word  (40'd0),
    .bcu_turn       (bcu_turn),
    .bcu_valid      (bcu_valid),
    .bcu_data       (bcu_data),
    .tx_clk         (clk),
    .tx_lane0_word  (tx_lane0_word),
    .tx_lane1_word  (tx_lane1_word),
    .bcd_turn       (bcd_turn),
    .bcd_valid      (1'b0),
    .bcd_data       (8'd0),
    .ring_clk       (clk),
    .ring_in_frame  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .rx_rst_n       (1'b1),
    .tx_rst_n       (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chains of this netlist
  // ---------------------------------------------------------------------------

  int    expected_length [CHAINS];
  string chain_clock     [CHAINS];

  // Expected lengths, clocks and the last flop of every chain
  `include "chains.svh"

  // ---------------------------------------------------------------------------
  // Observation
  // ---------------------------------------------------------------------------

  logic        driven       [CHAINS][MAX_CYCLES];
  int          port_length  [CHAINS];
  int          port_errors  [CHAINS];
  int          end_length   [CHAINS];
  int          end_errors   [CHAINS];
  int          compared     [CHAINS];
  logic [31:0] random_state [CHAINS];

  int   longest;
  int   load_cycles;
  int   cycles;
  int   passed;
  int   failed;
  logic bit_in;
  logic chain_passed;

  function automatic logic random_bit(int chain);
    logic [31:0] state;
    state = random_state[chain];
    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    random_state[chain] = state;
    return state[0];
  endfunction

  // The marker (the bit driven before edge 1) reaches the chain's output
  // after edge L, and from then on the output after edge k must be the bit
  // driven before edge k - L + 1.
  task automatic observe(input int chain, input int cycle, input logic value, inout int length,
                         inout int errors);
    int delayed;
    if (length == 0 && cycle <= load_cycles && value === 1'b1) length = cycle;
    delayed = cycle - expected_length[chain] + 1;
    if (delayed >= 1 && value !== driven[chain][delayed]) errors++;
  endtask

  function automatic string length_text(int length);
    if (length == 0) return "none";
    return $sformatf("%0d", length);
  endfunction

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  initial begin
    load_chains();
    clk     = 1'b0;
    scan_in = '0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] > longest) longest = expected_length[chain];
      port_length[chain]  = 0;
      port_errors[chain]  = 0;
      end_length[chain]   = 0;
      end_errors[chain]   = 0;
      compared[chain]     = 0;
      random_state[chain] = 32'h1f2e3d4c + 7919 * chain;
    end

    // Marker and zeros, then (length + 16) random bits into every chain, then
    // zeros until the last random bit has left the longest chain
    load_cycles = longest + MARGIN;
    cycles      = load_cycles + longest + MARGIN + longest;
    if (cycles >= MAX_CYCLES) begin
      $display("FAIL  chains %0d cycles, more than the testbench holds", cycles);
      $finish;
    end

    #(PERIOD / 2);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == 1) bit_in = 1'b1;
        else if (cycle > load_cycles && cycle - load_cycles <= expected_length[chain] + MARGIN)
          bit_in = random_bit(chain);
        else bit_in = 1'b0;
        driven[chain][cycle] = bit_in;
        scan_in[chain]       = bit_in;
      end

      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        observe(chain, cycle, scan_out[chain], port_length[chain], port_errors[chain]);
        observe(chain, cycle, chain_end[chain], end_length[chain], end_errors[chain]);
        if (cycle >= expected_length[chain]) compared[chain]++;
      end
    end

    // Report
    passed = 0;
    failed = 0;
    $display("      chain  port         clock     expected  port length  port errors  end length  end errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_passed = port_length[chain] == expected_length[chain] && port_errors[chain] == 0 &&
                     end_length[chain] == expected_length[chain] && end_errors[chain] == 0;
      if (chain_passed) passed++;
      else failed++;
      $display("%s  %0d      scan_out[%0d]  %s %8d  %s %s %s %0d/%0d",
               chain_passed ? "PASS" : "FAIL", chain, chain, padded(chain_clock[chain], 9),
               expected_length[chain], padded(length_text(port_length[chain]), 12),
               padded($sformatf("%0d/%0d", port_errors[chain], compared[chain]), 12),
               padded(length_text(end_length[chain]), 11), end_errors[chain], compared[chain]);
    end
    $display("%0d cycles at %0.0f ns", cycles, PERIOD);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
