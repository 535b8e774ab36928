// =============================================================================
// reset_check.sv : four-state outputs of rptr after each reset
// =============================================================================

`timescale 1ns/1ps

module rptr_reset_check;

  // ===========================================================================
  // Clocks and schedule
  // ===========================================================================

  // tx_clk runs 160 ppm slow and ring_clk at its own phase, so no two clocks
  // keep a fixed edge relation.
  localparam real RX_HALF   = 6.250;
  localparam real TX_HALF   = 6.251;
  localparam real RING_HALF = 50.0;

  localparam real ASSERT_NS       = 20.0;
  localparam real RING_RELEASE_NS = 803.0;
  localparam real RX_RELEASE_NS   = 1007.3;
  localparam real TX_RELEASE_NS   = 1211.9;

  // Stream cycles at which one domain alone is reset, and for how long
  localparam int RX_RESET_AT    = 700;
  localparam int RX_RESET_FOR   = 30;
  localparam int TX_RESET_AT    = 1300;
  localparam int TX_RESET_FOR   = 30;
  localparam int RING_RESET_AT  = 1900;
  localparam int RING_RESET_FOR = 3;
  localparam int TAIL_CYCLES    = 400;

  localparam int STREAM_WORDS = 4096;
  localparam int RING_GAP     = 12;

  localparam int RX   = 0;
  localparam int TX   = 1;
  localparam int RING = 2;

  localparam int PHASES = 4;
  string phase_name  [PHASES] = '{"power-up", "rx_rst_n alone", "tx_rst_n alone", "ring_rst_n alone"};
  int    phase_resets [PHASES] = '{3'b111, 3'b001, 3'b010, 3'b100};

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        rx_clk   = 1'b0;
  logic        tx_clk   = 1'b0;
  logic        ring_clk = 1'b0;

  // Resets start high, so the first assertion is a falling edge. A netlist
  // run starts them low instead, because a gate model that sees its reset
  // rise from unknown at time 0 can keep an unknown output.
`ifdef POWER_UP_RESET
  localparam logic RESET_START = 1'b0;
`else
  localparam logic RESET_START = 1'b1;
`endif

  logic        rx_rst_n   = RESET_START;
  logic        tx_rst_n   = RESET_START;
  logic        ring_rst_n = RESET_START;

  logic [39:0] rx_lane0_word = '0;
  logic [39:0] rx_lane1_word = '0;
  logic        bcd_valid     = 1'b0;
  logic [7:0]  bcd_data      = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;

  wire  [39:0] tx_lane0_word;
  wire  [39:0] tx_lane1_word;
  wire         bcu_turn;
  wire         bcu_valid;
  wire  [7:0]  bcu_data;
  wire         bcd_turn;
  wire         ring_out_frame;
  wire  [7:0]  ring_out_data;
  wire  [7:0]  scan_out;

  rptr dut (
    .rx_clk         (rx_clk),
    .rx_lane0_word  (rx_lane0_word),
    .rx_lane1_word  (rx_lane1_word),
    .bcu_turn       (bcu_turn),
    .bcu_valid      (bcu_valid),
    .bcu_data       (bcu_data),
    .tx_clk         (tx_clk),
    .tx_lane0_word  (tx_lane0_word),
    .tx_lane1_word  (tx_lane1_word),
    .bcd_turn       (bcd_turn),
    .bcd_valid      (bcd_valid),
    .bcd_data       (bcd_data),
    .ring_clk       (ring_clk),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .rx_rst_n       (rx_rst_n),
    .tx_rst_n       (tx_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(RX_HALF) rx_clk = !rx_clk;

  initial begin
    #3.1;
    forever #(TX_HALF) tx_clk = !tx_clk;
  end

  initial begin
    #7.0;
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // ===========================================================================
  // Output sampling
  // ===========================================================================

  // Each output is judged from its own domain's first reset release on, and
  // then without a break through every later reset of any domain.
  logic rx_armed   = 1'b0;
  logic tx_armed   = 1'b0;
  logic ring_armed = 1'b0;
  int   phase      = 0;
  logic released   = 1'b0;

  int    control_samples [PHASES];
  int    control_unknown [PHASES];
  int    data_samples    [PHASES];
  int    data_unknown    [PHASES];
  logic [31:0] control_digest [PHASES];
  logic [31:0] data_digest    [PHASES];
  int    payload_words   [PHASES];
  int    resets_seen     [PHASES];
  string control_first   [PHASES];
  string data_first      [PHASES];

  initial begin
    for (int p = 0; p < PHASES; p++) begin
      control_samples[p] = 0;
      control_unknown[p] = 0;
      data_samples[p]    = 0;
      data_unknown[p]    = 0;
      payload_words[p]   = 0;
      resets_seen[p]     = 0;
      control_first[p]   = "";
      data_first[p]      = "";
      control_digest[p]  = '0;
      data_digest[p]     = '0;
    end
`ifdef POWER_UP_RESET
    resets_seen[0] = 3'b111;
`endif
  end

  // Every sampled value goes into its phase's digest, so two runs of one
  // netlist from different power-up states can be compared
  function automatic logic [31:0] digest_step(input logic [31:0] digest, input logic [39:0] value);
    return (digest ^ value[31:0] ^ {value[39:32], 24'd0}) * 32'h0100_0193;
  endfunction

  task automatic sample_control(input string name, input logic [39:0] value);
    logic unknown;
    unknown = $isunknown(value);
    control_samples[phase]++;
    control_digest[phase] = digest_step(control_digest[phase], value);
    if (unknown) begin
      control_unknown[phase]++;
      if (control_first[phase] == "") begin
        control_first[phase] = $sformatf("%s at %0.1f ns", name, $realtime);
      end
    end
  endtask

  task automatic sample_data(input string name, input logic [39:0] value, input bit digested = 1'b1);
    logic unknown;
    unknown = $isunknown(value);
    data_samples[phase]++;
    if (digested) begin
      data_digest[phase] = digest_step(data_digest[phase], value);
    end
    if (unknown) begin
      data_unknown[phase]++;
      if (data_first[phase] == "") begin
        data_first[phase] = $sformatf("%s at %0.1f ns", name, $realtime);
      end
    end
  endtask

  // Sampled mid-cycle, away from every edge of the own clock
  always @(negedge rx_clk) begin
    if (rx_armed) begin
      sample_control("bcu_turn", 40'(bcu_turn));
      sample_control("bcu_valid", 40'(bcu_valid));
      sample_data("bcu_data", 40'(bcu_data));
      // In a stitched netlist scan_out is the last flop of each chain, which
      // can be a register without reset, so it stays out of the digest
      sample_data("scan_out", 40'(scan_out), 1'b0);
    end
  end

  always @(negedge tx_clk) begin
    if (tx_armed) begin
      sample_control("bcd_turn", 40'(bcd_turn));
      sample_control("tx_lane0_word[39:32]", 40'(tx_lane0_word[39:32]));
      sample_control("tx_lane1_word[39:32]", 40'(tx_lane1_word[39:32]));
      sample_data("tx_lane0_word[31:0]", 40'(tx_lane0_word[31:0]));
      sample_data("tx_lane1_word[31:0]", 40'(tx_lane1_word[31:0]));
      if (released && tx_lane0_word[39:38] === 2'b01) begin
        payload_words[phase]++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      sample_control("ring_out_frame", 40'(ring_out_frame));
      sample_data("ring_out_data", 40'(ring_out_data));
    end
  end

  // Which resets each phase really applied
  always @(negedge rx_rst_n)   resets_seen[phase] |= 1 << RX;
  always @(negedge tx_rst_n)   resets_seen[phase] |= 1 << TX;
  always @(negedge ring_rst_n) resets_seen[phase] |= 1 << RING;

  // ===========================================================================
  // Power-up reset
  // ===========================================================================

  initial begin
    #(ASSERT_NS);
    rx_rst_n   = 1'b0;
    tx_rst_n   = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    #(RING_RELEASE_NS);
    ring_rst_n = 1'b1;
    ring_armed = 1'b1;
  end

  initial begin
    #(RX_RELEASE_NS);
    rx_rst_n = 1'b1;
    rx_armed = 1'b1;
  end

  initial begin
    #(TX_RELEASE_NS);
    tx_rst_n = 1'b1;
    tx_armed = 1'b1;
  end

  // ===========================================================================
  // Line traffic and single-domain resets
  // ===========================================================================

  logic [79:0] stream [STREAM_WORDS];
  int          stream_length;
  string       stream_path;

  // Comment lines of the case file are skipped, every other line is a word
  initial begin
    int    file;
    string line;
    if (!$value$plusargs("stream=%s", stream_path)) begin
      $display("FAIL  stream            no +stream= file given");
      $finish;
    end
    file = $fopen(stream_path, "r");
    if (file == 0) begin
      $display("FAIL  stream            cannot open %s", stream_path);
      $finish;
    end
    stream_length = 0;
    while (!$feof(file) && stream_length < STREAM_WORDS) begin
      if ($fgets(line, file) > 0 && line.substr(0, 1) != "//" && line.len() > 1) begin
        if ($sscanf(line, "%h", stream[stream_length]) == 1) begin
          stream_length++;
        end
      end
    end
    $fclose(file);
    if (stream_length <= RING_RESET_AT) begin
      $display("FAIL  stream            %0d words in %s, more than %0d needed",
               stream_length, stream_path, RING_RESET_AT);
      $finish;
    end
  end

  // Released a few ns after an edge of the own clock
  task automatic pulse_reset(input int domain, input int cycles);
    if (domain == RX) begin
      rx_rst_n = 1'b0;
      repeat (cycles) @(posedge rx_clk);
      #1.3 rx_rst_n = 1'b1;
    end else if (domain == TX) begin
      tx_rst_n = 1'b0;
      repeat (cycles) @(posedge tx_clk);
      #2.2 tx_rst_n = 1'b1;
    end else begin
      ring_rst_n = 1'b0;
      repeat (cycles) @(posedge ring_clk);
      #17.0 ring_rst_n = 1'b1;
    end
    released = 1'b1;
  endtask

  initial begin
    wait (rx_armed && tx_armed && ring_armed);
    released = 1'b1;
    repeat (10) @(posedge rx_clk);

    for (int cycle = 0; cycle < stream_length + TAIL_CYCLES; cycle++) begin
      @(posedge rx_clk);
      rx_lane0_word <= (cycle < stream_length) ? stream[cycle][39:0] : 40'd0;
      rx_lane1_word <= (cycle < stream_length) ? stream[cycle][79:40] : 40'd0;

      // Each reset is asserted a few ns off the edge
      if (cycle == RX_RESET_AT) begin
        #2.9;
        phase    = 1;
        released = 1'b0;
        fork pulse_reset(RX, RX_RESET_FOR); join_none
      end
      if (cycle == TX_RESET_AT) begin
        #4.7;
        phase    = 2;
        released = 1'b0;
        fork pulse_reset(TX, TX_RESET_FOR); join_none
      end
      if (cycle == RING_RESET_AT) begin
        #5.3;
        phase    = 3;
        released = 1'b0;
        fork pulse_reset(RING, RING_RESET_FOR); join_none
      end
    end

    report();
    $finish;
  end

  // Back-channel bytes offered in every cycle
  always @(posedge tx_clk) begin
    if (tx_armed) begin
      bcd_valid <= 1'b1;
      bcd_data  <= bcd_data + 8'd1;
    end
  end

  // Ring reads of STATUS and DECODE_LATENCY addressed to this node
  initial begin
    logic [7:0] frame_bytes [7];
    logic [6:0] address;
    wait (ring_armed);
    address = 7'h02;
    forever begin
      repeat (RING_GAP) @(posedge ring_clk);
      frame_bytes = '{8'd0, {1'b0, address}, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0};
      for (int k = 0; k < 7; k++) begin
        @(posedge ring_clk);
        ring_in_frame <= 1'b1;
        ring_in_data  <= frame_bytes[k];
      end
      @(posedge ring_clk);
      ring_in_frame <= 1'b0;
      ring_in_data  <= 8'd0;
      address = (address == 7'h02) ? 7'h03 : 7'h02;
    end
  end

  // ===========================================================================
  // Report
  // ===========================================================================

  // A phase passes only if its own resets were applied, traffic came back
  // after them, and no control output was unknown at any sample.
  function automatic string domain_names(input int mask);
    string names;
    names = "";
    if (mask & (1 << RX))   names = {names, " rx"};
    if (mask & (1 << TX))   names = {names, " tx"};
    if (mask & (1 << RING)) names = {names, " ring"};
    if (names == "") names = " none";
    return names;
  endfunction

  task automatic report();
    int failed;
    failed = 0;
    for (int p = 0; p < PHASES; p++) begin
      if (resets_seen[p] != phase_resets[p] || control_samples[p] == 0 ||
          control_unknown[p] != 0 || payload_words[p] == 0) begin
        failed++;
        $write("FAIL");
      end else begin
        $write("PASS");
      end
      $write("  %-17s control %5d unknown of %5d samples, %4d payload words after release, reset:%s",
             phase_name[p], control_unknown[p], control_samples[p], payload_words[p],
             domain_names(resets_seen[p]));
      if (control_unknown[p] != 0) begin
        $write(", first %s", control_first[p]);
      end
      $write("\n");
    end
    for (int p = 0; p < PHASES; p++) begin
      $write("NOTE  %-17s data    %5d unknown of %5d samples", phase_name[p], data_unknown[p], data_samples[p]);
      if (data_unknown[p] != 0) begin
        $write(", first %s", data_first[p]);
      end
      $write("\n");
    end
    for (int p = 0; p < PHASES; p++) begin
      $display("DIGEST %-17s control %h data %h", phase_name[p], control_digest[p], data_digest[p]);
    end
    $display("%0d passed, %0d failed", PHASES - failed, failed);
  endtask

endmodule
