// =============================================================================
// rptr_tb.sv : self-checking top-level testbench of rptr
// =============================================================================

`timescale 1ns/1ps

module rptr_tb;

  // ===========================================================================
  // Line format, code and registers
  // ===========================================================================

  localparam logic [7:0]  FRAME_START_HEADER = 8'b10_001101;
  localparam logic [7:0]  WINDOW_HEADER      = 8'b10_010110;
  localparam logic [7:0]  IDLE_HEADER        = 8'b10_100011;
  localparam logic [39:0] FRAME_START_WORD   = {FRAME_START_HEADER, 32'h3C3C_3C3C};
  localparam logic [39:0] IDLE_WORD          = {IDLE_HEADER, 32'h5A5A_5A5A};

  localparam int FRAME_WORDS  = 256;
  localparam int PERIOD_WORDS = 280;
  localparam int WINDOW_POS   = 256;
  localparam int START_POS    = 279;
  localparam int GROUPS       = 4;
  localparam int GROUP_WORDS  = 64;
  localparam int FIELD_ORDER  = 1023;

  // g(x) = x^30 + GENERATOR_LOW
  localparam logic [29:0] GENERATOR_LOW = 30'h10A9_1113;

  localparam logic [6:0]  REG_ID             = 7'h00;
  localparam logic [6:0]  REG_CONFIG         = 7'h01;
  localparam logic [6:0]  REG_STATUS         = 7'h02;
  localparam logic [6:0]  REG_DECODE_LATENCY = 7'h03;
  localparam logic [6:0]  REG_CORRECTED0     = 7'h04;
  localparam logic [6:0]  REG_UNCORRECTABLE0 = 7'h06;
  localparam logic [6:0]  REG_LOCK_LOSS      = 7'h08;
  localparam logic [6:0]  REG_SKEW_FAULT     = 7'h09;

  localparam logic [31:0] ID_VALUE       = 32'h5250_5452;
  localparam logic [31:0] CONFIG_RESET   = 32'h0000_0101;
  localparam logic [31:0] CONFIG_MASK    = 32'h0000_0301;
  localparam logic [31:0] STATUS_RUNNING = 32'h0000_000F;
  localparam int          DECODE_LATENCY = 86;

  // ===========================================================================
  // Bench limits and tolerances
  // ===========================================================================

  localparam int  MAX_FRAMES     = 240;
  localparam int  STREAM_LEAD    = 40;
  localparam int  STARTUP_FRAMES = 4;
  localparam int  ENTRY_CYCLES   = 200;
  localparam real LOAD_NS        = 2000.0;
  localparam int  FOLLOW_RING    = 3;
  localparam int  ABANDON_CYCLES = 12;
  localparam int  VISIBLE_CYCLES = 8;
  localparam real LATENCY_SLACK  = 2.0;
  localparam int  MAX_ERRORS     = 30;

  // CONFIG load after its STATUS byte, in ring_clk and then domain cycles
  localparam int  REQUEST_RING   = 2;
  localparam int  LOAD_EARLIEST  = 3;
  localparam int  LOAD_LATEST    = 4;

  // CORRECT_EN reload after the first rx_clk edge out of a reset that held
  // rx_rst_n low for RELOAD_RESET_RING ring_clk cycles or more
  localparam int  RELOAD_RESET_RING = 3;
  localparam int  RELOAD_RING       = 2;
  localparam int  RELOAD_EARLIEST   = 6;
  localparam int  RELOAD_LATEST     = 7;

  // STATUS and counters follow rx and tx within these ring_clk cycles, one
  // more after a reset of that domain
  localparam int  STATUS_FOLLOW  = 6;

  // Where a setting is taken, against port edges A and T
  localparam int  DECODER_ENTRY  = 10;
  localparam int  WINDOW_CHOICE  = 6;

  // Loop bounds held in variables keep Verilator from unrolling the frame
  // builder, which otherwise takes many minutes to compile
  int group_count    = GROUPS;
  int group_size     = GROUP_WORDS;
  int codeword_count = 4;
  int word_bits      = 32;
  int setting_count  = 2;

  localparam int ERRORS_NONE   = 0;
  localparam int ERRORS_RANDOM = 1;
  localparam int ERRORS_LIGHT  = 2;

  localparam int PLAN_UNCORRECTABLE = 1 << 0;
  localparam int PLAN_PARITY        = 1 << 1;
  localparam int PLAN_HEADER        = 1 << 2;
  localparam int PLAN_BURST         = 1 << 3;
  localparam int PLAN_WINDOW_A      = 1 << 4;
  localparam int PLAN_WINDOW_B      = 1 << 5;
  localparam int PLAN_SYNC15        = 1 << 6;
  localparam int PLAN_SYNC16        = 1 << 7;
  localparam int PLAN_START_1BIT    = 1 << 8;
  localparam int PLAN_START_2BIT    = 1 << 9;
  localparam int PLAN_MARKED        = 1 << 10;
  localparam int PLAN_SYNC16_EARLY  = 1 << 11;
  localparam int PLAN_SYNC16_GROUP  = 1 << 12;
  localparam int PLAN_WINDOW_BURST  = 1 << 13;
  localparam int PLAN_LAST_FLAG     = 1 << 14;
  localparam int PLAN_SYNC16_LAST   = 1 << 15;
  localparam int PLAN_SYNC16_THEN_0 = 1 << 16;
  localparam int PLAN_SYNC0_HUNTED  = 1 << 17;
  localparam int PLAN_EARLY_MARKER  = 1 << 18;
  localparam int PLAN_FALSE_START   = 1 << 19;
  localparam int PLAN_LINE_ONLY     = PLAN_HEADER | PLAN_BURST | PLAN_WINDOW_A | PLAN_WINDOW_B | PLAN_WINDOW_BURST;

  localparam int FRAME_NEW       = 0;
  localparam int FRAME_CUT       = 1;
  localparam int FRAME_DROPPED   = 2;
  localparam int FRAME_DELIVERED = 3;

  localparam int TX_IDLE    = 0;
  localparam int TX_PAYLOAD = 1;
  localparam int TX_WINDOW  = 2;
  localparam int TX_LOST    = 3;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        rx_clk        = 1'b0;
  logic        tx_clk        = 1'b0;
  logic        ring_clk      = 1'b0;
  logic        rx_rst_n      = 1'b1;
  logic        tx_rst_n      = 1'b1;
  logic        ring_rst_n    = 1'b1;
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

  // ===========================================================================
  // Run settings
  // ===========================================================================

  string       test_name            = "workload";
  int          seed                 = 1;
  real         period_ns            = 12.5;
  real         ppm                  = 0.0;
  real         drift_ppm            = 50000.0;
  realtime     rx_period            = 12.5;
  realtime     tx_period            = 12.5;
  realtime     ring_period          = 100.0;
  int          lane_delay [2]       = '{0, 0};
  int          lane_offset [2]      = '{13, 27};
  bit          valid_window         = 1'b0;
  bit          busy_lane1_window    = 1'b0;
  bit          random_flags         = 1'b0;
  bit          balanced_payload     = 1'b0;
  bit          high_bit_payload     = 1'b0;
  int          watchdog_frames      = 90;
  realtime     no_frames_after      = 1.0e12;
  realtime     lane_blank_until [2] = '{0.0, 0.0};
  bit          run_started          = 1'b0;
  int          error_count          = 0;
  logic [31:0] random_state         = 32'h1;

  // Edges of a domain's clock after its reset input rises that still find it in
  // reset, 2 through the synchronizer and none in capture
  bit          capture              = 1'b0;
  int          reset_edges          = 2;

  // Set while the upstream PHY keeps sending line words through an rx reset,
  // instead of the zero words that it sends otherwise
  bit          line_in_reset        = 1'b0;

  // Set while rx_clk is held low in an rx reset
  bit          rx_clock_held        = 1'b0;
  bit          rx_clock_phase       = 1'b0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR %0.1f ns [%s] %s", $realtime, test_name, text);
    if (error_count >= MAX_ERRORS) begin
      $display("%0d errors, run stopped", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // ===========================================================================
  // Field, scrambler and code
  // ===========================================================================

  int          gf_exp [2 * FIELD_ORDER];
  int          gf_log [1024];
  logic [31:0] keystream [FRAME_WORDS];

  function automatic void build_tables();
    int value;
    bit stream [FRAME_WORDS * 32];
    value = 1;
    for (int n = 0; n < 1024; n++) gf_log[n] = 0;
    for (int n = 0; n < FIELD_ORDER; n++) begin
      gf_exp[n] = value;
      gf_exp[n + FIELD_ORDER] = value;
      gf_log[value] = n;
      value = value << 1;
      if (value & 1024) value ^= 'h409;
    end
    for (int n = 0; n < FRAME_WORDS * 32; n++) stream[n] = (n < 23) ? 1'b1 : stream[n - 18] ^ stream[n - 23];
    for (int m = 0; m < FRAME_WORDS; m++)
      for (int b = 0; b < 32; b++) keystream[m][b] = stream[32 * m + 31 - b];
  endfunction

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0) return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic logic [29:0] parity_of(logic [511:0] codeword);
    logic [29:0] remainder;
    logic        feedback;
    remainder = '0;
    for (int i = 511; i >= 30; i--) begin
      feedback  = codeword[i] ^ remainder[29];
      remainder = {remainder[28:0], 1'b0};
      if (feedback) remainder ^= GENERATOR_LOW;
    end
    return remainder;
  endfunction

  // Interleave map at depth 4: word w, bit b holds degree 504 - 8 w + b / 4 of codeword b mod 4
  logic [511:0] work_codeword [4];

  function automatic logic [31:0] group_word(int w);
    logic [31:0] word;
    for (int b = 0; b < word_bits; b++) word[b] = work_codeword[b % 4][504 - 8 * w + b / 4];
    return word;
  endfunction

  function automatic void place_word(int w, logic [31:0] word);
    for (int b = 0; b < word_bits; b++) work_codeword[b % 4][504 - 8 * w + b / 4] = word[b];
  endfunction

  function automatic logic [39:0] window_word(logic flag_254, logic flag_255);
    return {WINDOW_HEADER, flag_255, flag_254, 29'd0, flag_255};
  endfunction

  // ---------------------------------------------------------------------------
  // Balanced payload
  // ---------------------------------------------------------------------------

  // Every scrambled payload word of a balanced group holds 16 ones, so every flag
  // is 0. Parity is linear in the message, so a swap of two message bits of one
  // word keeps that word balanced and changes the parity by two unit remainders.
  // Random swaps go on until the four parity words are balanced as well.
  localparam int MESSAGE_WORDS = 60;

  logic [29:0] unit_parity [512];
  logic [31:0] balanced_word [GROUP_WORDS];
  int          message_words = MESSAGE_WORDS;

  function automatic void build_unit_parity();
    logic [511:0] codeword;
    for (int degree = 0; degree < 512; degree++) begin
      codeword = '0;
      if (degree >= 30) codeword[degree] = 1'b1;
      unit_parity[degree] = parity_of(codeword);
    end
  endfunction

  function automatic logic [31:0] random_balanced();
    logic [31:0] word;
    int          b;
    word = random32();
    while ($countones(word) != 16) begin
      b = random_below(32);
      if (($countones(word) > 16) == word[b]) word[b] = ~word[b];
    end
    return word;
  endfunction

  function automatic logic [31:0] random_balanced_high();
    logic [31:0] word;
    int          b;
    word = random_balanced();
    if (!word[31]) begin
      do b = random_below(31); while (!word[b]);
      word[b]  = 1'b0;
      word[31] = 1'b1;
    end
    return word;
  endfunction

  function automatic void balance_group(int g);
    logic [29:0] parity [4];
    logic [29:0] trial [4];
    logic [31:0] clean;
    logic [7:0]  high_bits;
    int          degree;
    int          w;
    int          one;
    int          zero;
    bit          done;

    for (int j = 0; j < codeword_count; j++) parity[j] = '0;
    for (int k = 0; k < message_words; k++) begin
      balanced_word[k] = random_balanced();
      clean = balanced_word[k] ^ keystream[g * GROUP_WORDS + k];
      for (int b = 0; b < word_bits; b++)
        if (clean[b]) parity[b % 4] ^= unit_parity[504 - 8 * k + b / 4];
    end

    done = 1'b0;
    while (!done) begin
      // degrees 30 and 31 of word 60 are message bits, the rest of the tail is parity
      high_bits = 8'(random32());
      for (int j = 0; j < codeword_count; j++) trial[j] = parity[j];
      for (int b = 24; b < word_bits; b++)
        if (high_bits[b - 24]) trial[b % 4] ^= unit_parity[504 - 8 * MESSAGE_WORDS + b / 4];
      done = 1'b1;
      for (int k = MESSAGE_WORDS; k < group_size && done; k++) begin
        for (int b = 0; b < word_bits; b++) begin
          degree   = 504 - 8 * k + b / 4;
          clean[b] = (degree >= 30) ? high_bits[b - 24] : trial[b % 4][degree];
        end
        balanced_word[k] = clean ^ keystream[g * GROUP_WORDS + k];
        done = ($countones(balanced_word[k]) == 16);
      end
      if (!done) begin
        w = random_below(MESSAGE_WORDS);
        do one = random_below(32); while (!balanced_word[w][one]);
        do zero = random_below(32); while (balanced_word[w][zero]);
        balanced_word[w][one]  = 1'b0;
        balanced_word[w][zero] = 1'b1;
        parity[one % 4]  ^= unit_parity[504 - 8 * w + one / 4];
        parity[zero % 4] ^= unit_parity[504 - 8 * w + zero / 4];
      end
    end
  endfunction

  // ===========================================================================
  // Decoder model
  // ===========================================================================

  int error_degree [512];
  int error_total;
  int lambda [8];
  int root_degree [8];
  int root_total;

  function automatic int syndrome(int power);
    int sum;
    sum = 0;
    for (int e = 0; e < error_total; e++) sum ^= gf_exp[(power * error_degree[e]) % FIELD_ORDER];
    return sum;
  endfunction

  function automatic int locator_degree(output bit zero_syndromes);
    int s [7];
    int auxiliary [8];
    int updated [8];
    int gamma;
    int k;
    int delta;
    int degree;
    s[0] = 0;
    s[1] = syndrome(1);
    s[3] = syndrome(3);
    s[5] = syndrome(5);
    s[2] = gf_mul(s[1], s[1]);
    s[4] = gf_mul(s[2], s[2]);
    s[6] = gf_mul(s[3], s[3]);
    zero_syndromes = (s[1] == 0 && s[3] == 0 && s[5] == 0);

    for (int i = 0; i < 8; i++) begin
      lambda[i] = (i == 0) ? 1 : 0;
      auxiliary[i] = (i == 0) ? 1 : 0;
    end
    gamma = 1;
    k = 0;
    for (int r = 0; r <= 4; r += 2) begin
      delta = 0;
      for (int i = 0; i <= r; i++) delta ^= gf_mul(lambda[i], s[r + 1 - i]);
      for (int i = 0; i < 8; i++) updated[i] = gf_mul(gamma, lambda[i]) ^ ((i > 0) ? gf_mul(delta, auxiliary[i - 1]) : 0);
      if (delta != 0 && k >= 0) begin
        for (int i = 7; i >= 0; i--) auxiliary[i] = (i > 0) ? lambda[i - 1] : 0;
        gamma = delta;
        k = -k;
      end else begin
        for (int i = 7; i >= 0; i--) auxiliary[i] = (i > 1) ? auxiliary[i - 2] : 0;
        k = k + 2;
      end
      for (int i = 0; i < 8; i++) lambda[i] = updated[i];
    end
    degree = 0;
    for (int i = 0; i < 8; i++) if (lambda[i] != 0) degree = i;
    return degree;
  endfunction

  function automatic void chien_search();
    int sum;
    root_total = 0;
    for (int position = 0; position < 512; position++) begin
      sum = 0;
      for (int i = 0; i < 6; i++)
        if (lambda[i] != 0) sum ^= gf_mul(lambda[i], gf_exp[(FIELD_ORDER - (position * i) % FIELD_ORDER) % FIELD_ORDER]);
      if (sum == 0 && root_total < 8) begin
        root_degree[root_total] = position;
        root_total++;
      end
    end
  endfunction

  // 0 correctable, 1 uncorrectable with too few roots, 2 uncorrectable by degree
  function automatic int error_kind();
    bit zero;
    int degree;
    degree = locator_degree(zero);
    if (degree > 3) return 2;
    if (degree == 0) return 0;
    chien_search();
    return (root_total == degree) ? 0 : 1;
  endfunction

  // Decoder output, parity rebuilt and marked
  function automatic logic [511:0] decoded_codeword(logic [511:0] clean, int correct_enable,
                                                    output int corrected, output int uncorrectable);
    logic [511:0] result;
    bit           zero;
    int           degree;
    result = clean;
    for (int e = 0; e < error_total; e++) result[error_degree[e]] ^= 1'b1;
    corrected = 0;
    uncorrectable = 0;
    degree = locator_degree(zero);
    if (!zero) begin
      if (!correct_enable || degree > 3) begin
        uncorrectable = 1;
      end else begin
        chien_search();
        for (int r = 0; r < root_total; r++) result[root_degree[r]] ^= 1'b1;
        if (root_total == degree) corrected = root_total;
        else uncorrectable = 1;
      end
    end
    if (correct_enable && error_total <= 3 && (uncorrectable || corrected != error_total || result != clean))
      fail($sformatf("bench decoder model failed on %0d errors", error_total));
    return {result[511:30], parity_of(result) ^ {30{uncorrectable[0]}}};
  endfunction

  // Bench model against the specification's figures
  function automatic void check_bench_model();
    logic [511:0] codeword;
    if (keystream[0] !== 32'hFFFF_FE00 || keystream[1] !== 32'h007C_001F) fail("bench keystream differs from the specification");
    error_total = 30;
    for (int e = 0; e < 30; e++) error_degree[e] = e;
    if (syndrome(1) != 'h23F || syndrome(3) != 'h255 || syndrome(5) != 'h2E8)
      fail("bench syndromes of the marked parity differ from the specification");
    if (error_kind() != 1 || root_total != 2 || root_degree[0] != 22 || root_degree[1] != 228)
      fail("bench decoder does not find roots 22 and 228 alone in the marked parity");
    for (int k = 0; k < 16; k++) codeword[32 * k +: 32] = random32();
    codeword = {codeword[511:30], parity_of(codeword)};
    error_total = 0;
    for (int i = 0; i < 512; i++)
      if (codeword[i]) begin
        error_degree[error_total] = i;
        error_total++;
      end
    if (syndrome(1) != 0 || syndrome(3) != 0 || syndrome(5) != 0) fail("bench encoder gives a codeword with syndromes");

    // balanced group of the last group index
    balance_group(GROUPS - 1);
    for (int j = 0; j < codeword_count; j++) work_codeword[j] = '0;
    for (int w = 0; w < group_size; w++) begin
      if ($countones(balanced_word[w]) != 16) fail($sformatf("bench balanced word %0d is not balanced", w));
      place_word(w, balanced_word[w] ^ keystream[(GROUPS - 1) * GROUP_WORDS + w]);
    end
    for (int j = 0; j < codeword_count; j++)
      if (parity_of(work_codeword[j]) !== work_codeword[j][29:0]) fail("bench balanced group is not a codeword");
  endfunction

  // Error patterns whose locator degree is above 3 are rare, so a few are found once
  int high_pattern [8][4];
  int high_next = 0;

  function automatic void find_high_patterns();
    int found;
    int attempts;
    found = 0;
    attempts = 0;
    while (found < 8 && attempts < 200000) begin
      attempts++;
      error_total = 4;
      for (int e = 0; e < 4; e++) error_degree[e] = random_below(512);
      if (distinct_errors() && error_kind() == 2) begin
        for (int e = 0; e < 4; e++) high_pattern[found][e] = error_degree[e];
        found++;
      end
    end
    if (found < 8) fail("no error pattern of locator degree above 3 found");
  endfunction

  function automatic bit distinct_errors();
    for (int a = 0; a < error_total; a++)
      for (int b = a + 1; b < error_total; b++)
        if (error_degree[a] == error_degree[b]) return 1'b0;
    return 1'b1;
  endfunction

  // ===========================================================================
  // Frame records
  // ===========================================================================

  logic [31:0] expect_word [MAX_FRAMES][2][2][FRAME_WORDS];
  logic [39:0] line_word   [MAX_FRAMES][2][PERIOD_WORDS];
  int          corrected_count     [MAX_FRAMES][2][GROUPS][2];
  int          uncorrectable_count [MAX_FRAMES][2][GROUPS][2];
  realtime     arrival_time        [MAX_FRAMES][GROUPS][2];
  int          frame_plan          [MAX_FRAMES];
  bit          frame_errored       [MAX_FRAMES];
  bit          frame_droppable     [MAX_FRAMES];
  int          frame_state         [MAX_FRAMES];
  int          frame_variant       [MAX_FRAMES][GROUPS];
  real         frame_latency       [MAX_FRAMES];
  realtime     frame_first_time    [MAX_FRAMES];
  realtime     frame_last_time     [MAX_FRAMES];
  int          frame_first_edge    [MAX_FRAMES];
  int          frame_last_edge     [MAX_FRAMES];
  int          frame_window        [MAX_FRAMES];
  int          frame_good_words    [MAX_FRAMES][2];
  int          rx_window_turn      [MAX_FRAMES];
  int          frame_word_limit    [MAX_FRAMES];
  int          frames_generated    = 0;
  int          error_mode          = ERRORS_NONE;

  function automatic void clear_records();
    for (int s = 0; s < MAX_FRAMES; s++) begin
      frame_plan[s]       = 0;
      frame_errored[s]    = 1'b0;
      frame_droppable[s]  = (s < STARTUP_FRAMES);
      frame_state[s]      = FRAME_NEW;
      frame_latency[s]    = 0.0;
      frame_first_time[s] = 0;
      frame_last_time[s]  = 0;
      frame_first_edge[s] = 0;
      frame_last_edge[s]  = 0;
      frame_window[s]     = 0;
      rx_window_turn[s]   = -1;
      frame_word_limit[s] = FRAME_WORDS;
      for (int lane = 0; lane < 2; lane++) frame_good_words[s][lane] = 0;
      for (int g = 0; g < GROUPS; g++) begin
        frame_variant[s][g] = 0;
        for (int lane = 0; lane < 2; lane++) arrival_time[s][g][lane] = 0;
      end
    end
  endfunction

  // ===========================================================================
  // Frame generation
  // ===========================================================================

  logic [39:0] line_mask [2][PERIOD_WORDS];

  function automatic void add_payload_error(int lane, int group, int codeword, int degree);
    int offset;
    int word;
    int bit_index;
    offset    = 511 - degree;
    word      = group * GROUP_WORDS + offset / 8;
    bit_index = 4 * (7 - offset % 8) + codeword;
    line_mask[lane][word][bit_index] ^= 1'b1;
  endfunction

  function automatic void random_errors(int count, int lowest, int highest);
    error_total = count;
    do begin
      for (int e = 0; e < count; e++) error_degree[e] = lowest + random_below(highest - lowest + 1);
    end while (!distinct_errors());
  endfunction

  function automatic void plan_codeword_errors(int lane, int plan);
    int kind;
    for (int g = 0; g < group_count; g++) begin
      for (int j = 0; j < codeword_count; j++) begin
        error_total = 0;
        if (plan & PLAN_UNCORRECTABLE) begin
          kind = (j + g) % 4;
          case (kind)
            0: begin
              do random_errors(4 + random_below(3), 0, 511);
              while (error_kind() != 1);
            end
            1: begin
              error_total = 4;
              for (int e = 0; e < 4; e++) error_degree[e] = high_pattern[high_next][e];
              high_next = (high_next + 1) % 8;
            end
            2: random_errors(1 + random_below(3), 0, 29);
            default: random_errors(1, 30, 511);
          endcase
        end else if ((plan & PLAN_MARKED) && j == g) begin
          error_total = 30;
          for (int e = 0; e < 30; e++) error_degree[e] = e;
        end else if (plan & PLAN_PARITY) begin
          random_errors(1 + random_below(3), 0, 29);
        end else if (!(plan & PLAN_LINE_ONLY)) begin
          case (error_mode)
            ERRORS_RANDOM: random_errors(random_below(4), 0, 511);
            ERRORS_LIGHT:  if (random_below(2) == 1) random_errors(1 + random_below(2), 0, 511);
            default:    error_total = 0;
          endcase
        end
        for (int e = 0; e < error_total; e++) add_payload_error(lane, g, j, error_degree[e]);
      end
    end
  endfunction

  // Line flips outside the codewords, one copy of any flag at most
  function automatic void plan_line_errors(int lane, int plan);
    if (plan & PLAN_HEADER) begin
      if (lane == 0) begin
        for (int k = 0; k < 8; k++) line_mask[0][10 + 10 * k][39 - k] ^= 1'b1;
        line_mask[0][0][36]   ^= 1'b1;
        line_mask[0][1][35]   ^= 1'b1;
        line_mask[0][254][35] ^= 1'b1;
        line_mask[0][255][36] ^= 1'b1;
      end else begin
        for (int k = 0; k < 8; k++) line_mask[1][3 + 30 * k][32 + k] ^= 1'b1;
      end
    end
    if (plan & PLAN_BURST) begin
      if (lane == 0) begin
        line_mask[0][63][1:0]   ^= 2'b11;
        line_mask[0][64][39:30] ^= 10'h3FF;
      end else begin
        line_mask[1][99][1:0]    ^= 2'b11;
        line_mask[1][100][39:30] ^= 10'h3FF;
      end
    end
    if (plan & PLAN_WINDOW_A) line_mask[lane][WINDOW_POS][lane == 0 ? 30 : 31] ^= 1'b1;
    if (plan & PLAN_WINDOW_B) line_mask[lane][WINDOW_POS][lane == 0 ? 0 : 30] ^= 1'b1;

    // bursts over the WINDOW data field: 16 bits on lane 0, 31 on lane 1
    if (plan & PLAN_WINDOW_BURST) begin
      if (lane == 0) line_mask[0][WINDOW_POS][15:0] ^= 16'hFFFF;
      else           line_mask[1][WINDOW_POS][30:0] ^= 31'h7FFF_FFFF;
    end

    // sync fields of lane 0: 00 by flipping bit 38, 10 by flipping both bits
    if (lane == 0 && (plan & PLAN_SYNC15)) for (int m = 100; m < 115; m++) line_mask[0][m][38] ^= 1'b1;
    if (lane == 0 && (plan & PLAN_SYNC16)) for (int m = 100; m < 116; m++) line_mask[0][m][38] ^= 1'b1;
    if (lane == 0 && (plan & PLAN_SYNC16_EARLY)) for (int m = 5; m < 21; m++) line_mask[0][m][38] ^= 1'b1;
    if (lane == 0 && (plan & PLAN_SYNC16_GROUP)) for (int m = 114; m < 130; m++) line_mask[0][m][38] ^= 1'b1;
    if (lane == 0 && (plan & PLAN_SYNC16_LAST)) for (int m = 240; m < 256; m++) line_mask[0][m][39:38] ^= 2'b11;
    if (lane == 0 && (plan & PLAN_SYNC16_THEN_0)) begin
      for (int m = 185; m < 201; m++) line_mask[0][m][39:38] ^= 2'b11;
      line_mask[0][201][38] ^= 1'b1;
    end
    if (lane == 0 && (plan & PLAN_SYNC0_HUNTED)) begin
      for (int m = 100; m < 116; m++) line_mask[0][m][39:38] ^= 2'b11;
      for (int m = 208; m < 224; m++) line_mask[0][m][38] ^= 1'b1;
    end
    if (lane == 1 && (plan & PLAN_START_1BIT)) line_mask[1][START_POS][35] ^= 1'b1;
    if (lane == 1 && (plan & PLAN_START_2BIT)) line_mask[1][START_POS][35:33] ^= 3'b101;
  endfunction

  // Lane 0 window content: random bits, or IDLE and random words with sync field 01
  function automatic logic [39:0] turned_word();
    if (!valid_window) return {8'(random32()), random32()};
    if (random32() & 32'h1) return IDLE_WORD;
    return {2'b01, 6'(random32()), random32()};
  endfunction

  function automatic void build_lane(int s, int lane);
    logic [31:0]  clean [FRAME_WORDS];
    logic [511:0] clean_codeword [GROUPS][4];
    logic [511:0] random_codeword;
    logic [31:0]  scrambled;
    logic [39:0]  mask;
    bit           flag [FRAME_WORDS];
    int           disparity;
    int           d;
    int           corrected;
    int           uncorrectable;

    // clean codewords
    for (int g = 0; g < group_count; g++) begin
      if (balanced_payload) begin
        balance_group(g);
        for (int w = 0; w < group_size; w++) begin
          clean[g * GROUP_WORDS + w] = balanced_word[w] ^ keystream[g * GROUP_WORDS + w];
          for (int b = 0; b < word_bits; b++)
            clean_codeword[g][b % 4][504 - 8 * w + b / 4] = clean[g * GROUP_WORDS + w][b];
        end
        continue;
      end

      // Balanced message words with bit 31 set, and the parity that the code gives
      if (high_bit_payload) begin
        for (int j = 0; j < codeword_count; j++) work_codeword[j] = '0;
        for (int w = 0; w < group_size; w++) begin
          scrambled = (w < MESSAGE_WORDS) ? random_balanced_high() : random32();
          place_word(w, scrambled ^ keystream[g * GROUP_WORDS + w]);
        end
        for (int j = 0; j < codeword_count; j++) begin
          clean_codeword[g][j] = {work_codeword[j][511:30], parity_of(work_codeword[j])};
          work_codeword[j] = clean_codeword[g][j];
        end
        for (int w = 0; w < group_size; w++) clean[g * GROUP_WORDS + w] = group_word(w);
        continue;
      end

      for (int j = 0; j < codeword_count; j++) begin
        for (int k = 0; k < 4 * codeword_count; k++) random_codeword[32 * k +: 32] = random32();
        clean_codeword[g][j] = {random_codeword[511:30], parity_of(random_codeword)};
        work_codeword[j] = clean_codeword[g][j];
      end
      for (int w = 0; w < group_size; w++) clean[g * GROUP_WORDS + w] = group_word(w);
    end

    // line words as the upstream transmitter sends them
    disparity = 0;
    for (int m = 0; m < FRAME_WORDS; m++) begin
      scrambled = clean[m] ^ keystream[m];
      d = $countones(scrambled) - 16;
      flag[m] = random_flags ? random32() & 32'h1 : (disparity > 0 && d > 0) || (disparity < 0 && d < 0);
      if (random_flags && m == FRAME_WORDS - 1 && (frame_plan[s] & PLAN_WINDOW_BURST))
        flag[m] = (frame_plan[s] & PLAN_LAST_FLAG) != 0;
      disparity = flag[m] ? disparity - d : disparity + d;
      line_word[s][lane][m] = {2'b01, flag[m], (m >= 1) ? flag[m - 1] : 1'b0, (m >= 2) ? flag[m - 2] : 1'b0,
                               3'b000, flag[m] ? ~scrambled : scrambled};
    end
    line_word[s][lane][WINDOW_POS] = window_word(flag[254], flag[255]);
    for (int pos = WINDOW_POS + 1; pos < START_POS; pos++)
      line_word[s][lane][pos] = (lane == 0 || busy_lane1_window) ? turned_word() : IDLE_WORD;

    // An exact FRAME_START word in window cycle 6, among words with sync field 01
    if (lane == 0 && (frame_plan[s] & PLAN_FALSE_START))
      for (int pos = WINDOW_POS + 1; pos < START_POS; pos++)
        line_word[s][lane][pos] = (pos == WINDOW_POS + 6) ? FRAME_START_WORD : {2'b01, 6'(random32()), random32()};

    // A marker one word ahead of the true one, from a WINDOW header on word 255
    if (lane == 0 && (frame_plan[s] & PLAN_EARLY_MARKER)) begin
      line_word[s][lane][FRAME_WORDS - 1][39:32] = WINDOW_HEADER;
      line_word[s][lane][START_POS - 1] = FRAME_START_WORD;
    end
    line_word[s][lane][START_POS] = FRAME_START_WORD;
    for (int pos = 0; pos < PERIOD_WORDS; pos++) line_word[s][lane][pos] ^= line_mask[lane][pos];

    // expected decoder output for both settings of CORRECT_EN
    for (int g = 0; g < group_count; g++) begin
      for (int v = 0; v < setting_count; v++) begin
        for (int j = 0; j < codeword_count; j++) begin
          error_total = 0;
          for (int w = 0; w < group_size; w++) begin
            mask = line_mask[lane][g * GROUP_WORDS + w];
            for (int b = j; b < word_bits; b += 4)
              if (mask[b]) begin
                error_degree[error_total] = 504 - 8 * w + b / 4;
                error_total++;
              end
          end
          if (error_total > 0) frame_errored[s] = 1'b1;
          if (error_total == 0) begin
            work_codeword[j] = clean_codeword[g][j];
            corrected = 0;
            uncorrectable = 0;
          end else begin
            work_codeword[j] = decoded_codeword(clean_codeword[g][j], v, corrected, uncorrectable);
          end
          if (j == 0) begin
            corrected_count[s][lane][g][v] = 0;
            uncorrectable_count[s][lane][g][v] = 0;
          end
          corrected_count[s][lane][g][v] += corrected;
          uncorrectable_count[s][lane][g][v] += uncorrectable;
        end
        for (int w = 0; w < group_size; w++) expect_word[s][lane][v][g * GROUP_WORDS + w] = group_word(w);
      end
    end
  endfunction

  function automatic void generate_frame(int s);
    if (s >= MAX_FRAMES) begin
      fail("run needs more frames than the bench records");
      return;
    end
    frame_errored[s] = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int pos = 0; pos < PERIOD_WORDS; pos++) line_mask[lane][pos] = '0;
      plan_codeword_errors(lane, frame_plan[s]);
      plan_line_errors(lane, frame_plan[s]);
      build_lane(s, lane);
    end
  endfunction

  function automatic logic [39:0] line_at(int lane, int index);
    int relative;
    int s;
    if (index < STREAM_LEAD - 1) return IDLE_WORD;
    if (index == STREAM_LEAD - 1) return FRAME_START_WORD;
    relative = index - STREAM_LEAD;
    s = relative / PERIOD_WORDS;
    if (s >= MAX_FRAMES) return IDLE_WORD;
    while (frames_generated <= s) begin
      generate_frame(frames_generated);
      frames_generated++;
    end
    return line_word[s][lane][relative % PERIOD_WORDS];
  endfunction

  // Rising edge of rx_clk that samples the port word holding the last bit of a line word
  function automatic int sample_edge(int lane, int index);
    return index + lane_delay[lane] + ((lane_offset[lane] > 0) ? 1 : 0) + 1;
  endfunction

  function automatic int word0_edge(int s);
    int first;
    int second;
    first  = sample_edge(0, STREAM_LEAD + PERIOD_WORDS * s);
    second = sample_edge(1, STREAM_LEAD + PERIOD_WORDS * s);
    return (first > second) ? first : second;
  endfunction

  realtime rx_first_edge = 0;

  function automatic realtime edge_time(int edge_index);
    return rx_first_edge + (edge_index - 1) * rx_period;
  endfunction

  function automatic realtime group_arrival(int s, int g);
    realtime first;
    realtime second;
    first  = arrival_time[s][g][0];
    second = arrival_time[s][g][1];
    if (first == 0 || second == 0) return $realtime;
    return (first > second) ? first : second;
  endfunction

  // ===========================================================================
  // CORRECT_EN history
  // ===========================================================================

  // A group takes the setting in use in rx in the cycle before its first word
  // enters the decoder, 10 cycles after that word's port edge on the later lane.
  // Each setting is loaded after its era's first time and by its last time.
  int      correct_eras = 1;
  realtime correct_era_from [32];
  realtime correct_era_until [32];
  int      correct_era_value [32];
  int      correct_last_era = 0;

  function automatic void correct_record(realtime earliest, realtime latest, int value);
    if (correct_era_value[correct_eras - 1] == value) return;
    if (correct_eras >= 32) begin
      fail("too many CORRECT_EN changes");
      return;
    end
    correct_era_from[correct_eras]  = earliest;
    correct_era_until[correct_eras] = latest;
    correct_era_value[correct_eras] = value;
    correct_eras++;
  endfunction

  function automatic bit correct_era_possible(int k, realtime earliest, realtime latest);
    if (correct_era_from[k] >= latest) return 1'b0;
    if (k + 1 < correct_eras && correct_era_until[k + 1] < earliest) return 1'b0;
    return 1'b1;
  endfunction

  function automatic realtime group_entry(int s, int g);
    return group_arrival(s, g) + DECODER_ENTRY * rx_period;
  endfunction

  function automatic int correct_allowed(realtime earliest, realtime latest);
    int mask;
    mask = 0;
    for (int k = correct_last_era; k < correct_eras; k++)
      if (correct_era_possible(k, earliest, latest)) mask |= 1 << correct_era_value[k];
    return mask;
  endfunction

  function automatic void correct_resolve(int value, realtime earliest, realtime latest);
    for (int k = correct_last_era; k < correct_eras; k++)
      if (correct_era_value[k] == value && correct_era_possible(k, earliest, latest)) begin
        correct_last_era = k;
        return;
      end
    fail($sformatf("CORRECT_EN = %0d used out of order", value));
  endfunction

  // ===========================================================================
  // Expected counters
  // ===========================================================================

  int      expect_corrected [2];
  int      expect_uncorrectable [2];
  int      expect_lock_loss [2];
  int      expect_skew_fault = 0;
  bit      decoded_since_reset = 1'b0;
  realtime counters_since = 0;
  logic [31:0] config_value = CONFIG_RESET;

  function automatic int saturate16(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic void clear_rx_counters();
    for (int lane = 0; lane < 2; lane++) begin
      expect_corrected[lane]     = 0;
      expect_uncorrectable[lane] = 0;
      expect_lock_loss[lane]     = 0;
    end
    expect_skew_fault   = 0;
    decoded_since_reset = 1'b0;
    counters_since      = $realtime;
  endfunction

  // ===========================================================================
  // Upstream PHY: line words of both lanes at their skew and bit offset
  // ===========================================================================

  int          rx_edge          = 0;
  int          rx_release_edges = 0;
  logic [39:0] previous_line [2] = '{IDLE_WORD, IDLE_WORD};
  int          lane0_index      = 0;
  logic [39:0] rx_port_next [2] = '{40'd0, 40'd0};
  logic [39:0] rx_port_line [2] = '{40'd0, 40'd0};
  int          bcu_window_edge [$];
  int          bcu_window_frame [$];

  function automatic void note_arrival(int lane, int index, realtime when);
    int relative;
    int s;
    int pos;
    if (index < STREAM_LEAD) return;
    relative = index - STREAM_LEAD;
    s   = relative / PERIOD_WORDS;
    pos = relative % PERIOD_WORDS;
    if (s >= MAX_FRAMES) return;
    if (pos < FRAME_WORDS && pos % GROUP_WORDS == 0) arrival_time[s][pos / GROUP_WORDS][lane] = when;
    if (lane == 0 && pos == WINDOW_POS) begin
      bcu_window_edge.push_back(rx_edge + 1);
      bcu_window_frame.push_back(s);
    end
  endfunction

  function automatic void upstream_phy();
    int          index;
    logic [39:0] current;
    logic [79:0] joined;
    logic [39:0] port;
    for (int lane = 0; lane < 2; lane++) begin
      index   = rx_edge - lane_delay[lane];
      current = line_at(lane, index);
      joined  = {previous_line[lane], current};
      port    = joined[lane_offset[lane] +: 40];
      previous_line[lane] = current;
      note_arrival(lane, (lane_offset[lane] == 0) ? index : index - 1, $realtime + rx_period);
      if (lane == 0) lane0_index = index;

      // Port words are held at 0 while rx is in reset, unless the PHY keeps sending,
      // and the first word that the design may use is sampled at the first edge out
      // of reset
      rx_port_line[lane] = ($realtime < lane_blank_until[lane]) ? '0 : port;
      if ((!rx_rst_n || rx_release_edges < reset_edges) && !line_in_reset) port = '0;
      if ($realtime < lane_blank_until[lane]) port = '0;
      rx_port_next[lane] = port;
    end
  endfunction

  // ===========================================================================
  // Back channel
  // ===========================================================================

  logic [7:0] back_source [$];
  logic [7:0] back_pending_value [$];
  realtime    back_pending_time [$];
  bit         back_pending_risk [$];
  realtime    back_pending_deadline [$];
  realtime    back_delivered_time [$];
  logic [7:0] back_next_value   = 8'h00;
  realtime    back_pause_until  = 0;
  realtime    back_space_from   = 0;
  bit         back_gaps         = 1'b0;
  int         back_accepted     = 0;
  int         back_delivered    = 0;
  int         back_discarded    = 0;

  function automatic void back_enqueue(int count);
    for (int n = 0; n < count; n++) begin
      back_source.push_back(back_next_value);
      back_next_value++;
    end
  endfunction

  function automatic int back_outstanding();
    int count;
    count = 0;
    for (int n = 0; n < back_pending_value.size(); n++) if (!back_pending_risk[n]) count++;
    return count;
  endfunction

  function automatic void back_mark_risk(realtime deadline);
    for (int n = 0; n < back_pending_value.size(); n++)
      if (!back_pending_risk[n]) begin
        back_pending_risk[n]     = 1'b1;
        back_pending_deadline[n] = deadline;
      end
  endfunction

  function automatic void back_accept(logic [7:0] value);
    if (back_source.size() == 0 || back_source[0] !== value) begin
      fail("bench back-channel source out of step");
      return;
    end
    void'(back_source.pop_front());
    back_pending_value.push_back(value);
    back_pending_time.push_back($realtime);
    // rx stays in reset for reset_edges edges after rx_rst_n rises
    back_pending_risk.push_back(!rx_rst_n || rx_release_edges < reset_edges);
    back_pending_deadline.push_back(-1.0);
    back_accepted++;
  endfunction

  function automatic void back_deliver(logic [7:0] value);
    while (back_pending_value.size() > 0 && back_pending_risk[0] && back_pending_value[0] != value) begin
      void'(back_pending_value.pop_front());
      void'(back_pending_time.pop_front());
      void'(back_pending_risk.pop_front());
      void'(back_pending_deadline.pop_front());
      back_discarded++;
    end
    if (back_pending_value.size() == 0) begin
      fail($sformatf("bcu byte %02h was never accepted downstream, or is repeated", value));
      return;
    end
    if (back_pending_value[0] != value) begin
      fail($sformatf("bcu byte %02h, expected %02h: lost or out of order", value, back_pending_value[0]));
      return;
    end
    if (back_pending_risk[0] && (back_pending_deadline[0] < 0 || $realtime > back_pending_deadline[0]))
      fail($sformatf("bcu byte %02h accepted before a reset was sent after it", value));
    if (back_pending_time[0] >= $realtime - rx_period)
      fail($sformatf("bcu byte %02h sent before it was accepted", value));
    void'(back_pending_value.pop_front());
    void'(back_pending_time.pop_front());
    void'(back_pending_risk.pop_front());
    void'(back_pending_deadline.pop_front());
    back_delivered_time.push_back($realtime);
    if (back_delivered_time.size() > 40) void'(back_delivered_time.pop_front());
    back_delivered++;
  endfunction

  // ===========================================================================
  // Upstream back channel monitor
  // ===========================================================================

  int slot_first = -1;
  int slot_last  = -1;
  int slot_frame   = -1;
  int slot_turn  = 0;
  bit slot_broken = 1'b0;

  function automatic void bcu_monitor();
    bit in_slot;
    realtime oldest;

    if (bcu_window_edge.size() > 0 && rx_edge == bcu_window_edge[0] + 6) begin
      slot_first  = rx_edge;
      slot_last   = rx_edge + 15;
      slot_frame    = bcu_window_frame[0];
      slot_broken = !rx_rst_n;
      void'(bcu_window_edge.pop_front());
      void'(bcu_window_frame.pop_front());
    end
    in_slot = (slot_first >= 0 && rx_edge >= slot_first && rx_edge <= slot_last);

    if (($isunknown(bcu_turn) || $isunknown(bcu_valid) || $isunknown(bcu_data)))
      fail("unknown value on bcu_turn, bcu_valid or bcu_data");

    if (!rx_rst_n) begin
      if (bcu_turn !== 1'b0 || bcu_valid !== 1'b0 || bcu_data !== 8'h00)
        fail("bcu outputs not 0 while rx is in reset");
      slot_broken = 1'b1;
    end else if (in_slot) begin
      if (rx_edge == slot_first) slot_turn = bcu_turn;
      else if (bcu_turn !== slot_turn[0] && !slot_broken)
        fail("bcu_turn changed inside the 16 cycles of a received window");
    end else if (bcu_turn !== 1'b0) begin
      fail("bcu_turn raised outside the 16 cycles of a received window");
    end

    if (bcu_valid === 1'b1) begin
      if (bcu_turn !== 1'b1) fail("bcu_valid without bcu_turn");
      back_deliver(bcu_data);
    end else begin
      if (bcu_data !== 8'h00) fail("bcu_data not 0 without bcu_valid");
      if (in_slot && bcu_turn === 1'b1) begin
        for (int n = 0; n < back_pending_value.size(); n++)
          if (!back_pending_risk[n]) begin
            oldest = back_pending_time[n];
            if (oldest + VISIBLE_CYCLES * rx_period <= $realtime - rx_period - 0.001)
              fail($sformatf("byte %02h accepted at %0.1f ns not sent within %0d rx_clk cycles",
                             back_pending_value[n], oldest, VISIBLE_CYCLES));
            break;
          end
      end
    end

    if (in_slot && rx_edge == slot_last) begin
      if (slot_frame < MAX_FRAMES) rx_window_turn[slot_frame] = slot_broken ? 2 : slot_turn;
      slot_first = -1;
    end
  endfunction

  // Inputs are computed at the rising edge and driven a quarter period later, so
  // that no simulator can let the design sample them at the same edge
  // Outputs are judged from the third edge on: a flop that starts at the value
  // of its reset sees no reset edge and takes the reset at the first clock edge
  always @(posedge rx_clk) begin
    rx_edge = rx_edge + 1;
    if (rx_edge == 1) rx_first_edge = $realtime;
    if (rx_rst_n) rx_release_edges = rx_release_edges + 1;
    if (rx_release_edges == reset_edges + 1) correct_reload();
    if (run_started && rx_edge > 2) bcu_monitor();
    upstream_phy();
  end

  always @(posedge rx_clk) begin
    #(0.25 * rx_period);
    rx_lane0_word = rx_port_next[0];
    rx_lane1_word = rx_port_next[1];
  end

  // ===========================================================================
  // Transmit monitor and downstream PHY
  // ===========================================================================

  int      tx_edge          = 0;
  int      tx_release_edges = 0;
  int      tx_state         = TX_IDLE;
  int      tx_index         = 0;
  int      tx_frame           = -1;
  int      tx_last_frame      = -1;
  bit      tx_last_cut      = 1'b0;
  int      tx_last_delivered  = -1;
  int      tx_first_delivered = -1;
  bit      tx_after_window  = 1'b0;
  int      tx_disparity [2];
  bit      tx_flag [2][FRAME_WORDS];
  int      tx_candidates    = 3;
  realtime tx_group_entry   = 0;
  realtime tx_frame_start   = 0;
  int      window_histogram [32];
  realtime window_word_time = 0;
  realtime window_log_time [$];
  int      window_log_length [$];
  int      turn_first       = -1;
  int      turn_last        = -1;
  int      turn_value       = 0;
  bit      turn_broken      = 1'b0;
  int      turns_refused    = 0;
  realtime gap_allowed_until = 0;
  int      window_word_faults [2] = '{0, 0};

  // Checks armed by the scenarios around resets
  bit      abandon_armed    = 1'b0;
  realtime abandon_deadline = 0;
  realtime abandon_before   = 0;
  bit      window_abandoned = 1'b0;
  bit      drifting         = 1'b0;
  int      idle_windows     = 0;
  bit      first_armed      = 1'b0;
  realtime first_from       = 0;
  int      first_low        = 0;
  int      first_high       = 0;
  int      first_frame        = -1;
  string   first_label      = "";

  function automatic bit all_lanes(logic [39:0] word [2], logic [39:0] value);
    return (word[0] === value && word[1] === value);
  endfunction

  function automatic logic [31:0] payload_of(int lane, int m, logic [39:0] word);
    logic        flag;
    logic [31:0] scrambled;
    int          d;
    bit          expected_flag;
    flag      = word[37];
    scrambled = word[31:0] ^ {32{flag}};
    d         = $countones(scrambled) - 16;
    expected_flag = (tx_disparity[lane] > 0 && d > 0) || (tx_disparity[lane] < 0 && d < 0);
    if (word[39:38] !== 2'b01) fail($sformatf("lane %0d word %0d: sync %b in a payload word", lane, m, word[39:38]));
    if (word[34:32] !== 3'b000) fail($sformatf("lane %0d word %0d: reserved header bits %b", lane, m, word[34:32]));
    if (flag !== expected_flag) fail($sformatf("lane %0d word %0d: inversion %b against running disparity %0d",
                                               lane, m, flag, tx_disparity[lane]));
    if (word[36] !== ((m >= 1) ? tx_flag[lane][m - 1] : 1'b0)) fail($sformatf("lane %0d word %0d: flag copy F1", lane, m));
    if (word[35] !== ((m >= 2) ? tx_flag[lane][m - 2] : 1'b0)) fail($sformatf("lane %0d word %0d: flag copy F2", lane, m));
    tx_disparity[lane] = flag ? tx_disparity[lane] - d : tx_disparity[lane] + d;
    tx_flag[lane][m]   = flag;
    return scrambled ^ keystream[m];
  endfunction

  function automatic bit frame_matches(int s, logic [31:0] payload [2]);
    int allowed;
    if (s < 0 || s >= frames_generated) return 1'b0;
    if (arrival_time[s][0][0] == 0 || arrival_time[s][0][1] == 0) return 1'b0;
    allowed = correct_allowed(group_entry(s, 0), group_entry(s, 0));
    for (int v = 0; v < 2; v++)
      if (allowed[v] && expect_word[s][0][v][0] == payload[0] && expect_word[s][1][v][0] == payload[1]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void skip_frame(int s);
    if (frame_state[s] != FRAME_NEW) return;
    frame_state[s] = FRAME_DROPPED;
    if (drifting) fail($sformatf("frame %0d skipped, although the transmitter starts again with the next frame", s));
    if (!frame_droppable[s]) fail($sformatf("frame %0d was never sent", s));
    else if (frame_errored[s]) fail($sformatf("bench plan: frame %0d carried errors and was dropped", s));
  endfunction

  function automatic void cut_frame(string reason);
    if (tx_frame >= 0) begin
      frame_state[tx_frame] = FRAME_CUT;
      tx_last_cut = 1'b1;
      $display("%0.1f ns: frame %0d cut short at word %0d (%s)", $realtime, tx_frame, tx_index, reason);
      if (!frame_droppable[tx_frame])
        fail($sformatf("frame %0d cut short at word %0d (%s)", tx_frame, tx_index, reason));
      else if (frame_errored[tx_frame])
        fail($sformatf("bench plan: frame %0d carried errors and was cut", tx_frame));
    end
    tx_state = TX_IDLE;
    turn_broken = 1'b1;
    fill_steady = 0;
  endfunction

  function automatic void start_frame(bit after_window);
    if ($realtime > no_frames_after) fail("FRAME_START sent although no frame can be paired");
    tx_state        = TX_PAYLOAD;
    tx_index        = 0;
    tx_frame          = -1;
    tx_after_window = after_window;
    tx_frame_start  = $realtime;
    for (int lane = 0; lane < 2; lane++) tx_disparity[lane] = 0;
  endfunction

  function automatic void identify(logic [31:0] payload [2]);
    int found;
    found = -1;
    if (tx_after_window) begin
      if (frame_matches(tx_last_frame + 1, payload)) found = tx_last_frame + 1;
      else fail($sformatf("frame after the window is not frame %0d", tx_last_frame + 1));
    end
    if (found < 0)
      for (int s = tx_last_frame + 1; s < frames_generated; s++)
        if (frame_matches(s, payload)) begin
          found = s;
          break;
        end
    if (found < 0) begin
      fail($sformatf("frame with first words %08h %08h matches no received frame after %0d",
                     payload[0], payload[1], tx_last_frame));
      tx_state = TX_LOST;
      return;
    end

    if (!tx_after_window && tx_last_frame >= 0 && found == tx_last_frame + 1 && !tx_last_cut && $realtime > gap_allowed_until)
      fail($sformatf("transmitter went idle between frames %0d and %0d", tx_last_frame, found));
    for (int s = tx_last_frame + 1; s < found; s++) skip_frame(s);
    if (first_armed && $realtime >= first_from) begin
      first_armed = 1'b0;
      first_frame   = found;
      if (found < first_low || found > first_high)
        fail($sformatf("first frame sent after %s is %0d, expected %0d to %0d", first_label, found, first_low, first_high));
      for (int s = found + 1; s < MAX_FRAMES; s++) frame_droppable[s] = 1'b0;
    end

    tx_frame      = found;
    tx_last_frame = found;
    tx_last_cut = 1'b0;
    frame_first_edge[found] = tx_edge;
    frame_first_time[found] = $realtime;
    frame_latency[found] = ($realtime - group_arrival(found, 0)) / rx_period;
    if (tx_after_window && found >= 1 && frame_state[found - 1] == FRAME_DELIVERED && !drifting) begin
      if (frame_latency[found] - frame_latency[found - 1] > LATENCY_SLACK ||
          frame_latency[found - 1] - frame_latency[found] > LATENCY_SLACK)
        fail($sformatf("latency moved from %0.1f to %0.1f cycles in one frame",
                       frame_latency[found - 1], frame_latency[found]));
    end
  endfunction

  function automatic void resolve_group(int s, int g);
    frame_variant[s][g] = tx_candidates;
    if (tx_candidates == 1) correct_resolve(0, tx_group_entry, tx_group_entry);
    if (tx_candidates == 2) correct_resolve(1, tx_group_entry, tx_group_entry);
  endfunction

  function automatic void complete_frame();
    int s;
    int v;
    s = tx_frame;
    frame_state[s]     = FRAME_DELIVERED;
    frame_last_edge[s] = tx_edge;
    frame_last_time[s] = $realtime;
    tx_last_delivered  = s;
    if (tx_first_delivered < 0) tx_first_delivered = s;
    decoded_since_reset = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      v = (frame_variant[s][g] & 2) ? 1 : 0;
      for (int lane = 0; lane < 2; lane++) begin
        expect_corrected[lane]     += corrected_count[s][lane][g][v];
        expect_uncorrectable[lane] += uncorrectable_count[s][lane][g][v];
      end
    end
  endfunction

  function automatic void payload_step(logic [39:0] word [2]);
    logic [31:0] payload [2];
    int          match [2];
    int          g;
    if (all_lanes(word, IDLE_WORD)) begin
      cut_frame("IDLE inside a frame");
      return;
    end
    for (int lane = 0; lane < 2; lane++) payload[lane] = payload_of(lane, tx_index, word[lane]);
    if (tx_index == 0) begin
      identify(payload);
      if (tx_state == TX_LOST) return;
    end

    if (tx_index == frame_word_limit[tx_frame])
      fail($sformatf("frame %0d word %0d sent, but its group had not fully reached the decoder when the frame was broken off",
                     tx_frame, tx_index));
    g = tx_index / GROUP_WORDS;
    if (tx_index % GROUP_WORDS == 0) begin
      tx_group_entry = group_entry(tx_frame, g);
      tx_candidates  = correct_allowed(tx_group_entry, tx_group_entry);
    end
    for (int lane = 0; lane < 2; lane++) begin
      match[lane] = 0;
      for (int v = 0; v < 2; v++)
        if (tx_candidates[v] && expect_word[tx_frame][lane][v][tx_index] == payload[lane]) match[lane] |= 1 << v;
      if (match[lane] == 0)
        fail($sformatf("frame %0d lane %0d word %0d: payload %08h, expected %08h (CORRECT_EN 1) or %08h (CORRECT_EN 0), allowed %0d",
                       tx_frame, lane, tx_index, payload[lane], expect_word[tx_frame][lane][1][tx_index],
                       expect_word[tx_frame][lane][0][tx_index], tx_candidates));
      else
        frame_good_words[tx_frame][lane]++;
    end
    if ((match[0] & match[1]) != 0) tx_candidates = match[0] & match[1];
    else if (match[0] != 0 && match[1] != 0) fail($sformatf("frame %0d: lanes decoded with different CORRECT_EN", tx_frame));
    if (tx_index % GROUP_WORDS == GROUP_WORDS - 1) resolve_group(tx_frame, g);

    tx_index++;
    if (tx_index == FRAME_WORDS) begin
      complete_frame();
      tx_state = TX_WINDOW;
      tx_index = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // FILL_SEL writes against the window-length rule
  // ---------------------------------------------------------------------------

  // A sent window takes its length from the FILL in use in the cycle that ends at
  // edge T - 6. From a steady fill, the first window chosen after the latest load
  // of a lower target is 23 cycles long, and of a higher one 25.
  bit      fill_armed   = 1'b0;
  realtime fill_from    = 0;
  realtime fill_until   = 0;
  int      fill_old     = 1;
  int      fill_new     = 1;
  int      fill_steady  = 0;
  int      fill_checked = 0;

  function automatic void fill_record(realtime earliest, realtime latest, int old_select, int new_select);
    if (!fill_armed) fill_old = old_select;
    fill_armed = 1'b1;
    fill_from  = earliest;
    fill_until = latest;
    fill_new   = new_select;
  endfunction

  function automatic void fill_window(realtime word_time, int length);
    realtime choice;
    int      expected;
    choice = word_time - (WINDOW_CHOICE + 1) * tx_period;
    if (fill_armed && choice > fill_until) begin
      fill_armed = 1'b0;
      if (fill_steady >= 2 && fill_new != fill_old) begin
        expected = (fill_new < fill_old) ? 23 : 25;
        fill_checked++;
        if (length != expected)
          fail($sformatf("window chosen %0.1f ns after the FILL_SEL write is %0d cycles long, expected %0d",
                         choice - fill_written_time, length, expected));
      end
    end else if (fill_armed && choice <= fill_from && fill_steady >= 2 && length != 24) begin
      fail($sformatf("window chosen %0.1f ns after the FILL_SEL write is %0d cycles long, before the new target can be in use",
                     choice - fill_written_time, length));
    end
    fill_steady = (length == 24) ? fill_steady + 1 : 0;
  endfunction

  function automatic void window_step(logic [39:0] word [2]);
    logic [39:0] expected;
    int          length;
    if (tx_index == 0) begin
      if (all_lanes(word, IDLE_WORD)) begin
        tx_state = TX_IDLE;
        return;
      end
      // A wrong WINDOW word is reported once a lane and counted after that, so that
      // one fault of the format does not use up the run's error limit
      for (int lane = 0; lane < 2; lane++) begin
        expected = window_word(tx_flag[lane][254], tx_flag[lane][255]);
        if (word[lane] !== expected) begin
          if (window_word_faults[lane] == 0)
            fail($sformatf("lane %0d WINDOW word %010h, expected %010h", lane, word[lane], expected));
          window_word_faults[lane]++;
        end
      end
      turn_first  = tx_edge + 3;
      turn_last   = tx_edge + 18;
      turn_broken = 1'b0;
      window_word_time = $realtime;
      tx_index = 1;
      return;
    end
    if (all_lanes(word, FRAME_START_WORD)) begin
      if (window_abandoned) fail("FRAME_START sent at the end of a window after the reframing buffer restarted");
      window_abandoned = 1'b0;
      length = tx_index + 1;
      if (length < 23 || length > 25) fail($sformatf("sent window of %0d cycles", length));
      if (tx_last_frame >= 0) frame_window[tx_last_frame] = length;
      window_histogram[length < 31 ? length : 31]++;
      window_log_time.push_back(window_word_time);
      window_log_length.push_back(length);
      fill_window(window_word_time, length);
      start_frame(1'b1);
      return;
    end
    if (all_lanes(word, IDLE_WORD)) begin
      if (tx_index >= 24) begin
        tx_state = TX_IDLE;
        window_abandoned = 1'b0;
        fill_steady = 0;
        idle_windows++;
      end
      else tx_index++;
      return;
    end
    fail($sformatf("unexpected words %010h %010h in window cycle %0d", word[0], word[1], tx_index));
  endfunction

  function automatic int recent_deliveries(realtime since);
    int count;
    count = 0;
    for (int n = 0; n < back_delivered_time.size(); n++) if (back_delivered_time[n] >= since) count++;
    return count;
  endfunction

  function automatic void check_bcd_turn(bit reset_view);
    bit in_slot;
    int outstanding;
    in_slot = (turn_first >= 0 && tx_edge >= turn_first && tx_edge <= turn_last);
    if (reset_view) begin
      if (bcd_turn !== 1'b0) fail("bcd_turn not 0 while tx is in reset");
      turn_broken = 1'b1;
    end else if (in_slot) begin
      if (tx_edge == turn_first) begin
        turn_value = bcd_turn;
        if (turn_value == 0) turns_refused++;
        if ($realtime >= back_space_from) begin
          outstanding = back_outstanding();
          if (turn_value == 1 && outstanding > 16)
            fail($sformatf("bcd_turn raised with %0d bytes still unsent upstream", outstanding));
          if (turn_value == 0 && outstanding + recent_deliveries($realtime - 16 * tx_period) <= 16)
            fail($sformatf("bcd_turn held at 0 with %0d bytes unsent upstream", outstanding));
        end
      end else if (bcd_turn !== turn_value[0] && !turn_broken) begin
        fail("bcd_turn changed inside the 16 cycles of a sent window");
      end
    end else if (bcd_turn !== 1'b0) begin
      fail("bcd_turn raised outside the 16 cycles of a sent window");
    end
    if (tx_edge >= turn_last) turn_first = -1;
  endfunction

  function automatic void tx_monitor();
    logic [39:0] word [2];
    bit          reset_view;
    word[0] = tx_lane0_word;
    word[1] = tx_lane1_word;
    reset_view = !tx_rst_n || tx_release_edges <= reset_edges + 1;

    if (($isunknown(word[0]) || $isunknown(word[1]) || $isunknown(bcd_turn)))
      fail("unknown value on tx_lane0_word, tx_lane1_word or bcd_turn");
    check_bcd_turn(reset_view);

    if (reset_view) begin
      if (!all_lanes(word, IDLE_WORD)) fail("tx lanes not IDLE while tx is in reset");
      if (tx_state == TX_PAYLOAD) cut_frame("tx reset");
      tx_state = TX_IDLE;
      return;
    end

    if (abandon_armed && $realtime >= abandon_deadline) begin
      abandon_armed = 1'b0;
      window_abandoned = (tx_state == TX_WINDOW);
      if (tx_state == TX_PAYLOAD && tx_frame_start < abandon_before)
        fail("transmitter kept sending its frame after the reframing buffer restarted");
    end

    case (tx_state)
      TX_PAYLOAD: payload_step(word);
      TX_WINDOW:  window_step(word);
      default: begin
        if (all_lanes(word, FRAME_START_WORD)) start_frame(1'b0);
        else if (!all_lanes(word, IDLE_WORD) && tx_state == TX_IDLE)
          fail($sformatf("words %010h %010h while the transmitter is idle", word[0], word[1]));
      end
    endcase
  endfunction

  logic       bcd_valid_next = 1'b0;
  logic [7:0] bcd_data_next  = 8'h00;

  function automatic void downstream_phy();
    bit present;
    if (bcd_turn === 1'b1 && bcd_valid === 1'b1) back_accept(bcd_data);
    present = (back_source.size() > 0) && ($realtime >= back_pause_until) && !(back_gaps && random_below(100) < 30);
    bcd_valid_next = present;
    bcd_data_next  = present ? back_source[0] : 8'(random32());
  endfunction

  always @(posedge tx_clk) begin
    tx_edge = tx_edge + 1;
    if (tx_rst_n) tx_release_edges = tx_release_edges + 1;
    if (run_started && tx_edge > 2) begin
      tx_monitor();
      downstream_phy();
    end
  end

  always @(posedge tx_clk) begin
    #(0.25 * tx_period);
    bcd_valid = bcd_valid_next;
    bcd_data  = bcd_data_next;
  end

  // Ports while rx_clk is stopped
  realtime stop_checked_from = 0;

  always @(posedge tx_clk) begin
    if (rx_clock_held && $realtime >= stop_checked_from) begin
      if (bcu_turn !== 1'b0 || bcu_valid !== 1'b0 || bcu_data !== 8'h00)
        fail("bcu outputs not 0 while rx_clk is stopped");
      if (tx_lane0_word !== IDLE_WORD || tx_lane1_word !== IDLE_WORD || bcd_turn !== 1'b0)
        fail($sformatf("words %010h %010h and bcd_turn %b while rx_clk is stopped", tx_lane0_word, tx_lane1_word, bcd_turn));
    end
  end

  // ===========================================================================
  // Register ring: reference node and driver
  // ===========================================================================

  int          ring_edge          = 0;
  int          ring_release_edges = 0;
  logic        ring_expect_frame [3] = '{1'b0, 1'b0, 1'b0};
  logic [7:0]  ring_expect_data  [3] = '{8'h00, 8'h00, 8'h00};
  bit          ring_expect_known [3] = '{1'b1, 1'b1, 1'b1};
  int          ring_expect_pos   [3] = '{-1, -1, -1};
  int          ring_position = -1;
  logic [7:0]  ring_hop      = '0;
  logic [7:0]  ring_command  = '0;
  logic [31:0] ring_data     = '0;
  logic [31:0] ring_value    = '0;
  bit          ring_value_known = 1'b0;
  logic [7:0]  ring_capture [7];
  int          ring_frames   = 0;

  function automatic void ring_push(logic frame, logic [7:0] data, bit known, int pos);
    ring_expect_frame[0] = ring_expect_frame[1];
    ring_expect_data[0]  = ring_expect_data[1];
    ring_expect_known[0] = ring_expect_known[1];
    ring_expect_pos[0]   = ring_expect_pos[1];
    ring_expect_frame[1] = ring_expect_frame[2];
    ring_expect_data[1]  = ring_expect_data[2];
    ring_expect_known[1] = ring_expect_known[2];
    ring_expect_pos[1]   = ring_expect_pos[2];
    ring_expect_frame[2] = frame;
    ring_expect_data[2]  = data;
    ring_expect_known[2] = known;
    ring_expect_pos[2]   = pos;
  endfunction

  function automatic void ring_flush();
    for (int n = 0; n < 3; n++) begin
      ring_expect_frame[n] = 1'b0;
      ring_expect_data[n]  = 8'h00;
      ring_expect_known[n] = 1'b1;
      ring_expect_pos[n]   = -1;
    end
    ring_position = -1;
  endfunction

  int      config_writes     = 0;
  realtime fill_written_time = 0;

  // Called at the edge that samples the STATUS byte of an executed CONFIG write
  function automatic void ring_execute_config(logic [31:0] value);
    realtime request;
    config_writes++;
    request = $realtime + REQUEST_RING * ring_period;
    if (value[9:8] != config_value[9:8]) begin
      fill_written_time = $realtime;
      fill_record(request + LOAD_EARLIEST * tx_period, request + LOAD_LATEST * tx_period, config_value[9:8], value[9:8]);
    end
    config_value = value & CONFIG_MASK;
    if (!rx_held_in_reset())
      correct_record(request + LOAD_EARLIEST * rx_period, request + LOAD_LATEST * rx_period, config_value[0]);
  endfunction

  function automatic void ring_monitor();
    logic [7:0] data;
    bit         read;
    int         address;

    if (($isunknown(ring_out_frame) || $isunknown(ring_out_data)))
      fail("unknown value on ring_out_frame or ring_out_data");
    if (ring_out_frame !== ring_expect_frame[0]) begin
      fail($sformatf("ring_out_frame %b, expected %b", ring_out_frame, ring_expect_frame[0]));
    end else if (ring_expect_frame[0]) begin
      if (ring_expect_known[0] && ring_out_data !== ring_expect_data[0])
        fail($sformatf("ring byte %0d forwarded as %02h, expected %02h", ring_expect_pos[0], ring_out_data, ring_expect_data[0]));
      if (ring_expect_pos[0] >= 0 && ring_expect_pos[0] < 7) ring_capture[ring_expect_pos[0]] = ring_out_data;
    end else if (ring_out_data !== 8'h00) begin
      fail("ring_out_data not 0 outside frames");
    end

    if (!ring_rst_n || ring_release_edges < reset_edges + 1 || !ring_in_frame) begin
      ring_push(1'b0, 8'h00, 1'b1, -1);
      ring_position = -1;
      return;
    end

    ring_position++;
    data    = ring_in_data;
    read    = (ring_hop == 8'h00) && !ring_command[7];
    address = ring_command[6:0];
    case (ring_position)
      0: begin
        ring_hop = data;
        ring_push(1'b1, data - 8'd1, 1'b1, 0);
      end
      1: begin
        ring_command = data;
        ring_value_known = 1'b1;
        case (data[6:0])
          REG_ID:     ring_value = ID_VALUE;
          REG_CONFIG: ring_value = config_value;
          default: begin
            ring_value = '0;
            ring_value_known = (data[6:0] > 7'h09);
          end
        endcase
        ring_push(1'b1, data, 1'b1, 1);
      end
      2, 3, 4, 5: begin
        ring_data[8 * (5 - ring_position) +: 8] = data;
        if (read) ring_push(1'b1, ring_value[8 * (5 - ring_position) +: 8], ring_value_known, ring_position);
        else      ring_push(1'b1, data, 1'b1, ring_position);
      end
      6: begin
        if (ring_hop == 8'h00) begin
          if (read) ring_push(1'b1, (address <= 9) ? 8'h01 : 8'h03, 1'b1, 6);
          else      ring_push(1'b1, (address == REG_CONFIG) ? 8'h01 : 8'h03, 1'b1, 6);
          if (!read && address == REG_CONFIG) ring_execute_config(ring_data);
        end else begin
          ring_push(1'b1, data, 1'b1, 6);
        end
        ring_frames++;
      end
      default: ring_push(1'b1, data, 1'b0, ring_position);
    endcase
  endfunction

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    if (ring_rst_n) ring_release_edges = ring_release_edges + 1;
    if (run_started && ring_edge > 2) ring_monitor();
  end

  // ===========================================================================
  // Resets seen by the bench
  // ===========================================================================

  realtime rx_fall_time = 0;
  realtime rx_rise_time = 0;
  realtime rx_out_time  = 0;

  // From rx_rst_n falling to the edge at which rx leaves reset
  function automatic bit rx_held_in_reset();
    return !rx_rst_n || rx_release_edges <= reset_edges;
  endfunction

  // Called at the first rx_clk edge out of reset: rx loads the value that CONFIG
  // holds then, writes made while it was in reset included
  function automatic void correct_reload();
    realtime earliest;
    realtime latest;
    rx_out_time = $realtime;
    earliest = $realtime + RELOAD_RING * ring_period + RELOAD_EARLIEST * rx_period;
    latest   = $realtime + (RELOAD_RING + 1) * ring_period + RELOAD_LATEST * rx_period;
    if (rx_rise_time - rx_fall_time >= RELOAD_RESET_RING * ring_period) correct_record(earliest, latest, config_value[0]);
    else correct_record($realtime, $realtime + LOAD_NS, config_value[0]);
  endfunction

  always @(negedge rx_rst_n) begin
    rx_fall_time     = $realtime;
    rx_release_edges = 0;
    fill_armed  = 1'b0;
    fill_steady = 0;
    if (run_started) begin
      back_mark_risk($realtime);
      slot_broken = 1'b1;
      clear_rx_counters();
    end
  end

  // In capture the first edge after the release samples line words
  always @(posedge rx_rst_n) begin
    rx_rise_time     = $realtime;
    back_pause_until = $realtime + ABANDON_CYCLES * tx_period;
    if (capture) begin
      rx_lane0_word = rx_port_line[0];
      rx_lane1_word = rx_port_line[1];
    end
  end

  always @(negedge tx_rst_n) begin
    tx_release_edges = 0;
    fill_armed  = 1'b0;
    fill_steady = 0;
    if (run_started) begin
      back_mark_risk($realtime + VISIBLE_CYCLES * rx_period);
    end
  end

  always @(negedge ring_rst_n) begin
    ring_release_edges = 0;
    fill_armed  = 1'b0;
    fill_steady = 0;
    ring_flush();
    config_value = CONFIG_RESET;
  end

  always @(posedge ring_rst_n) correct_record($realtime, $realtime + LOAD_NS, CONFIG_RESET[0]);

  // ===========================================================================
  // Scenario steps
  // ===========================================================================

  real base_latency = 0.0;

  task automatic wait_rx(int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic wait_frames(int frames);
    wait_rx(frames * PERIOD_WORDS);
  endtask

  task automatic wait_lane0_position(int pos);
    @(posedge rx_clk);
    while (lane0_index < STREAM_LEAD || (lane0_index - STREAM_LEAD) % PERIOD_WORDS != pos) @(posedge rx_clk);
  endtask

  task automatic wait_delivered(int s);
    int limit;
    limit = word0_edge(s) + 4 * PERIOD_WORDS;
    while (tx_last_delivered < s && rx_edge < limit) @(posedge rx_clk);
    if (tx_last_delivered < s) fail($sformatf("frame %0d not sent in time (last sent %0d)", s, tx_last_delivered));
  endtask

  // Words a frame broken off at position p of its later lane may send: the groups
  // that can have left the decoder, at the earliest, before the break
  function automatic int groups_out_before(int p);
    if (p < GROUP_WORDS - 1 + DECODE_LATENCY) return 0;
    return GROUP_WORDS * ((p - (GROUP_WORDS - 1 + DECODE_LATENCY)) / GROUP_WORDS + 1);
  endfunction

  function automatic void mark_droppable(int low, int high);
    for (int s = (low < 0 ? 0 : low); s <= high && s < MAX_FRAMES; s++) frame_droppable[s] = 1'b1;
  endfunction

  // Clean frames from here to the transmitter
  task automatic go_clean();
    int clean_from;
    error_mode = ERRORS_NONE;
    clean_from = frames_generated;
    wait_delivered(clean_from);
  endtask

  // ---------------------------------------------------------------------------
  // Ring access
  // ---------------------------------------------------------------------------

  task automatic ring_transfer(input logic [7:0] hop, input logic [7:0] command, input logic [31:0] data,
                               input logic [7:0] status, input int length, output logic [31:0] data_out,
                               output logic [7:0] status_out);
    logic [7:0] bytes [7];
    bytes[0] = hop;
    bytes[1] = command;
    bytes[2] = data[31:24];
    bytes[3] = data[23:16];
    bytes[4] = data[15:8];
    bytes[5] = data[7:0];
    bytes[6] = status;
    for (int n = 0; n < 7; n++) ring_capture[n] = 8'hxx;
    for (int n = 0; n < length; n++) begin
      @(posedge ring_clk);
      #(0.25 * ring_period);
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[n];
    end
    @(posedge ring_clk);
    #(0.25 * ring_period);
    ring_in_frame = 1'b0;
    ring_in_data  = 8'(random32());
    @(posedge ring_clk);
    #(0.25 * ring_period);
    ring_in_data  = 8'h00;
    repeat (2) @(posedge ring_clk);
    #(0.25 * ring_period);
    data_out   = {ring_capture[2], ring_capture[3], ring_capture[4], ring_capture[5]};
    status_out = ring_capture[6];
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    logic [7:0] status;
    ring_transfer(8'h00, {1'b0, address}, random32(), 8'h00, 7, value, status);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic [7:0]  status;
    ring_transfer(8'h00, {1'b1, address}, value, 8'h00, 7, data, status);
  endtask

  // The COMMAND byte is sampled at the first ring_clk edge at or after the given time
  task automatic read_status_at(input realtime when, output logic [31:0] value);
    @(posedge ring_clk);
    while ($realtime + 3 * ring_period < when - 0.001) @(posedge ring_clk);
    read_register(REG_STATUS, value);
  endtask

  task automatic write_config_answered(input logic [31:0] value, input string label);
    logic [31:0] data;
    logic [7:0]  status;
    ring_transfer(8'h00, {1'b1, REG_CONFIG}, value, 8'h00, 7, data, status);
    if (data !== value || status !== 8'h01)
      fail($sformatf("%s: CONFIG write of %08h answered with DATA %08h and STATUS %02h", label, value, data, status));
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s: register %02h reads %08h, expected %08h", label, address, value, expected));
  endtask

  task automatic pass_through_frame(input int length);
    logic [31:0] data;
    logic [7:0]  status;
    logic [7:0]  hop;
    hop = 8'd1 + random_below(255);
    ring_transfer(hop, 8'(random32()), random32(), 8'(random32()), length, data, status);
  endtask

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  task automatic check_counters(input string label);
    logic [31:0] value;
    $display("%s: expecting CORRECTED %0d %0d, UNCORRECTABLE %0d %0d, LOCK_LOSS %0d %0d, SKEW_FAULT %0d", label,
             expect_corrected[0], expect_corrected[1], expect_uncorrectable[0], expect_uncorrectable[1],
             expect_lock_loss[0], expect_lock_loss[1], expect_skew_fault);
    expect_register(REG_DECODE_LATENCY, decoded_since_reset ? DECODE_LATENCY : 0, {label, ", DECODE_LATENCY"});
    for (int lane = 0; lane < 2; lane++) begin
      expect_register(REG_CORRECTED0 + lane, saturate16(expect_corrected[lane]), $sformatf("%s, CORRECTED%0d", label, lane));
      expect_register(REG_UNCORRECTABLE0 + lane, saturate16(expect_uncorrectable[lane]),
                      $sformatf("%s, UNCORRECTABLE%0d", label, lane));
    end
    value = {expect_lock_loss[1] > 255 ? 8'hFF : 8'(expect_lock_loss[1]), expect_lock_loss[0] > 255 ? 8'hFF : 8'(expect_lock_loss[0])};
    expect_register(REG_LOCK_LOSS, value, {label, ", LOCK_LOSS"});
    if (expect_skew_fault >= 0) expect_register(REG_SKEW_FAULT, saturate16(expect_skew_fault), {label, ", SKEW_FAULT"});
  endtask

  // A counter read in traffic lies between the groups surely counted by the oldest
  // snapshot and every group that has reached the port
  task automatic check_counters_in_traffic(input string label);
    logic [31:0] value;
    realtime     read_time;
    realtime     arrival;
    int          low;
    int          high;
    int          allowed;
    int          counts [2];
    for (int lane = 0; lane < 2; lane++) begin
      for (int kind = 0; kind < 2; kind++) begin
        read_register(kind ? REG_UNCORRECTABLE0 + lane : REG_CORRECTED0 + lane, value);
        read_time = $realtime;
        low  = 0;
        high = 0;
        for (int s = 0; s < frames_generated; s++) begin
          if (frame_state[s] == FRAME_DROPPED || frame_state[s] == FRAME_CUT) continue;
          for (int g = 0; g < GROUPS; g++) begin
            arrival = group_arrival(s, g);
            if (arrival_time[s][g][0] == 0 || arrival_time[s][g][1] == 0 || arrival < counters_since) continue;
            allowed = correct_allowed(group_entry(s, g), group_entry(s, g));
            if (frame_variant[s][g] != 0) allowed = frame_variant[s][g];
            for (int v = 0; v < 2; v++)
              counts[v] = kind ? uncorrectable_count[s][lane][g][v] : corrected_count[s][lane][g][v];
            if (allowed == 1) counts[1] = counts[0];
            if (allowed == 2) counts[0] = counts[1];
            if (arrival <= read_time) high += (counts[0] > counts[1]) ? counts[0] : counts[1];
            if (arrival + (ENTRY_CYCLES + 250) * rx_period + (FOLLOW_RING + 8) * ring_period < read_time)
              low += (counts[0] < counts[1]) ? counts[0] : counts[1];
          end
        end
        if (value < low || value > high)
          fail($sformatf("%s: %s%0d reads %0d, expected %0d to %0d", label, kind ? "UNCORRECTABLE" : "CORRECTED",
                         lane, value, low, high));
      end
    end
  endtask

  // Exact counters once every errored frame is sent
  task automatic settle_and_check(input string label);
    int saved;
    int target;
    saved = error_mode;
    error_mode = ERRORS_NONE;
    target = frames_generated;
    wait_delivered(target);
    #((FOLLOW_RING + 1) * ring_period);
    check_counters(label);
    error_mode = saved;
  endtask

  // ---------------------------------------------------------------------------
  // Start of every run
  // ---------------------------------------------------------------------------

  task automatic power_up();
    logic [31:0] value;
    #(3.3 * rx_period);
    rx_rst_n = 1'b1;
    #(1.7 * tx_period);
    tx_rst_n = 1'b1;
    #(0.6 * ring_period);
    ring_rst_n = 1'b1;

    // A transfer drives its byte 0 after the next edge, so this frame has its
    // byte 0 sampled at the third edge after the release
    @(posedge ring_clk);
    read_register(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h at the first access after reset", value));
    expect_register(REG_CONFIG, CONFIG_RESET, "CONFIG after reset");
  endtask

  task automatic start_traffic();
    int first;
    error_mode = ERRORS_NONE;
    power_up();
    while (tx_first_delivered < 0 && rx_edge < word0_edge(STARTUP_FRAMES + 1) + 2 * PERIOD_WORDS) @(posedge rx_clk);
    if (tx_first_delivered < 0) begin
      fail("no frame sent after power-up");
      return;
    end
    first = tx_first_delivered;
    wait_delivered(first + 2);
    base_latency = (frame_latency[first + 1] + frame_latency[first + 2]) / 2.0;
    $display("first frame sent: %0d, rx to tx latency %0.1f rx_clk cycles", first, base_latency);
  endtask

  task automatic expect_latency(input int s, input real expected, input string label);
    if (frame_state[s] != FRAME_DELIVERED && frame_state[s] != FRAME_CUT) begin
      fail($sformatf("%s: frame %0d not sent", label, s));
      return;
    end
    if (frame_latency[s] > expected + LATENCY_SLACK || frame_latency[s] < expected - LATENCY_SLACK)
      fail($sformatf("%s: frame %0d latency %0.1f rx_clk cycles, expected %0.1f", label, s, frame_latency[s], expected));
  endtask

  task automatic expect_steady_latency(input int low, input int high, input real band, input string label);
    real lowest;
    real highest;
    lowest  = 1.0e9;
    highest = -1.0e9;
    for (int s = low; s <= high; s++) begin
      if (frame_state[s] != FRAME_DELIVERED) begin
        fail($sformatf("%s: frame %0d not sent", label, s));
        continue;
      end
      if (frame_latency[s] < lowest) lowest = frame_latency[s];
      if (frame_latency[s] > highest) highest = frame_latency[s];
    end
    $display("%s: latency %0.1f to %0.1f rx_clk cycles over frames %0d to %0d", label, lowest, highest, low, high);
    if (highest - lowest > band) fail($sformatf("%s: latency not steady", label));
  endtask

  // Every window chosen after the latest load of a lower FILL_SEL is 23 cycles
  // long until the fill has moved by the given number of words, and none chosen
  // before the earliest load is
  task automatic expect_fill_windows(input int first, input realtime written, input int step, input string label);
    int      shortened;
    realtime choice;
    realtime request;
    shortened = 0;
    request   = written + REQUEST_RING * ring_period;
    for (int n = first; n < window_log_time.size(); n++) begin
      choice = window_log_time[n] - (WINDOW_CHOICE + 1) * tx_period;
      if (window_log_length[n] == 25) fail($sformatf("%s: window of 25 cycles after the fill target fell", label));
      if (choice > request + LOAD_LATEST * tx_period && shortened < step && window_log_length[n] != 23)
        fail($sformatf("%s: window chosen %0.1f ns after the write is %0d cycles long", label,
                       choice - written, window_log_length[n]));
      if (choice <= request + LOAD_EARLIEST * tx_period && window_log_length[n] == 23)
        fail($sformatf("%s: window chosen %0.1f ns after the write is 23 cycles long, before the new target can be in use",
                       label, choice - written));
      if (window_log_length[n] == 23) shortened++;
    end
    $display("%s: %0d windows of 23 cycles after the write", label, shortened);
    if (shortened != step) fail($sformatf("%s: %0d windows of 23 cycles, expected %0d", label, shortened, step));
  endtask

  // ---------------------------------------------------------------------------
  // CONFIG writes placed against the load bounds
  // ---------------------------------------------------------------------------

  // A transfer started after a ring_clk edge has its STATUS byte sampled 8 edges later
  localparam int STATUS_EDGE = 8;

  // The STATUS byte is placed so that the next group enters the decoder in the
  // ring_clk cycle after the latest CORRECT_EN load, or in the one before the earliest
  task automatic write_config_near_group(input logic [31:0] value, input bit after);
    realtime entry;
    realtime status_edge;
    realtime bound;
    int      s;
    int      g;
    bound = REQUEST_RING * ring_period + (after ? LOAD_LATEST : LOAD_EARLIEST) * rx_period;
    s = 0;
    g = 0;
    entry = 0;
    while (entry < $realtime + (STATUS_EDGE + 4) * ring_period + bound) begin
      entry = edge_time(word0_edge(s) + GROUP_WORDS * g + DECODER_ENTRY);
      g++;
      if (g == GROUPS) begin
        g = 0;
        s++;
      end
    end
    do begin
      @(posedge ring_clk);
      status_edge = $realtime + STATUS_EDGE * ring_period;
    end while (after ? status_edge + bound + ring_period < entry : status_edge + bound < entry);
    $display("CONFIG %08h written with its STATUS byte %0.2f ns before a group enters the decoder", value,
             entry - status_edge);
    write_register(REG_CONFIG, value);
  endtask

  // The same for the choice of the next sent window and the latest FILL_SEL load
  task automatic write_config_near_window(input logic [31:0] value);
    realtime choice;
    realtime status_edge;
    realtime bound;
    int      last;
    bound = REQUEST_RING * ring_period + LOAD_LATEST * tx_period;
    last  = window_log_time.size() - 1;
    choice = window_log_time[last] + (FRAME_WORDS + window_log_length[last]) * tx_period - (WINDOW_CHOICE + 1) * tx_period;
    while (choice < $realtime + (STATUS_EDGE + 4) * ring_period + bound)
      choice += (FRAME_WORDS + 24) * tx_period;
    do begin
      @(posedge ring_clk);
      status_edge = $realtime + STATUS_EDGE * ring_period;
    end while (status_edge + bound + ring_period < choice);
    $display("CONFIG %08h written with its STATUS byte %0.2f ns before a window is chosen", value, choice - status_edge);
    write_register(REG_CONFIG, value);
  endtask

  // ---------------------------------------------------------------------------
  // Resets in traffic
  // ---------------------------------------------------------------------------

  localparam int WRITE_NONE   = 0;
  localparam int WRITE_DURING = 1;
  localparam int WRITE_LOAD   = 2;

  // Asserts a reset once the CONFIG write now in the ring has been executed, so
  // that the domain is reset while the load of the new value is in progress
  task automatic write_then_reset(input logic [31:0] value, input bit rx_domain);
    int written;
    written = config_writes;
    fork
      write_register(REG_CONFIG, value);
      begin
        if (rx_domain) begin
          while (config_writes == written) @(posedge rx_clk);
          @(posedge rx_clk);
          #(0.4 * rx_period);
          rx_rst_n = 1'b0;
        end else begin
          while (config_writes == written) @(posedge tx_clk);
          @(posedge tx_clk);
          #(0.4 * tx_period);
          tx_rst_n = 1'b0;
        end
      end
    join
  endtask

  localparam int AT_RECEIVED    = 0;
  localparam int AT_SENT_WORD   = 1;
  localparam int AT_SENT_WINDOW = 2;

  function automatic int fill_words(logic [1:0] select);
    case (select)
      2'd0:    return 80;
      2'd1:    return 96;
      2'd2:    return 128;
      default: return 160;
    endcase
  endfunction

  function automatic void arm_rx_reset();
    mark_droppable(tx_last_delivered + 1, frames_generated + 1);
    abandon_armed    = 1'b1;
    abandon_before   = $realtime;
    abandon_deadline = $realtime + ABANDON_CYCLES * tx_period;
    back_space_from  = $realtime + 4 * PERIOD_WORDS * rx_period;
  endfunction

  // Lock within two frames of valid input from the first edge out of reset
  function automatic int arm_rx_relock(string label, realtime held, int release_edge);
    int first_valid;
    int last_droppable;
    first_valid = 0;
    while (word0_edge(first_valid) < release_edge + reset_edges + 1) first_valid++;
    last_droppable = first_valid;
    while (word0_edge(last_droppable + 1) <= release_edge + reset_edges + 1 + 2 * PERIOD_WORDS + 1) last_droppable++;
    mark_droppable(tx_last_delivered + 1, last_droppable - 1);
    first_armed = 1'b1;
    first_from  = abandon_deadline;
    first_low   = first_valid;
    first_high  = last_droppable;
    first_label = label;
    $display("%s: rx reset from %0.1f ns to %0.1f ns, first frame expected %0d to %0d", label, held, $realtime,
             first_valid, last_droppable);
    return last_droppable;
  endfunction

  // The first frame after the reset starts at the fill target in use
  task automatic expect_rx_relock(input string label, input int last_droppable);
    wait_delivered(last_droppable + 1);
    if (first_frame >= 0)
      expect_latency(first_frame, base_latency + fill_words(config_value[9:8]) - 96, {label, ", first frame after the rx reset"});
    expect_register(REG_STATUS, STATUS_RUNNING, {label, ", STATUS after relock"});
  endtask

  task automatic rx_reset_in_traffic(input string label, input int hold_cycles, input bit read_during, input int anchor,
                                     input int position, input int write_mode, input logic [31:0] write_value);
    int   release_edge;
    int   last_droppable;
    realtime held;

    go_clean();
    back_enqueue(6);
    if (write_mode == WRITE_LOAD) begin
      mark_droppable(tx_last_delivered + 1, frames_generated + 1);
      write_then_reset(write_value, 1'b1);
    end else if (anchor != AT_RECEIVED) begin
      while (!(tx_state == (anchor == AT_SENT_WORD ? TX_PAYLOAD : TX_WINDOW) && tx_index == position)) @(posedge tx_clk);
      #(0.3 * tx_period);
      rx_rst_n = 1'b0;
    end else begin
      wait_lane0_position(position);
      #(0.4 * rx_period);
      rx_rst_n = 1'b0;
    end
    held = $realtime;
    arm_rx_reset();

    // bytes offered now are accepted while rx is in reset and must be discarded
    back_enqueue(8);
    if (read_during) begin
      #((FOLLOW_RING + 1) * ring_period);
      expect_register(REG_STATUS, 32'h0000_0010, {label, ", STATUS in rx reset"});
      if (write_mode == WRITE_DURING) write_register(REG_CONFIG, write_value);
      expect_register(REG_CORRECTED0, 0, {label, ", CORRECTED0 in rx reset"});
      expect_register(REG_DECODE_LATENCY, 0, {label, ", DECODE_LATENCY in rx reset"});
    end
    while ($realtime < held + hold_cycles * rx_period) @(posedge rx_clk);
    #(0.5 * rx_period);
    rx_rst_n = 1'b1;
    release_edge = rx_edge;
    last_droppable = arm_rx_relock(label, held, release_edge);
    expect_rx_relock(label, last_droppable);
  endtask

  // rx_clk is held low from the first rising edge after rx_rst_n falls, as a clock
  // recovery unit that loses lock squelches its output, so only the asynchronous
  // reset acts on rx
  task automatic rx_reset_with_clock_stopped(input string label, input int position, input logic [31:0] first_value,
                                             input logic [31:0] second_value);
    int          release_edge;
    int          last_droppable;
    logic [31:0] value;
    realtime     held;

    go_clean();
    back_enqueue(6);
    wait_lane0_position(position);
    #(0.4 * rx_period);
    stop_checked_from = $realtime + ABANDON_CYCLES * tx_period + STATUS_FOLLOW * ring_period;
    rx_rst_n      = 1'b0;
    rx_clock_held = 1'b1;
    held = $realtime;
    arm_rx_reset();
    back_enqueue(8);

    // accesses while rx_clk is stopped
    #(stop_checked_from - $realtime);
    expect_register(REG_STATUS, 32'h0000_0010, {label, ", STATUS"});
    write_config_answered(first_value, label);
    check_counters(label);
    write_config_answered(second_value, label);
    expect_register(REG_CONFIG, second_value & CONFIG_MASK, {label, ", CONFIG"});
    expect_register(REG_STATUS, 32'h0000_0010, {label, ", STATUS at the end of the stop"});

    // The clock restarts in the ring_clk cycle before byte 0 of this read is
    // sampled, and rx_rst_n rises after its first rising edge
    @(posedge ring_clk);
    fork
      begin
        read_register(REG_STATUS, value);
        if (value !== 32'h0000_0010 && value !== 32'h0000_0000)
          fail($sformatf("%s: STATUS reads %08h at the first access after the restart", label, value));
      end
      begin
        @(posedge ring_clk);
        #(0.5 * ring_period);
        rx_clock_held = 1'b0;
        @(posedge rx_clk);
        #(0.5 * rx_period);
        rx_rst_n = 1'b1;
        release_edge = rx_edge;
      end
    join
    last_droppable = arm_rx_relock(label, held, release_edge);

    // The latest frame that can be the first sent carries parity errors, which
    // only the loaded CORRECT_EN decodes as expected
    if (frames_generated > last_droppable) fail("bench plan: the frame for the parity errors is already built");
    frame_plan[last_droppable] = PLAN_PARITY;

    // The lanes cannot lock before the next FRAME_START
    while ($realtime < rx_out_time + (STATUS_FOLLOW + 1) * ring_period) @(posedge ring_clk);
    expect_register(REG_STATUS, 32'h0000_0000, {label, ", STATUS out of reset"});
    expect_rx_relock(label, last_droppable);
  endtask

  // ---------------------------------------------------------------------------
  // rx resets placed against the hunt
  // ---------------------------------------------------------------------------

  task automatic wait_rx_edge(input int edge_index);
    if (rx_edge >= edge_index) fail($sformatf("bench plan: rx_clk edge %0d has passed", edge_index));
    while (rx_edge < edge_index) begin
      @(posedge rx_clk);
      #(0.1 * rx_period);
    end
  endtask

  localparam int RELOCK_WINDOW_IN_RESET = 0;
  localparam int RELOCK_WINDOW_FIRST    = 1;
  localparam int RELOCK_FALSE_START     = 2;
  localparam int RELOCK_BALANCED        = 3;
  localparam int RELOCK_HIGH_BIT        = 4;

  function automatic string relock_label(int kind);
    case (kind)
      RELOCK_WINDOW_IN_RESET: return "WINDOW word sampled in reset";
      RELOCK_WINDOW_FIRST:    return "WINDOW word first out of reset";
      RELOCK_FALSE_START:     return "FRAME_START in window cycle 6";
      RELOCK_BALANCED:        return "every flag 0";
      default:                return "message words balanced with bit 31 set";
    endcase
  endfunction

  // rx resets released against the line, one of five kinds:
  //   RELOCK_WINDOW_IN_RESET  Lane 0 comes back at bit offset 0, the offset that the
  //                           reset restores, and the first word that HUNT may judge
  //                           is window cycle 1. The WINDOW word was sampled in reset,
  //                           so the lane cannot lock at the next FRAME_START.
  //   RELOCK_WINDOW_FIRST     The same from the WINDOW word, so the lane locks there.
  //                           Word 255, sampled in reset, carries a WINDOW header and
  //                           window cycle 22 an exact FRAME_START, which would make a
  //                           marker one word early if that word were judged.
  //   RELOCK_FALSE_START      Lane 0 comes back at word 222, and window cycle 6 of this
  //                           and the next frames carries an exact FRAME_START word
  //                           among words with sync field 01. The word 23 before it is
  //                           a payload word, so only the FRAME_START that follows the
  //                           WINDOW word by 23 words ends the hunt.
  //   RELOCK_BALANCED         Every scrambled payload word holds 16 ones, so every flag
  //                           is 0. The reset lasts 1 to 40 cycles at a random place and
  //                           the lanes come back at random bit offsets.
  //   RELOCK_HIGH_BIT         Every scrambled message word holds 16 ones and has bit 31
  //                           set, so seven bits below the lane's offset the reserved
  //                           bit 32 and payload bit 31 read as sync field 01 in nearly
  //                           every word. Lane 1 comes back at bit offset 28 with an
  //                           IDLE window and no lane skew, lane 0 at a random offset
  //                           with IDLE and sync field 01 in its window cycles. The
  //                           reset is placed as for RELOCK_BALANCED.
  // In the last two, both LOCK bits must be set for a STATUS read whose COMMAND byte
  // is sampled two frames plus the snapshot bound after rx leaves reset. The PHY
  // keeps sending line words through each of these resets.
  task automatic relock_from_reset(input int kind, input int number);
    int          s;
    int          position;
    int          hold;
    int          offset [2];
    int          delay [2];
    int          exchange;
    int          release_edge;
    int          last_droppable;
    bit          random_place;
    realtime     held;
    realtime     left;
    logic [31:0] value;
    string       label;

    random_place = (kind == RELOCK_BALANCED || kind == RELOCK_HIGH_BIT);
    label = {"rx reset, ", relock_label(kind)};
    if (capture) label = {"rx reset in capture, ", relock_label(kind)};
    if (random_place) label = $sformatf("%s, reset %0d", label, number);
    balanced_payload = (kind == RELOCK_BALANCED);
    high_bit_payload = (kind == RELOCK_HIGH_BIT);
    valid_window     = (kind == RELOCK_HIGH_BIT);
    go_clean();
    s = frames_generated + 1;
    position  = (kind == RELOCK_WINDOW_IN_RESET) ? WINDOW_POS + 1 : WINDOW_POS;
    hold      = 6;
    offset[0] = 0;
    offset[1] = 0;
    delay     = lane_delay;
    if (kind == RELOCK_WINDOW_FIRST) frame_plan[s] = PLAN_EARLY_MARKER;
    if (kind == RELOCK_FALSE_START) begin
      for (int k = s; k < s + 4; k++) frame_plan[k] = PLAN_FALSE_START;
      position = WINDOW_POS + 6 - 40;
    end
    if (random_place) begin
      position  = random_below(PERIOD_WORDS);
      hold      = 1 + random_below(40);
      offset[0] = random_below(40);
      offset[1] = random_below(40);
    end
    if (kind == RELOCK_HIGH_BIT) begin
      offset[1] = 28;
      delay     = '{0, 0};
    end

    // A bit offset delays a lane by that many bits, so the lane that is behind
    // takes the smaller offset to keep the skew within 80 words
    if ((delay[0] > delay[1] && offset[0] > offset[1]) || (delay[1] > delay[0] && offset[1] > offset[0])) begin
      exchange  = offset[0];
      offset[0] = offset[1];
      offset[1] = exchange;
    end

    // rx_rst_n rises so that the first edge out of reset samples the port word that
    // completes lane 0's word at this position
    line_in_reset = 1'b1;
    release_edge = STREAM_LEAD + PERIOD_WORDS * s + position + delay[0] + ((offset[0] > 0) ? 1 : 0) - reset_edges;
    wait_rx_edge(release_edge - hold);
    #(0.3 * rx_period);
    rx_rst_n = 1'b0;
    lane_offset = offset;
    lane_delay  = delay;
    held = $realtime;
    arm_rx_reset();
    wait_rx_edge(release_edge);
    #(0.4 * rx_period);
    rx_rst_n = 1'b1;
    last_droppable = arm_rx_relock(label, held, release_edge);

    if (!random_place) begin
      first_low  = (kind == RELOCK_WINDOW_IN_RESET) ? s + 2 : s + 1;
      first_high = first_low;
      $display("%s: first frame must be %0d", label, first_low);
    end else begin
      $display("%s: %0d cycles at word %0d, bit offsets %0d and %0d", label, hold, position, offset[0], offset[1]);
      left = capture ? rx_rise_time : edge_time(release_edge + reset_edges);
      read_status_at(left + 2 * PERIOD_WORDS * rx_period + (STATUS_FOLLOW + 1) * ring_period, value);
      if (value[1:0] !== 2'b11 || value[5:4] !== 2'b00)
        fail($sformatf("%s: STATUS reads %08h two frames after rx left reset, LOCK0 and LOCK1 must be set", label, value));
    end
    expect_rx_relock(label, last_droppable);
    line_in_reset    = 1'b0;
    balanced_payload = 1'b0;
    high_bit_payload = 1'b0;
    valid_window     = 1'b0;
  endtask

  task automatic tx_reset_in_traffic(input string label, input int hold_cycles, input bit read_during, input int fill,
                                     input int state, input int index, input int write_mode, input logic [31:0] write_value);
    int   next_frame;
    realtime held;
    realtime released;

    go_clean();
    back_enqueue(6);
    if (write_mode == WRITE_LOAD) begin
      mark_droppable(tx_last_frame, tx_last_frame + 1);
      write_then_reset(write_value, 1'b0);
    end else begin
      while (!(tx_state == state && tx_index == index)) @(posedge tx_clk);
      #(0.3 * tx_period);
      tx_rst_n = 1'b0;
    end
    held = $realtime;
    mark_droppable(tx_last_frame, tx_last_frame);
    back_space_from = $realtime + 4 * PERIOD_WORDS * rx_period;

    if (read_during) begin
      #((FOLLOW_RING + 1) * ring_period);
      expect_register(REG_STATUS, 32'h0000_0027, {label, ", STATUS in tx reset"});
      if (write_mode == WRITE_DURING) write_register(REG_CONFIG, write_value);
    end
    while ($realtime < held + hold_cycles * tx_period) @(posedge tx_clk);
    #(0.5 * tx_period);
    tx_rst_n = 1'b1;
    released = $realtime;
    gap_allowed_until = released + 2 * PERIOD_WORDS * rx_period;

    // first receive frame after the restart
    next_frame = 0;
    while (edge_time(word0_edge(next_frame)) <= released) next_frame++;
    mark_droppable(tx_last_frame, next_frame - 1);
    first_armed = 1'b1;
    first_from  = released;
    first_low   = next_frame - 1;
    first_high  = next_frame;
    first_label = label;
    $display("%s: tx reset for %0d cycles, first frame expected %0d or %0d", label, hold_cycles, next_frame - 1, next_frame);
    wait_delivered(next_frame + 1);
    if (first_frame >= 0) expect_latency(first_frame, base_latency + fill - 96, {label, ", first frame after the tx reset"});
  endtask

  localparam int ACCESS_CONFIG_READ  = 0;
  localparam int ACCESS_CONFIG_WRITE = 1;
  localparam int ACCESS_STATUS_FIRST = 2;
  localparam int ACCESS_STATUS_LATER = 3;

  task automatic ring_reset_in_traffic(input string label, input int hold_cycles, input bit mid_frame,
                                       input int first_access);
    @(posedge ring_clk);
    if (mid_frame) begin
      fork
        begin
          logic [31:0] ignored_data;
          logic [7:0]  ignored_status;
          ring_transfer(8'd5, 8'h81, random32(), 8'h00, 7, ignored_data, ignored_status);
        end
        begin
          repeat (3) @(posedge ring_clk);
          #(0.4 * ring_period);
          ring_rst_n = 1'b0;
        end
      join
    end else begin
      #(0.4 * ring_period);
      ring_rst_n = 1'b0;
    end

    // In capture the first access has its byte 0 sampled at the first edge after
    // the release, so it is driven in the last cycle of the reset
    if (capture && first_access != ACCESS_STATUS_LATER) begin
      repeat (hold_cycles - 1) @(posedge ring_clk);
      fork
        ring_first_access(label, first_access);
        begin
          @(posedge ring_clk);
          #(0.3 * ring_period);
          ring_rst_n = 1'b1;
        end
      join
    end else begin
      repeat (hold_cycles) @(posedge ring_clk);
      #(0.3 * ring_period);
      ring_rst_n = 1'b1;
      @(posedge ring_clk);
      ring_first_access(label, first_access);
    end
    $display("%s: ring reset for %0d cycles", label, hold_cycles);
  endtask

  task automatic ring_first_access(input string label, input int first_access);
    logic [31:0] value;
    case (first_access)
      ACCESS_CONFIG_WRITE: write_register(REG_CONFIG, 32'h0000_0100);
      ACCESS_CONFIG_READ: begin
        read_register(REG_CONFIG, value);
        if (value !== CONFIG_RESET) fail($sformatf("%s: CONFIG reads %08h at the first access after the ring reset", label, value));
      end

      // The first snapshot may not have completed when the COMMAND byte is sampled
      // at the edge after the first accepted one, so STATUS reads 0 or its value
      ACCESS_STATUS_FIRST: begin
        read_register(REG_STATUS, value);
        $display("%s: STATUS reads %08h at the first access", label, value);
        if (value !== 0 && value !== STATUS_RUNNING)
          fail($sformatf("%s: STATUS reads %08h at the first access after the ring reset", label, value));
      end

      // COMMAND sampled at the sixth edge, three cycles after a first snapshot
      // request made at the third
      ACCESS_STATUS_LATER: begin
        repeat (2) @(posedge ring_clk);
        expect_register(REG_STATUS, STATUS_RUNNING, {label, ", STATUS"});
        expect_register(REG_DECODE_LATENCY, DECODE_LATENCY, {label, ", DECODE_LATENCY"});
      end
      default: ;
    endcase
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Sustained workload: random 0 to 3 errors in every codeword, light back channel
  task automatic run_workload();
    int          measure_from;
    int          measure_to;
    logic [31:0] latency;
    real         words;
    real         cycles;
    real         figure;
    real         lowest;
    start_traffic();
    error_mode = ERRORS_RANDOM;
    measure_from = frames_generated + 1;
    for (int n = 0; n < 24; n++) begin
      back_enqueue(random_below(12));
      wait_frames(1);
      if (n == 8 || n == 16) check_counters_in_traffic("workload");
    end
    measure_to = tx_last_delivered;
    settle_and_check("end of workload");
    expect_register(REG_STATUS, STATUS_RUNNING, "STATUS in traffic");
    expect_register(REG_CONFIG, CONFIG_RESET, "CONFIG");
    expect_steady_latency(measure_from, measure_to, LATENCY_SLACK, "workload");

    // corrected words a lane over the rx_clk cycles outside windows, whole frames
    lowest = 1.0e9;
    for (int lane = 0; lane < 2; lane++) begin
      words  = 0;
      cycles = frame_last_edge[measure_to] - frame_first_edge[measure_from] + 1;
      for (int s = measure_from; s <= measure_to; s++) begin
        words += frame_good_words[s][lane];
        if (s < measure_to) cycles -= frame_window[s];
      end
      figure = 1000.0 * words / (cycles * tx_period / rx_period);
      if (figure < lowest) lowest = figure;
    end
    read_register(REG_DECODE_LATENCY, latency);
    $display("FIGURE payload_words_per_kcycle %0d", $rtoi(lowest + 1.0e-6));
    $display("FIGURE decode_latency_cycles %0d", latency);
    $display("FIGURE workload_from_ns %0.0f", frame_first_time[measure_from]);
    $display("FIGURE workload_to_ns %0.0f", frame_last_time[measure_to]);
  endtask

  // Uncorrectable codewords of both kinds, parity errors, header flips, a burst,
  // flag copies in the WINDOW word, bursts over its data field and CORRECT_EN = 0
  task automatic run_errors();
    int s;
    start_traffic();
    error_mode = ERRORS_RANDOM;
    s = frames_generated + 1;
    frame_plan[s]     = PLAN_UNCORRECTABLE;
    frame_plan[s + 1] = PLAN_HEADER;
    frame_plan[s + 2] = PLAN_PARITY | PLAN_WINDOW_A;
    frame_plan[s + 3] = PLAN_BURST;
    frame_plan[s + 4] = PLAN_UNCORRECTABLE | PLAN_WINDOW_B;
    frame_plan[s + 5] = PLAN_PARITY;
    frame_plan[s + 6] = PLAN_MARKED;

    // Word 255's flag is sent as 0 and then as 1 under the bursts, which reach one
    // of its copies, so word 255 must arrive intact and no codeword is uncorrectable
    frame_plan[s + 7] = PLAN_WINDOW_BURST;
    frame_plan[s + 8] = PLAN_WINDOW_BURST | PLAN_LAST_FLAG;
    back_enqueue(10);
    wait_delivered(s + 9);

    write_config_near_group(32'h0000_0100, 1'b1);
    expect_register(REG_CONFIG, 32'h0000_0100, "CONFIG after write");
    error_mode = ERRORS_LIGHT;
    wait_frames(2);
    s = frames_generated + 1;
    frame_plan[s]     = PLAN_UNCORRECTABLE;
    frame_plan[s + 1] = PLAN_PARITY;
    wait_delivered(s + 2);
    write_config_near_group(CONFIG_RESET, 1'b0);
    wait_frames(3);
    settle_and_check("end of errors");
    expect_register(REG_CONFIG, CONFIG_RESET, "CONFIG");
    expect_register(REG_STATUS, STATUS_RUNNING, "STATUS");
  endtask

  // Lane skew at the limit of pairing, then rx resets with every flag 0
  task automatic run_skew();
    start_traffic();
    error_mode = ERRORS_RANDOM;
    back_enqueue(20);
    wait_frames(8);
    settle_and_check("end of skew");
    expect_register(REG_STATUS, STATUS_RUNNING, "STATUS");
    expect_steady_latency(tx_first_delivered + 1, tx_last_delivered, LATENCY_SLACK, "skew");

    for (int n = 1; n <= 8; n++) relock_from_reset(RELOCK_BALANCED, n);
    error_mode = ERRORS_RANDOM;
    back_enqueue(12);
    wait_frames(2);
    settle_and_check("end of rx resets with every flag 0");
    expect_register(REG_STATUS, STATUS_RUNNING, "STATUS after the rx resets");
  endtask

  // Lane skew moved from 40 to 81 words: nothing is paired and only IDLE is sent
  task automatic run_skew_fault();
    int          s;
    logic [31:0] skew_before;
    logic [31:0] skew_after;
    start_traffic();
    error_mode = ERRORS_RANDOM;
    back_enqueue(10);
    wait_frames(2);

    // Lane 1, 40 words behind, misses two FRAME_START words and loses lock at position
    // 279 of frame s, after its word 255. Frame s was received whole and is sent whole,
    // and no FRAME_START follows its window because no frame is written behind it.
    go_clean();
    s = frames_generated + 1;
    frame_plan[s - 1] = PLAN_START_2BIT;
    frame_plan[s]     = PLAN_START_2BIT;
    mark_droppable(s + 1, MAX_FRAMES - 1);
    expect_lock_loss[1]++;

    // lane 1 goes dark while it hunts, for two frames, and comes back 81 words behind
    while (lane0_index < STREAM_LEAD + PERIOD_WORDS * (s + 1) + 100 + lane_delay[1]) @(posedge rx_clk);
    lane_blank_until[1] = $realtime + 2 * PERIOD_WORDS * rx_period;
    lane_delay[1] = 81;
    no_frames_after = $realtime + 400 * tx_period;
    wait_frames(1);
    expect_register(REG_STATUS, 32'h0000_0001, "STATUS with lane 1 out of lock");
    wait_frames(5);
    expect_register(REG_STATUS, 32'h0000_0003, "STATUS with lane skew 81");
    read_register(REG_SKEW_FAULT, skew_before);
    wait_frames(4);
    read_register(REG_SKEW_FAULT, skew_after);
    $display("SKEW_FAULT %0d, then %0d four frames later", skew_before, skew_after);
    if (skew_before < 2) fail($sformatf("SKEW_FAULT reads %0d with lane skew 81", skew_before));
    if (skew_after - skew_before < 6 || skew_after - skew_before > 10)
      fail($sformatf("SKEW_FAULT rose by %0d in four frames, expected two a frame", skew_after - skew_before));
    expect_skew_fault = -1;
    check_counters("with lane skew 81");
    for (int k = frames_generated - 4; k < frames_generated - 1; k++)
      if (rx_window_turn[k] != 1) fail($sformatf("no upstream turn in the window after frame %0d", k));
  endtask

  // Header lock: limits of invalid sync fields and missed FRAME_START words
  task automatic run_lock_loss();
    int s;
    start_traffic();
    error_mode = ERRORS_RANDOM;
    back_enqueue(12);
    s = frames_generated + 1;
    frame_plan[s]     = PLAN_SYNC15;
    frame_plan[s + 1] = PLAN_START_1BIT;
    frame_plan[s + 2] = PLAN_START_2BIT;
    wait_delivered(s + 4);

    // Sixteen invalid sync fields break the frame off, and the lane relocks at once.
    // Lane 0 is 60 words ahead and loses lock at its word 115, after the pairing.
    go_clean();
    s = frames_generated + 1;
    frame_plan[s] = PLAN_SYNC16;
    frame_word_limit[s] = groups_out_before(115 - lane_delay[1]);
    mark_droppable(s - 1, s);
    expect_lock_loss[0]++;
    wait_delivered(s + 1);
    error_mode = ERRORS_RANDOM;
    wait_frames(2);

    // Lane 0 loses lock at its word 129, as lane 1 sends its word 69. The frame is
    // broken off at the start of group 1, which is dropped, so the largest decode
    // latency stays that of the groups sent.
    go_clean();
    s = frames_generated + 1;
    frame_plan[s] = PLAN_SYNC16_GROUP;
    frame_word_limit[s] = groups_out_before(129 - lane_delay[1]);
    mark_droppable(s - 1, s);
    expect_lock_loss[0]++;
    wait_delivered(s + 1);
    expect_register(REG_DECODE_LATENCY, DECODE_LATENCY, "DECODE_LATENCY after a frame broken off in group 1");
    error_mode = ERRORS_RANDOM;
    wait_frames(1);

    // Lane 0 loses lock at its word 20, before lane 1 has sent word 0 of the same
    // frame. Lane 0 had written word 255 of the frame before, so that frame is not
    // broken off and is sent whole, and frame s is never paired.
    go_clean();
    s = frames_generated + 1;
    frame_plan[s] = PLAN_SYNC16_EARLY;
    mark_droppable(s, s);
    expect_lock_loss[0]++;
    wait_delivered(s + 1);
    error_mode = ERRORS_RANDOM;
    wait_frames(1);

    // Two missed FRAME_START words in a row: lane 1 loses lock at position 279, after
    // its word 255, while lane 0 is 60 words ahead. Frame s is not broken off and is
    // sent whole, frame s + 1 is not paired, and the transmitter idles until s + 2.
    go_clean();
    s = frames_generated + 1;
    frame_plan[s - 1] = PLAN_START_2BIT;
    frame_plan[s]     = PLAN_START_2BIT;
    mark_droppable(s + 1, s + 1);
    expect_lock_loss[1]++;
    wait_delivered(s + 2);
    error_mode = ERRORS_RANDOM;
    back_enqueue(20);
    wait_frames(3);

    // HUNT goes on with the word after the one at which lock was lost
    for (int kind = HUNT_AFTER_LOSS; kind <= HUNT_AFTER_BAD_SYNC; kind++) hunt_after_loss(kind);
    settle_and_check("end of lock loss");
    expect_register(REG_STATUS, STATUS_RUNNING, "STATUS after relock");
  endtask

  localparam int HUNT_AFTER_LOSS     = 0;
  localparam int HUNT_OVER_SYNC0     = 1;
  localparam int HUNT_AFTER_BAD_SYNC = 2;

  // Returns to HUNT, one of three kinds, each relocked at the next FRAME_START:
  //   HUNT_AFTER_LOSS      Lane 0 loses frame lock at its word 255, so the WINDOW
  //                        word is the first word that HUNT judges.
  //   HUNT_OVER_SYNC0      Lane 0 loses frame lock at word 115, and words 208 to 223
  //                        carry sync field 00 while it hunts.
  //   HUNT_AFTER_BAD_SYNC  Lane 0 loses frame lock at word 200, and word 201 carries
  //                        sync field 00.
  // The hunt looks for the frame marker alone, so no sync field delays it.
  task automatic hunt_after_loss(input int kind);
    int    s;
    int    loss;
    string label;
    go_clean();
    s = frames_generated + 1;
    case (kind)
      HUNT_AFTER_LOSS: begin
        label = "frame lock lost at word 255";
        frame_plan[s] = PLAN_SYNC16_LAST;
        loss = 255;
      end
      HUNT_OVER_SYNC0: begin
        label = "sync 00 at words 208 to 223 in HUNT";
        frame_plan[s] = PLAN_SYNC0_HUNTED;
        loss = 115;
      end
      default: begin
        label = "frame lock lost at word 200 before sync 00";
        frame_plan[s] = PLAN_SYNC16_THEN_0;
        loss = 200;
      end
    endcase
    frame_word_limit[s] = groups_out_before(loss - lane_delay[1]);
    expect_lock_loss[0]++;
    mark_droppable(s - 1, s);
    wait_delivered(s + 1);
    if (frame_state[s + 1] != FRAME_DELIVERED)
      fail($sformatf("%s: frame %0d not sent, lane 0 did not relock at the FRAME_START after the loss", label, s + 1));
    error_mode = ERRORS_RANDOM;
    wait_frames(1);
  endtask

  // Back-channel bursts, one longer than a window, with gaps and with bytes
  // offered outside the turned cycles
  task automatic run_back_channel();
    start_traffic();
    error_mode = ERRORS_LIGHT;
    back_enqueue(40);
    wait_frames(4);
    if (back_source.size() != 0) fail($sformatf("%0d burst bytes still waiting after four windows", back_source.size()));
    back_gaps = 1'b1;
    for (int n = 0; n < 6; n++) begin
      back_enqueue(random_below(30));
      wait_frames(1);
    end
    back_enqueue(70);
    wait_frames(6);
    back_gaps = 1'b0;
    wait_frames(2);
    settle_and_check("end of back channel");
  endtask

  // Register ring in traffic: map, forwarding, cut frames, CONFIG effects
  task automatic run_ring();
    logic [31:0] data;
    logic [7:0]  status;
    int          first_window;
    start_traffic();
    error_mode = ERRORS_LIGHT;
    back_enqueue(16);

    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, STATUS_RUNNING, "STATUS");
    expect_register(7'h0A, 0, "unlisted address");
    expect_register(7'h55, 0, "unlisted address");
    expect_register(7'h7F, 0, "unlisted address");
    write_register(REG_ID, 32'h1234_5678);
    write_register(REG_CORRECTED0, 32'h0000_FFFF);
    write_register(7'h40, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    for (int n = 0; n < 6; n++) pass_through_frame(7);
    ring_transfer(8'h00, {1'b1, REG_CONFIG}, 32'h0000_0000, 8'h00, 4, data, status);
    pass_through_frame(3);
    ring_transfer(8'h00, {1'b0, REG_CONFIG}, 32'h0000_0000, 8'h00, 1, data, status);
    ring_transfer(8'h00, {1'b0, REG_ID}, random32(), 8'h00, 4, data, status);
    ring_transfer(8'h00, {1'b0, REG_CONFIG}, random32(), 8'h00, 5, data, status);
    expect_register(REG_CONFIG, CONFIG_RESET, "CONFIG after a cut write");

    // CORRECT_EN changed just before and just after a group enters the decoder
    for (int n = 0; n < 6; n++) write_config_near_group(n[0] ? CONFIG_RESET : 32'h0000_0100, n < 4);
    wait_frames(1);

    // FILL_SEL 0 with the unused bits set: the latency falls by 16 cycles, one a frame
    first_window = window_log_time.size();
    write_config_near_window(32'hFFFF_FCFF);
    expect_register(REG_CONFIG, 32'h0000_0001, "CONFIG with unused bits written");
    for (int n = 0; n < 10; n++) begin
      pass_through_frame(7);
      if (n == 3) write_register(REG_CONFIG, 32'h0000_0000);
      if (n == 6) write_register(REG_CONFIG, 32'h0000_0001);
      if (n == 2 || n == 8) check_counters_in_traffic("ring");
      wait_frames(1);
    end
    wait_frames(12);
    expect_steady_latency(tx_last_delivered - 3, tx_last_delivered, LATENCY_SLACK, "FILL_SEL 0");
    expect_latency(tx_last_delivered, base_latency - 16, "FILL_SEL 0");
    expect_fill_windows(first_window, fill_written_time, 16, "FILL_SEL 0");
    settle_and_check("end of ring");
    expect_register(REG_CONFIG, 32'h0000_0001, "CONFIG");
  endtask

  task automatic run_rx_reset();
    start_traffic();
    error_mode = ERRORS_RANDOM;
    back_enqueue(12);
    wait_frames(2);

    // long reset in traffic with reads and a CONFIG write while rx is in reset
    rx_reset_in_traffic("rx reset in traffic", 420, 1'b1, AT_RECEIVED, 225, WRITE_DURING, 32'h0000_0100);
    error_mode = ERRORS_LIGHT;
    back_enqueue(12);
    wait_frames(2);
    settle_and_check("after rx reset");
    expect_register(REG_CONFIG, 32'h0000_0100, "CONFIG written in rx reset");

    // one more write, of the value in use with the unused bits set
    write_register(REG_CONFIG, 32'h5A00_0100);
    error_mode = ERRORS_LIGHT;
    wait_frames(2);
    rx_reset_in_traffic("rx reset after one CONFIG write", 1, 1'b0, AT_RECEIVED, 128, WRITE_NONE, 0);
    error_mode = ERRORS_LIGHT;
    wait_frames(2);
    expect_register(REG_CONFIG, 32'h0000_0100, "CONFIG after rx reset");

    // two writes in successive ring frames
    write_register(REG_CONFIG, CONFIG_RESET);
    write_register(REG_CONFIG, 32'h0000_0100);
    wait_frames(2);
    rx_reset_in_traffic("rx reset after two CONFIG writes", 2, 1'b0, AT_RECEIVED, 268, WRITE_NONE, 0);
    error_mode = ERRORS_LIGHT;
    back_enqueue(12);
    wait_frames(2);
    expect_register(REG_CONFIG, 32'h0000_0100, "CONFIG after rx reset");

    // reset while the load of CORRECT_EN = 0 is in progress
    write_register(REG_CONFIG, CONFIG_RESET);
    wait_frames(2);
    rx_reset_in_traffic("rx reset during a CONFIG load", 3, 1'b0, AT_RECEIVED, 0, WRITE_LOAD, 32'h0000_0100);
    error_mode = ERRORS_LIGHT;
    wait_frames(2);
    expect_register(REG_CONFIG, 32'h0000_0100, "CONFIG after rx reset");

    // one cycle inside the turn of a sent window, with bytes being accepted
    back_enqueue(10);
    rx_reset_in_traffic("rx reset in a sent window", 1, 1'b0, AT_SENT_WINDOW, 8, WRITE_NONE, 0);
    error_mode = ERRORS_LIGHT;
    back_enqueue(12);
    wait_frames(2);
    settle_and_check("after rx reset in a sent window");

    // rx_clk stopped in a reset, CORRECT_EN from 1 to 0 and FILL_SEL from 1 to 3 and 2
    write_register(REG_CONFIG, CONFIG_RESET);
    error_mode = ERRORS_LIGHT;
    wait_frames(2);
    rx_reset_with_clock_stopped("rx reset with rx_clk stopped", 40, 32'h0000_0301, 32'h0000_0200);
    error_mode = ERRORS_LIGHT;
    back_enqueue(12);
    wait_frames(2);
    settle_and_check("after rx reset with rx_clk stopped");
    expect_register(REG_CONFIG, 32'h0000_0200, "CONFIG written with rx_clk stopped");

    // relock from the first word out of reset
    for (int kind = RELOCK_WINDOW_IN_RESET; kind <= RELOCK_FALSE_START; kind++) relock_from_reset(kind, 0);

    // relock of a lane whose payload reads sync field 01 seven bits below its offset
    for (int n = 1; n <= 8; n++) relock_from_reset(RELOCK_HIGH_BIT, n);
    error_mode = ERRORS_LIGHT;
    back_enqueue(12);
    wait_frames(2);
    settle_and_check("end of rx reset");
  endtask

  task automatic run_tx_reset();
    start_traffic();
    error_mode = ERRORS_RANDOM;
    back_enqueue(12);
    wait_frames(2);

    // long reset in a window with bytes just accepted, and FILL_SEL 0 written in it
    tx_reset_in_traffic("tx reset in traffic", 420, 1'b1, 80, TX_WINDOW, 20, WRITE_DURING, 32'h0000_0001);
    expect_register(REG_CONFIG, 32'h0000_0001, "CONFIG written in tx reset");
    error_mode = ERRORS_RANDOM;
    wait_frames(2);

    write_register(REG_CONFIG, 32'h0000_0301);
    tx_reset_in_traffic("tx reset after one CONFIG write", 1, 1'b0, 160, TX_PAYLOAD, 100, WRITE_NONE, 0);
    expect_register(REG_CONFIG, 32'h0000_0301, "CONFIG after tx reset");
    error_mode = ERRORS_RANDOM;
    wait_frames(2);

    write_register(REG_CONFIG, 32'h0000_0001);
    write_register(REG_CONFIG, 32'h0000_0201);
    tx_reset_in_traffic("tx reset after two CONFIG writes", 2, 1'b0, 128, TX_PAYLOAD, 250, WRITE_NONE, 0);
    expect_register(REG_CONFIG, 32'h0000_0201, "CONFIG after tx reset");
    error_mode = ERRORS_RANDOM;
    wait_frames(2);

    tx_reset_in_traffic("tx reset during a CONFIG load", 3, 1'b0, 80, 0, 0, WRITE_LOAD, 32'h0000_0001);
    expect_register(REG_CONFIG, 32'h0000_0001, "CONFIG after tx reset");
    error_mode = ERRORS_RANDOM;
    back_enqueue(12);
    wait_frames(3);
    settle_and_check("end of tx reset");
  endtask

  task automatic run_ring_reset();
    start_traffic();
    error_mode = ERRORS_LIGHT;
    back_enqueue(12);

    write_register(REG_CONFIG, 32'h0000_0100);
    wait_frames(2);
    ring_reset_in_traffic("ring reset after one CONFIG write", 10, 1'b1, ACCESS_CONFIG_READ);
    wait_frames(2);
    check_counters_in_traffic("after ring reset");

    write_register(REG_CONFIG, 32'h0000_0100);
    write_register(REG_CONFIG, 32'hABCD_0100);
    expect_register(REG_CONFIG, 32'h0000_0100, "CONFIG with unused bits written");
    wait_frames(2);
    ring_reset_in_traffic("ring reset after two CONFIG writes", 1, 1'b0, ACCESS_CONFIG_READ);
    wait_frames(2);

    ring_reset_in_traffic("ring reset with a write first", 3, 1'b0, ACCESS_CONFIG_WRITE);
    wait_frames(2);
    expect_register(REG_CONFIG, 32'h0000_0100, "CONFIG written at the first access");

    // status and counters kept in rx and tx, shown again after the first snapshot
    ring_reset_in_traffic("ring reset with STATUS read first", 2, 1'b0, ACCESS_STATUS_FIRST);
    ring_reset_in_traffic("ring reset with STATUS read at the sixth edge", 1, 1'b0, ACCESS_STATUS_LATER);
    wait_frames(1);
    settle_and_check("end of ring reset");
    run_capture();
  endtask

  // Capture cycles with test_mode 1 and scan_en 0. Each reset alone in traffic is
  // released without a synchronizer and followed by an access at the first edge
  // out of reset.
  task automatic run_capture();
    test_mode    = 1'b1;
    capture      = 1'b1;
    reset_edges  = 0;
    error_mode   = ERRORS_LIGHT;
    back_enqueue(12);
    wait_frames(2);

    ring_reset_in_traffic("ring reset in capture with a write first", 3, 1'b1, ACCESS_CONFIG_WRITE);
    wait_frames(2);
    expect_register(REG_CONFIG, 32'h0000_0100, "CONFIG written at the first access in capture");
    ring_reset_in_traffic("ring reset in capture with CONFIG read first", 1, 1'b0, ACCESS_CONFIG_READ);
    ring_reset_in_traffic("ring reset in capture with STATUS read first", 2, 1'b0, ACCESS_STATUS_FIRST);
    ring_reset_in_traffic("ring reset in capture with STATUS read at the sixth edge", 1, 1'b0, ACCESS_STATUS_LATER);
    wait_frames(1);
    check_counters_in_traffic("after ring resets in capture");

    rx_reset_in_traffic("rx reset in capture", 300, 1'b1, AT_RECEIVED, 100, WRITE_DURING, CONFIG_RESET);
    error_mode = ERRORS_LIGHT;
    back_enqueue(12);
    wait_frames(1);
    expect_register(REG_CONFIG, CONFIG_RESET, "CONFIG written in rx reset in capture");
    rx_reset_in_traffic("one-cycle rx reset in capture", 1, 1'b0, AT_RECEIVED, 30, WRITE_NONE, 0);
    error_mode = ERRORS_LIGHT;
    wait_frames(1);
    for (int kind = RELOCK_WINDOW_IN_RESET; kind <= RELOCK_WINDOW_FIRST; kind++) relock_from_reset(kind, 0);
    error_mode = ERRORS_LIGHT;
    wait_frames(1);

    tx_reset_in_traffic("tx reset in capture", 200, 1'b1, 80, TX_PAYLOAD, 120, WRITE_DURING, 32'h0000_0001);
    expect_register(REG_CONFIG, 32'h0000_0001, "CONFIG written in tx reset in capture");
    error_mode = ERRORS_LIGHT;
    back_enqueue(12);
    wait_frames(1);
    tx_reset_in_traffic("one-cycle tx reset in capture", 1, 1'b0, 80, TX_WINDOW, 10, WRITE_NONE, 0);
    error_mode = ERRORS_LIGHT;
    wait_frames(2);
    settle_and_check("end of capture");
    expect_register(REG_STATUS, STATUS_RUNNING, "STATUS at the end of capture");
  endtask

  // tx_clk offset from rx_clk, then stepped to the opposite offset: windows of 23 to
  // 25 cycles hold the latency
  task automatic run_offset();
    int stepped;
    start_traffic();
    error_mode = ERRORS_RANDOM;
    for (int n = 0; n < 24; n++) begin
      back_enqueue(random_below(16));
      wait_frames(1);
    end
    expect_steady_latency(tx_first_delivered + 2, tx_last_delivered, LATENCY_SLACK + 1.0, "clock offset");
    $display("sent windows: %0d of 23, %0d of 24, %0d of 25 cycles", window_histogram[23], window_histogram[24],
             window_histogram[25]);

    // step to the opposite offset in traffic
    tx_period = period_ns / (1.0 - ppm * 1.0e-6);
    stepped   = tx_last_delivered;
    for (int n = 0; n < 24; n++) begin
      back_enqueue(random_below(16));
      wait_frames(1);
    end
    expect_steady_latency(stepped + 1, tx_last_delivered, LATENCY_SLACK + 1.0, "opposite clock offset");
    settle_and_check("end of clock offset");
    $display("sent windows: %0d of 23, %0d of 24, %0d of 25 cycles", window_histogram[23], window_histogram[24],
             window_histogram[25]);
    tx_period = period_ns / (1.0 + ppm * 1.0e-6);
    run_drift(drift_ppm, 14);
  endtask

  // rx resets that reach the transmitter around the end of its frame: it sends the
  // frame whole or cuts it short and sends IDLE words, and never a window after a cut
  task automatic run_abandon();
    start_traffic();
    for (int position = 242; position < 254; position++) begin
      error_mode = ERRORS_LIGHT;
      back_enqueue(8);
      rx_reset_in_traffic($sformatf("rx reset at sent word %0d", position), 1, 1'b0, AT_SENT_WORD, position, WRITE_NONE, 0);
    end
    error_mode = ERRORS_LIGHT;
    back_enqueue(8);
    rx_reset_in_traffic("rx reset at the WINDOW word", 1, 1'b0, AT_SENT_WINDOW, 0, WRITE_NONE, 0);

    // Resets at window cycles 15 and 16 reach the transmitter as it starts the next
    // frame. The first drops FRAME_START, so the words behind it must go too; the
    // second comes after FRAME_START and cuts the frame at its first words.
    for (int position = 15; position <= 16; position++) begin
      error_mode = ERRORS_LIGHT;
      back_enqueue(8);
      rx_reset_in_traffic($sformatf("rx reset at window cycle %0d", position), 1, 1'b0, AT_SENT_WINDOW, position,
                          WRITE_NONE, 0);
    end
    error_mode = ERRORS_LIGHT;
    wait_frames(1);
    settle_and_check("end of abandon");
  endtask

  // tx_clk far faster than the windows can absorb: the fill runs down, so the
  // transmitter abandons a frame, or finds too little fill at the end of a window,
  // and each time starts again with the next frame
  task automatic run_drift(input real fast_ppm, input int frames);
    int first;
    int last;
    int cuts;
    int recovered;
    go_clean();
    first = tx_last_delivered + 1;
    last  = frames_generated + frames;
    mark_droppable(first, last);
    idle_windows      = 0;
    drifting          = 1'b1;
    gap_allowed_until = 1.0e12;
    tx_period = period_ns / (1.0 + fast_ppm * 1.0e-6);
    back_enqueue(40);
    wait_frames(frames);

    tx_period = period_ns / (1.0 + ppm * 1.0e-6);
    wait_delivered(last + 1);
    drifting          = 1'b0;
    gap_allowed_until = $realtime;
    cuts = 0;
    for (int s = first; s <= last; s++) if (frame_state[s] == FRAME_CUT) cuts++;
    $display("drift of %0.0f ppm over frames %0d to %0d: %0d cut short, %0d windows without FRAME_START",
             fast_ppm, first, last, cuts, idle_windows);
    if (cuts == 0 || idle_windows == 0) fail("bench plan: the drift did not empty the reframing buffer both ways");

    recovered = tx_last_delivered;
    wait_frames(4);
    expect_steady_latency(recovered + 1, tx_last_delivered, LATENCY_SLACK + 1.0, "after the drift");
    settle_and_check("end of drift");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  task automatic configure_run();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ppm=%f", ppm));
    void'($value$plusargs("drift=%f", drift_ppm));
    void'($value$plusargs("period_ns=%f", period_ns));
    rx_period   = period_ns;
    tx_period   = period_ns / (1.0 + ppm * 1.0e-6);
    ring_period = 8.0 * period_ns;
    random_state = 32'h9E37_79B9 ^ seed;

    // lane delays in words, bit offsets, watchdog in frames
    case (test_name)
      "workload":    begin lane_delay = '{0, 0};  lane_offset = '{13, 27}; watchdog_frames = 75;  end
      "errors":      begin lane_delay = '{0, 37}; lane_offset = '{0, 39};  watchdog_frames = 70;  end
      "skew80":      begin lane_delay = '{80, 0}; lane_offset = '{21, 3};  watchdog_frames = 120; end
      "skew81":      begin lane_delay = '{0, 40}; lane_offset = '{8, 30};  watchdog_frames = 60;  end
      "lockloss":    begin lane_delay = '{0, 60}; lane_offset = '{17, 1};  watchdog_frames = 90;  end
      "backchannel": begin lane_delay = '{0, 80}; lane_offset = '{34, 12}; watchdog_frames = 65;  end
      "ring":        begin lane_delay = '{0, 7};  lane_offset = '{5, 17};  watchdog_frames = 75;  end
      "rxreset":     begin lane_delay = '{0, 12}; lane_offset = '{19, 2};  watchdog_frames = 195; end
      "txreset":     begin lane_delay = '{20, 0}; lane_offset = '{11, 25}; watchdog_frames = 90;  end
      "ringreset":   begin lane_delay = '{0, 5};  lane_offset = '{29, 6};  watchdog_frames = 130; end
      "offset":      begin lane_delay = '{3, 0};  lane_offset = '{7, 33};  watchdog_frames = 110; end
      "abandon":     begin lane_delay = '{0, 20}; lane_offset = '{23, 9};  watchdog_frames = 150; end
      default: begin
        fail($sformatf("unknown run %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    busy_lane1_window = (test_name == "errors");
    random_flags      = (test_name == "errors");
  endtask

  initial begin
    configure_run();
    build_tables();
    build_unit_parity();
    clear_records();
    clear_rx_counters();
    for (int n = 0; n < 32; n++) window_histogram[n] = 0;
    for (int n = 0; n < 32; n++) begin
      correct_era_from[n]  = 0;
      correct_era_value[n] = 1;
    end
    for (int lane = 0; lane < 2; lane++) begin
      tx_disparity[lane] = 0;
      for (int m = 0; m < FRAME_WORDS; m++) tx_flag[lane][m] = 1'b0;
    end
    for (int n = 0; n < 7; n++) ring_capture[n] = 8'h00;
    check_bench_model();
    find_high_patterns();
    $display("run %s: rx_clk %0.3f ns, tx_clk %0.4f ns (%0.0f ppm), lane delays %0d and %0d words, bit offsets %0d and %0d",
             test_name, rx_period, tx_period, ppm, lane_delay[0], lane_delay[1], lane_offset[0], lane_offset[1]);

    // resets fall after time 0, so that every asynchronous reset sees its edge
    #1;
    rx_rst_n   = 1'b0;
    tx_rst_n   = 1'b0;
    ring_rst_n = 1'b0;
    run_started = 1'b1;
    fork
      // Each rising edge that a held rx_clk skips moves the bench's edge times on by one period
      forever begin
        #(rx_period / 2.0);
        rx_clock_phase = !rx_clock_phase;
        if (!rx_clock_held || !rx_clock_phase) rx_clk = rx_clock_phase;
        else rx_first_edge += rx_period;
      end
      begin
        #(0.37 * tx_period);
        forever #(tx_period / 2.0) tx_clk = ~tx_clk;
      end
      begin
        #(0.21 * ring_period);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    case (test_name)
      "workload":    run_workload();
      "errors":      run_errors();
      "skew80":      run_skew();
      "skew81":      run_skew_fault();
      "lockloss":    run_lock_loss();
      "backchannel": run_back_channel();
      "ring":        run_ring();
      "rxreset":     run_rx_reset();
      "txreset":     run_tx_reset();
      "ringreset":   run_ring_reset();
      "offset":      run_offset();
      "abandon":     run_abandon();
      default:       ;
    endcase
    finish_run();
  end

  task automatic finish_run();
    int limit;
    // drained back channel and every frame accounted for
    limit = rx_edge + 3 * PERIOD_WORDS;
    while ((back_source.size() > 0 || back_outstanding() > 0) && rx_edge < limit) @(posedge rx_clk);
    if (back_source.size() > 0 || back_outstanding() > 0)
      fail($sformatf("back channel: %0d bytes not accepted, %0d not sent upstream", back_source.size(), back_outstanding()));
    begin
      for (int s = 0; s < frames_generated; s++)
        if (word0_edge(s) + base_latency + 2 * PERIOD_WORDS < rx_edge && frame_state[s] == FRAME_NEW && !frame_droppable[s])
          fail($sformatf("frame %0d never sent", s));
      for (int s = 0; s <= tx_last_delivered; s++)
        if (frame_state[s] == FRAME_DELIVERED && rx_window_turn[s] != 1)
          fail($sformatf("no upstream turn in the window after frame %0d", s));
    end
    for (int lane = 0; lane < 2; lane++)
      if (window_word_faults[lane] > 1) fail($sformatf("lane %0d: %0d WINDOW words differ", lane, window_word_faults[lane]));
    for (int s = 0; s < frames_generated; s++)
      if (frame_state[s] == FRAME_CUT) $display("frame %0d cut short", s);
      else if (frame_state[s] == FRAME_DROPPED) $display("frame %0d not sent", s);
    $display("frames: %0d generated, %0d sent; back channel: %0d bytes accepted, %0d sent upstream, %0d discarded by resets, %0d windows without turn; %0d ring frames",
             frames_generated, count_frames(FRAME_DELIVERED), back_accepted, back_delivered, back_discarded, turns_refused,
             ring_frames);
    $display("CONFIG writes: %0d executed, %0d FILL_SEL changes held to the window rule", config_writes, fill_checked);
    $display("FIGURE cycles %0d", rx_edge);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int count_frames(int state);
    int count;
    count = 0;
    for (int s = 0; s < MAX_FRAMES; s++) if (frame_state[s] == state) count++;
    return count;
  endfunction

  initial begin
    #1;
    #(watchdog_frames * PERIOD_WORDS * rx_period + 20000.0);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
