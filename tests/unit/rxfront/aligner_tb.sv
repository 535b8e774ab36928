// =============================================================================
// aligner_tb.sv : unit bench of the frame aligner
// =============================================================================

`timescale 1ns/1ps

module aligner_tb;

  // ===========================================================================
  // Line format and fixed latencies
  // ===========================================================================

  localparam int          FRAME_WORDS     = 256;
  localparam int          FRAME_CYCLES    = 280;
  localparam int          WINDOW_POSITION = 256;
  localparam int          START_POSITION  = 279;
  localparam int          WORD_LATENCY    = 5;
  localparam int          WINDOW_LATENCY  = 2;
  localparam int          LOSS_LATENCY    = 3;
  localparam int          LOCK_LIMIT      = 2 * FRAME_CYCLES;
  localparam int          CYCLE_LIMIT     = 200000;
  localparam int          BALANCED_SHIFTS [4] = '{5, 17, 29, 38};

  localparam logic [7:0]  START_HEADER    = 8'b10_001101;
  localparam logic [7:0]  WINDOW_HEADER   = 8'b10_010110;
  localparam logic [7:0]  IDLE_HEADER     = 8'b10_100011;
  localparam logic [31:0] START_DATA      = 32'h3c3c3c3c;
  localparam logic [31:0] IDLE_DATA       = 32'h5a5a5a5a;

  typedef enum int {NONE, PAYLOAD, WINDOW, START, FILLER} kind_t;

  typedef struct {
    kind_t kind;
    int    frame;
    int    index;
  } tag_t;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;
  logic [39:0] line_word = '0;
  logic        word_valid;
  logic [7:0]  word_index;
  logic [31:0] word_data;
  logic        frame_lock;
  logic        lock_lost;
  logic        window_start;

  rptr_aligner dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .line_word    (line_word),
    .word_valid   (word_valid),
    .word_index   (word_index),
    .word_data    (word_data),
    .frame_lock   (frame_lock),
    .lock_lost    (lock_lost),
    .window_start (window_start)
  );

  always #6.25 clk = ~clk;

  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // ===========================================================================
  // Transmitter
  // ===========================================================================

  logic [31:0] keystream [FRAME_WORDS];
  bit          stream [$];
  longint      bits_pushed;
  longint      bits_sent;
  longint      pending_end [$];
  tag_t        pending_tag [$];
  tag_t        port_tag [int];
  int          frame_number = 0;
  int          position;
  int          disparity;
  bit          flags [FRAME_WORDS];
  bit          random_window = 1'b0;
  bit          balanced_payload = 1'b0;
  int          previous_key = -1;

  logic [31:0] expected [int];
  bit          unchecked [int];
  int          delivered [int];
  bit          seen [int];

  // injections, keyed by frame and position
  logic [7:0]  header_flip [int];
  logic [31:0] data_flip [int];
  int          burst_start [int];
  int          burst_length [int];
  bit          slip_before [int];
  bit          force_flag [int];

  function automatic int place(int frame, int index);
    return frame * 512 + index;
  endfunction

  function automatic void flip_expected(int key, int bit_number);
    if (key >= 0) begin
      expected[key] = expected[key] ^ (32'd1 << bit_number);
    end
  endfunction

  function automatic void push_word();
    logic [39:0] word;
    logic [31:0] payload;
    logic [31:0] scrambled;
    logic [31:0] window_data;
    tag_t        tag;
    int          key;
    int          word_key;
    int          balance;
    int          length;
    int          ones;
    int          bit_index;
    bit          invert;

    key       = place(frame_number, position);
    word_key  = -1;
    tag.frame = frame_number;
    tag.index = position;

    // line word at this position
    if (position < FRAME_WORDS) begin
      payload = $urandom;

      // scrambled word of 16 ones, sent with flag 0
      if (balanced_payload) begin
        payload = '0;
        ones    = 0;
        while (ones < 16) begin
          bit_index = $urandom_range(0, 31);
          if (!payload[bit_index]) begin
            payload[bit_index] = 1'b1;
            ones++;
          end
        end
        payload = payload ^ keystream[position];
      end
      scrambled = payload ^ keystream[position];
      balance   = $countones(scrambled) - 16;
      invert    = ((disparity > 0) && (balance > 0)) || ((disparity < 0) && (balance < 0));
      if (force_flag.exists(key)) begin
        invert = force_flag[key];
      end
      disparity = invert ? disparity - balance : disparity + balance;
      flags[position] = invert;
      word = {2'b01, invert, (position >= 1) ? flags[position-1] : 1'b0,
              (position >= 2) ? flags[position-2] : 1'b0, 3'b000, invert ? ~scrambled : scrambled};
      word_key = frame_number * FRAME_WORDS + position;
      expected[word_key] = payload;
      tag.kind = PAYLOAD;
    end else if (position == WINDOW_POSITION) begin
      window_data     = '0;
      window_data[30] = flags[254];
      window_data[31] = flags[255];
      window_data[0]  = flags[255];
      word = {WINDOW_HEADER, window_data};
      tag.kind = WINDOW;
    end else if (position < START_POSITION) begin
      word = random_window ? {8'($urandom), $urandom} : {IDLE_HEADER, IDLE_DATA};
      tag.kind = FILLER;
    end else begin
      word = {START_HEADER, START_DATA};
      disparity = 0;
      tag.kind = START;
    end

    // header and data errors
    if (header_flip.exists(key)) begin
      word[39:32] = word[39:32] ^ header_flip[key];
    end
    if (data_flip.exists(key)) begin
      word[31:0] = word[31:0] ^ data_flip[key];
      if (word_key >= 0) begin
        expected[word_key] = expected[word_key] ^ data_flip[key];
      end
    end

    // burst of line bits, 12 unless given, which may start in the previous word
    if (burst_start.exists(key)) begin
      length = burst_length.exists(key) ? burst_length[key] : 12;
      for (int i = burst_start[key]; i < burst_start[key] + length; i++) begin
        if (i < 0) begin
          stream[stream.size() + i] = !stream[stream.size() + i];
          if (40 + i >= 8) begin
            flip_expected(previous_key, -1 - i);
          end
        end else begin
          word[39-i] = !word[39-i];
          if (i >= 8) begin
            flip_expected(word_key, 39 - i);
          end
        end
      end
    end

    // one extra line bit moves the word boundary
    if (slip_before.exists(key)) begin
      stream.push_back(1'b0);
      bits_pushed++;
    end

    for (int i = 39; i >= 0; i--) begin
      stream.push_back(word[i]);
    end
    bits_pushed += 40;
    pending_end.push_back(bits_pushed - 1);
    pending_tag.push_back(tag);
    previous_key = word_key;

    position++;
    if (position == FRAME_CYCLES) begin
      position = 0;
      frame_number++;
    end
  endfunction

  function automatic void start_stream(int shift, int first_position);
    stream.delete();
    pending_end.delete();
    pending_tag.delete();
    bits_pushed  = 0;
    bits_sent    = 0;
    disparity    = 0;
    previous_key = -1;
    frame_number++;
    position = first_position;
    for (int i = 0; i < FRAME_WORDS; i++) begin
      flags[i] = 1'b0;
    end
    for (int i = 0; i < shift; i++) begin
      stream.push_back(1'($urandom));
      bits_pushed++;
    end
  endfunction

  function automatic void drive_port(int edge_number);
    logic [39:0] word;
    tag_t        tag;

    while (stream.size() < 80) begin
      push_word();
    end
    for (int i = 39; i >= 0; i--) begin
      word[i] = stream.pop_front();
    end
    bits_sent += 40;

    tag.kind  = NONE;
    tag.frame = -1;
    tag.index = -1;
    while ((pending_end.size() > 0) && (pending_end[0] < bits_sent)) begin
      void'(pending_end.pop_front());
      tag = pending_tag.pop_front();
    end
    port_tag[edge_number] = tag;
    line_word = word;
  endfunction

  // ===========================================================================
  // Checker
  // ===========================================================================

  int errors       = 0;
  int losses       = 0;
  int locked_frame = -1;
  int lock_edge    = -1;
  int loss_tag_frame;
  int loss_tag_index;
  bit lock_before  = 1'b0;

  function automatic tag_t tag_at(int edge_number);
    tag_t none;
    none.kind  = NONE;
    none.frame = -1;
    none.index = -1;
    if (port_tag.exists(edge_number)) begin
      return port_tag[edge_number];
    end
    return none;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL edge %0d: %s", edge_count, text);
    end
  endfunction

  function automatic void check_outputs(int n);
    tag_t tag;
    int   key;
    bit   window_expected;

    // payload words at a fixed latency from the port
    if (word_valid) begin
      tag = tag_at(n - WORD_LATENCY);
      if ((tag.kind != PAYLOAD) || (tag.index != int'(word_index))) begin
        fail($sformatf("word %0d out of place (kind %0d index %0d)", word_index, tag.kind, tag.index));
      end else begin
        key = tag.frame * FRAME_WORDS + tag.index;
        if (seen.exists(key)) begin
          fail($sformatf("frame %0d word %0d delivered twice", tag.frame, tag.index));
        end
        seen[key] = 1'b1;
        delivered[tag.frame] = delivered.exists(tag.frame) ? delivered[tag.frame] + 1 : 1;
        if ((word_data !== expected[key]) && !unchecked.exists(key)) begin
          fail($sformatf("frame %0d word %0d data %h, expected %h", tag.frame, tag.index, word_data,
                         expected[key]));
        end
      end
    end

    // window pulse two cycles after the WINDOW word's last bit
    window_expected = frame_lock && (tag_at(n - WINDOW_LATENCY).kind == WINDOW);
    if (window_start !== window_expected) begin
      fail($sformatf("window_start %0d, expected %0d", window_start, window_expected));
    end

    // lock changes
    if (lock_lost) begin
      losses++;
      tag = tag_at(n - LOSS_LATENCY);
      loss_tag_frame = tag.frame;
      loss_tag_index = tag.index;
      if (frame_lock || !lock_before) begin
        fail("lock_lost without a fall of frame_lock");
      end
    end else if (lock_before && !frame_lock) begin
      fail("frame_lock fell without lock_lost");
    end
    if (frame_lock && !lock_before) begin
      tag = tag_at(n - LOSS_LATENCY);
      if (tag.kind != START) begin
        fail($sformatf("lock gained on a word of kind %0d", tag.kind));
      end
      locked_frame = tag.frame + 1;
      lock_edge    = n;
    end
    lock_before = frame_lock;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      check_outputs(edge_count);
    end
    drive_port(edge_count + 1);
  end

  // ===========================================================================
  // Scenario steps
  // ===========================================================================

  int lock_cycles_max = 0;

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic restart(int shift);
    int reset_edge;
    rst_n = 1'b0;
    start_stream(shift, int'($urandom_range(0, FRAME_CYCLES - 1)));
    cycles(3);
    if (word_valid || frame_lock || lock_lost || window_start) begin
      fail("outputs active in reset");
    end
    rst_n       = 1'b1;
    lock_before = 1'b0;
    reset_edge  = edge_count;
    locked_frame = -1;
    while ((locked_frame < 0) && (edge_count - reset_edge <= LOCK_LIMIT)) begin
      cycles(1);
    end
    if (locked_frame < 0) begin
      fail($sformatf("no frame lock within %0d cycles at shift %0d", LOCK_LIMIT, shift));
    end
    if (lock_edge - reset_edge > lock_cycles_max) begin
      lock_cycles_max = lock_edge - reset_edge;
    end
  endtask

  task automatic wait_relock(int limit);
    int from_edge;
    from_edge    = edge_count;
    locked_frame = -1;
    while ((locked_frame < 0) && (edge_count - from_edge <= limit)) begin
      cycles(1);
    end
    if (locked_frame < 0) begin
      fail("no relock");
    end
  endtask

  // New stream at offset 0, whose first word is sampled at the last edge in reset
  task automatic reset_stream(int first_position);
    rst_n = 1'b0;
    cycles(3);
    @(posedge clk);
    start_stream(0, first_position);
  endtask

  task automatic release_reset();
    @(posedge clk);
    @(negedge clk);
    rst_n        = 1'b1;
    lock_before  = 1'b0;
    locked_frame = -1;
  endtask

  task automatic wait_delivered(int frame);
    int from_edge;
    from_edge = edge_count;
    while (!(delivered.exists(frame) && (delivered[frame] == FRAME_WORDS))
           && (edge_count - from_edge <= 3 * FRAME_CYCLES)) begin
      cycles(1);
    end
    if (!(delivered.exists(frame) && (delivered[frame] == FRAME_WORDS))) begin
      fail($sformatf("frame %0d incomplete", frame));
    end
  endtask

  function automatic int next_frame();
    return frame_number + 1;
  endfunction

  // ===========================================================================
  // Scenarios
  // ===========================================================================

  task automatic every_offset();
    int first;
    for (int shift = 0; shift < 40; shift++) begin
      restart(shift);
      first = locked_frame;
      wait_delivered(first);
      wait_delivered(first + 1);
    end
    $display("every offset: lock within %0d cycles of reset, %0d errors", lock_cycles_max, errors);
  endtask

  task automatic header_flips();
    int first;
    int losses_before;
    restart(23);
    random_window = 1'b1;
    first = next_frame();
    for (int m = 0; m < FRAME_WORDS; m++) begin
      header_flip[place(first, m)]     = 8'b0010_0000;
      header_flip[place(first + 1, m)] = 8'b0001_0000;
      header_flip[place(first + 2, m)] = 8'b0000_1000;
      header_flip[place(first + 3, m)] = 8'b0000_0111;
    end
    for (int m = 254; m <= 255; m++) begin
      force_flag[place(first, m)]     = 1'b1;
      force_flag[place(first + 1, m)] = 1'b0;
      force_flag[place(first + 2, m)] = (m == 254);
    end
    for (int k = 0; k < 15; k++) begin
      header_flip[place(first + 4, 3 + 17 * k)] = 8'b1000_0000;
      header_flip[place(first + 5, 5 + 17 * k)] = 8'b0100_0000;
    end
    data_flip[place(first + 6, WINDOW_POSITION)] = 32'h4000_0000;
    data_flip[place(first + 7, WINDOW_POSITION)] = 32'h0000_8000;
    data_flip[place(first + 8, WINDOW_POSITION)] = 32'h0000_0001;
    for (int k = 0; k < 8; k++) begin
      header_flip[place(first + k, START_POSITION)] = 8'd1 << k;
    end
    losses_before = losses;
    for (int f = first; f <= first + 9; f++) begin
      wait_delivered(f);
    end
    if (losses != losses_before) begin
      fail("lock lost by single header errors");
    end
    random_window = 1'b0;
    $display("header flips: %0d errors", errors);
  endtask

  task automatic bursts();
    int first;
    int losses_before;
    restart(7);
    first = next_frame();
    for (int s = -11; s <= 7; s++) begin
      burst_start[place(first, 10 + 12 * (s + 11))] = s;
    end
    burst_start[place(first + 1, 0)]               = -6;
    burst_start[place(first + 1, 254)]             = -2;
    burst_start[place(first + 2, 1)]               = 3;
    burst_start[place(first + 2, 255)]             = -9;
    burst_start[place(first + 3, WINDOW_POSITION)] = 0;
    burst_start[place(first + 3, START_POSITION)]  = -2;
    losses_before = losses;
    for (int f = first; f <= first + 4; f++) begin
      wait_delivered(f);
    end
    if (losses != losses_before) begin
      fail("lock lost by a burst");
    end
    $display("bursts: %0d errors", errors);
  endtask

  task automatic lock_loss();
    int first;
    int losses_before;

    // sixteen invalid sync fields in one frame
    restart(31);
    first = next_frame();
    for (int k = 1; k <= 16; k++) begin
      header_flip[place(first, 5 * k)] = (k % 2 == 1) ? 8'b1000_0000 : 8'b0100_0000;
    end
    losses_before = losses;
    wait_relock(3 * FRAME_CYCLES);
    if ((losses != losses_before + 1) || (loss_tag_frame != first) || (loss_tag_index != 80)) begin
      fail($sformatf("loss at frame %0d word %0d", loss_tag_frame, loss_tag_index));
    end
    if (delivered.exists(first) && (delivered[first] >= FRAME_WORDS)) begin
      fail("broken frame delivered whole");
    end
    wait_delivered(locked_frame);
    wait_delivered(locked_frame + 1);

    // one line bit slipped, which corrupts the words around it until lock is lost
    first = next_frame();
    slip_before[place(first, 100)] = 1'b1;
    for (int m = 98; m < FRAME_WORDS; m++) begin
      unchecked[first * FRAME_WORDS + m] = 1'b1;
    end
    losses_before = losses;
    wait_relock(4 * FRAME_CYCLES);
    if (losses != losses_before + 1) begin
      fail("bit slip did not lose lock");
    end
    wait_delivered(locked_frame);
    wait_delivered(locked_frame + 1);
    $display("lock loss and relock: %0d errors", errors);
  endtask

  task automatic start_missed();
    int first;
    int losses_before;

    // once, with three header bits wrong
    restart(12);
    first = next_frame();
    header_flip[place(first, START_POSITION)] = 8'b0000_0111;
    losses_before = losses;
    wait_delivered(first);
    wait_delivered(first + 1);
    wait_delivered(first + 2);
    if (losses != losses_before) begin
      fail("one missed frame start lost lock");
    end

    // twice in a row, the first with two header bits wrong
    first = next_frame();
    header_flip[place(first, START_POSITION)]     = 8'b0000_0011;
    header_flip[place(first + 1, START_POSITION)] = 8'b0011_1111;
    wait_delivered(first + 1);
    wait_relock(3 * FRAME_CYCLES);
    if ((losses != losses_before + 1) || (loss_tag_frame != first + 1) || (loss_tag_index != START_POSITION)) begin
      fail($sformatf("loss at frame %0d word %0d", loss_tag_frame, loss_tag_index));
    end
    if (delivered.exists(first + 2)) begin
      fail("frame after two missed starts delivered");
    end
    wait_delivered(locked_frame);
    $display("frame start missed: %0d errors", errors);
  endtask

  // The word sampled in reset is not judged, so the hunt counts from the next
  // one. Runs of 32 and 31 payload words before the WINDOW word follow it, and
  // an invalid sync field in it must not move the offset.
  task automatic exact_hunt();
    int first;
    int expected_frame;
    for (int run = 0; run < 3; run++) begin
      reset_stream((run == 1) ? WINDOW_POSITION - 32 : WINDOW_POSITION - 33);
      first = frame_number;
      if (run == 2) begin
        header_flip[place(first, WINDOW_POSITION - 33)] = 8'b0100_0000;
      end
      release_reset();
      wait_relock(3 * FRAME_CYCLES);
      expected_frame = (run == 1) ? first + 2 : first + 1;
      if (locked_frame != expected_frame) begin
        fail($sformatf("hunt run %0d: locked on frame %0d of %0d, expected %0d", run, locked_frame - first,
                       first, expected_frame - first));
      end
    end

    // BLOCK_LOCK returns to HUNT at the 16th invalid sync field, so the frame
    // start after the next 8 payload words is not taken
    for (int invalid_words = 16; invalid_words >= 15; invalid_words--) begin
      reset_stream(199);
      first = frame_number;
      for (int k = 0; k < invalid_words; k++) begin
        header_flip[place(first, 232 + k)] = 8'b1000_0000;
      end
      release_reset();
      wait_relock(3 * FRAME_CYCLES);
      if (locked_frame != ((invalid_words == 16) ? first + 2 : first + 1)) begin
        fail($sformatf("%0d invalid words in BLOCK_LOCK: locked on frame %0d of %0d", invalid_words,
                       locked_frame - first, first));
      end
    end
    $display("exact hunt: %0d errors", errors);
  endtask

  // An exact FRAME_START word in window cycle 6 reaches the aligner in
  // BLOCK_LOCK. Only the one that follows a WINDOW header by 23 words, even
  // with one header bit wrong, starts frame lock.
  task automatic window_frame_start();
    int first;
    for (int run = 0; run < 2; run++) begin
      reset_stream(WINDOW_POSITION - 35);
      first = frame_number;
      header_flip[place(first, WINDOW_POSITION + 6)] = IDLE_HEADER ^ START_HEADER;
      data_flip[place(first, WINDOW_POSITION + 6)]   = IDLE_DATA ^ START_DATA;
      if (run == 1) begin
        header_flip[place(first, WINDOW_POSITION)] = 8'b0000_0100;
      end
      release_reset();
      wait_relock(3 * FRAME_CYCLES);
      if (locked_frame != first + 1) begin
        fail($sformatf("frame start in the window, run %0d: locked on frame %0d of %0d", run,
                       locked_frame - first, first));
      end
      wait_delivered(locked_frame);
    end
    $display("frame start in the window: %0d errors", errors);
  endtask

  // Every flag 0, so a payload word reads as a control word at the offset
  // one below its own
  task automatic balanced_hunt();
    balanced_payload = 1'b1;
    foreach (BALANCED_SHIFTS[k]) begin
      restart(BALANCED_SHIFTS[k]);
      wait_delivered(locked_frame);
    end
    balanced_payload = 1'b0;
    $display("hunt with every flag 0: %0d errors", errors);
  endtask

  // The two words after the one that loses lock are judged as the hunt would
  // judge them. Lock is lost at word 223 from FRAME_LOCK and then from
  // BLOCK_LOCK, and the 32 payload words after it must reach that window's
  // frame start, which window cycle 1 with sync field 00 keeps from an older
  // rule. Then word 201 or 202 after a loss at word 200 must move the offset.
  task automatic words_after_loss();
    int first;
    int losses_before;
    int expected_frame;
    for (int run = 0; run < 4; run++) begin
      restart(run == 0 ? 3 : 26 + run);
      first = next_frame();
      if (run < 2) begin
        for (int m = 208; m <= 223; m++) begin
          header_flip[place(first, m)] = 8'b1000_0000;
        end
        header_flip[place(first, WINDOW_POSITION + 1)] = 8'b1000_0000;
      end else begin
        for (int m = 185; m <= 200; m++) begin
          header_flip[place(first, m)] = 8'b1000_0000;
        end
        header_flip[place(first, (run == 2) ? 201 : 202)] = 8'b1100_0000;
      end
      if (run == 1) begin
        for (int m = 85; m <= 100; m++) begin
          header_flip[place(first, m)] = 8'b0100_0000;
        end
      end
      losses_before = losses;
      wait_relock(3 * FRAME_CYCLES);
      expected_frame = (run < 2) ? first + 1 : first + 2;
      if ((losses != losses_before + 1) || (loss_tag_frame != first)
          || (loss_tag_index != ((run == 0) ? 223 : (run == 1) ? 100 : 200))) begin
        fail($sformatf("run %0d: loss at frame %0d word %0d", run, loss_tag_frame, loss_tag_index));
      end
      if (locked_frame != expected_frame) begin
        fail($sformatf("words after a loss, run %0d: relocked on frame %0d of %0d, expected %0d", run,
                       locked_frame - first, first, expected_frame - first));
      end
      wait_delivered(locked_frame);
    end
    $display("words after a loss: %0d errors", errors);
  endtask

  // Bursts of 16 and 31 bits over the WINDOW data field, with flag 255 at 0
  // and at 1, reach one copy of each flag
  task automatic window_bursts();
    int first;
    int losses_before;
    restart(19);
    first = next_frame();
    for (int k = 0; k < 6; k++) begin
      force_flag[place(first + k, 254)] = !k[0];
      force_flag[place(first + k, 255)] = k[0];
      burst_start[place(first + k, WINDOW_POSITION)]  = (k < 2) ? 24 : (k < 4) ? 8 : 9;
      burst_length[place(first + k, WINDOW_POSITION)] = (k < 2) ? 16 : 31;
    end
    losses_before = losses;
    for (int f = first; f <= first + 5; f++) begin
      wait_delivered(f);
    end
    if (losses != losses_before) begin
      fail("lock lost by a burst over the WINDOW word");
    end
    $display("window bursts: %0d errors", errors);
  endtask

  task automatic reset_in_traffic();
    int first;
    restart(38);
    first = locked_frame;
    while (position != 120) begin
      cycles(1);
    end
    rst_n = 1'b0;
    cycles(1);
    if (word_valid || frame_lock || window_start) begin
      fail("outputs active after reset in traffic");
    end
    rst_n       = 1'b1;
    lock_before = 1'b0;
    wait_relock(2 * FRAME_CYCLES);
    wait_delivered(locked_frame);
    $display("reset in traffic: %0d errors", errors);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    $readmemh("tests/cases/rxfront/frame_keystream.hex", keystream);
    every_offset();
    header_flips();
    bursts();
    lock_loss();
    start_missed();
    exact_hunt();
    window_frame_start();
    balanced_hunt();
    words_after_loss();
    window_bursts();
    reset_in_traffic();
    $display("lock losses seen %0d, last edge %0d", losses, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    cycles(CYCLE_LIMIT);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
