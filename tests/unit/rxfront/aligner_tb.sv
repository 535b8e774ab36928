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
  localparam int          LOCK_LATENCY    = 1;
  localparam int          LOSS_LATENCY    = 3;
  localparam int          LOCK_LIMIT      = 2 * FRAME_CYCLES;
  localparam int          CYCLE_LIMIT     = 200000;
  localparam int          BALANCED_SHIFTS [4] = '{5, 17, 29, 38};
  localparam int          TOP_BIT_SHIFTS [2] = '{28, 12};
  localparam int          TOP_BIT_RESETS  = 24;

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
  bit          top_bit_payload = 1'b0;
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
  logic [39:0] replace_word [int];
  bit          cut_after [int];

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

      // scrambled word of 16 ones, sent with flag 0, with bit 31 set if asked
      if (balanced_payload) begin
        payload     = '0;
        payload[31] = top_bit_payload;
        ones        = top_bit_payload ? 1 : 0;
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

    // whole word replaced, which leaves its payload unchecked
    if (replace_word.exists(key)) begin
      word = replace_word[key];
      if (word_key >= 0) begin
        unchecked[word_key] = 1'b1;
      end
    end

    // the source starts a new frame after this word
    if (cut_after.exists(key)) begin
      tag.kind  = START;
      disparity = 0;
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
    if ((position == FRAME_CYCLES) || cut_after.exists(key)) begin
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
  int loss_edge    = -1;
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
      loss_edge = n;
      tag = tag_at(n - LOSS_LATENCY);
      loss_tag_frame = tag.frame;
      loss_tag_index = tag.index;
      if (frame_lock || !lock_before) begin
        fail("lock_lost without a fall of frame_lock");
      end
    end else if (lock_before && !frame_lock) begin
      fail("frame_lock fell without lock_lost");
    end

    // A marker whose FRAME_START word ends in one of the two port words
    // after the lost word is taken at once. frame_lock then rises at the edge
    // after lock_lost, earlier than the lock latency allows.
    if (frame_lock && !lock_before) begin
      tag = tag_at(n - LOCK_LATENCY);
      if (loss_edge == n - 1) begin
        for (int back = LOCK_LATENCY + 1; back <= LOSS_LATENCY; back++) begin
          if (tag_at(n - back).kind == START) begin
            tag = tag_at(n - back);
          end
        end
      end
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

  task automatic restart(int shift, int first_position = -1);
    int reset_edge;
    rst_n = 1'b0;
    if (first_position < 0) begin
      first_position = int'($urandom_range(0, FRAME_CYCLES - 1));
    end
    start_stream(shift, first_position);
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

  // New stream whose first port word is sampled at the last edge in reset
  task automatic reset_stream(int first_position, int shift = 0);
    rst_n = 1'b0;
    cycles(3);
    @(posedge clk);
    start_stream(shift, first_position);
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

    // the first one after acquisition, missed once
    reset_stream(WINDOW_POSITION - 35, 21);
    first = frame_number;
    header_flip[place(first + 1, START_POSITION)] = 8'b0000_0110;
    losses_before = losses;
    release_reset();
    wait_relock(2 * FRAME_CYCLES);
    wait_delivered(first + 1);
    wait_delivered(first + 2);
    if ((locked_frame != first + 1) || (losses != losses_before)) begin
      fail("first frame start after acquisition, missed once, lost lock");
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

  // A word that takes bits from the port word sampled in reset is not
  // judged, and a word made of accepted port words is. The WINDOW word is the
  // first stream word, sampled in reset, or the one after it, at offset 0 and
  // at another offset.
  task automatic exact_hunt();
    int first;
    int expected_frame;
    for (int run = 0; run < 4; run++) begin
      reset_stream(run[0] ? WINDOW_POSITION - 1 : WINDOW_POSITION, run[1] ? 17 : 0);
      first = frame_number;
      release_reset();
      wait_relock(3 * FRAME_CYCLES);
      expected_frame = run[0] ? first + 1 : first + 2;
      if (locked_frame != expected_frame) begin
        fail($sformatf("first word run %0d: locked on frame %0d of %0d, expected %0d", run,
                       locked_frame - first, first, expected_frame - first));
      end
    end

    // no marker from a FRAME_START one bit off, header or data, or from a
    // WINDOW header two bits off
    for (int run = 0; run < 3; run++) begin
      reset_stream(WINDOW_POSITION - 35, 9);
      first = frame_number;
      case (run)
        0:       header_flip[place(first, START_POSITION)] = 8'b0000_0001;
        1:       data_flip[place(first, START_POSITION)]   = 32'h0001_0000;
        default: header_flip[place(first, WINDOW_POSITION)] = 8'b0001_0001;
      endcase
      release_reset();
      wait_relock(3 * FRAME_CYCLES);
      if (locked_frame != first + 2) begin
        fail($sformatf("inexact marker run %0d: locked on frame %0d of %0d", run, locked_frame - first,
                       first));
      end
    end
    $display("exact hunt: %0d errors", errors);
  endtask

  // Exact FRAME_START words fill window cycles 1 to 22. At the lane's own
  // offset the word 23 before each of them is a payload word, so none is
  // taken. A WINDOW header with one bit wrong still makes a marker.
  task automatic window_frame_start();
    int first;
    for (int run = 0; run < 4; run++) begin
      reset_stream(WINDOW_POSITION - 35 + 11 * run, 13 * run);
      first = frame_number;
      for (int f = first; f <= first + 2; f++) begin
        for (int m = WINDOW_POSITION + 1; m < START_POSITION; m++) begin
          replace_word[place(f, m)] = {START_HEADER, START_DATA};
        end
      end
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

  // Payload word 215 loses lock, and the source starts a new frame with a
  // FRAME_START word 1, 2 or 3 words later, whose word 23 before carries a
  // WINDOW header in the payload. That marker is taken, frame_lock is low
  // only at the edge of lock_lost, and the new frame is delivered whole. With
  // one line bit slipped ahead of the FRAME_START word the two words are not
  // at one offset, and the next marker is taken. With the bit slipped ahead
  // of the WINDOW word instead, the marker lies one bit after the old offset
  // and is taken at once. In every run the first FRAME_START after the relock
  // is missed once and lock is kept, because the marker's own FRAME_START is
  // not judged again.
  task automatic words_after_loss();
    int first;
    int losses_before;
    int gap;
    int start_word;
    int expected_frame;
    for (int run = 0; run < 5; run++) begin
      restart((run == 0) ? 3 : 26 + run);
      first      = next_frame();
      gap        = (run < 3) ? run + 1 : 1;
      start_word = 215 + gap;

      if (run < 4) begin
        // WINDOW header in the word 23 before, from flags 0, 1, 0 and a flip
        force_flag[place(first, start_word - 25)] = 1'b0;
        force_flag[place(first, start_word - 24)] = 1'b1;
        force_flag[place(first, start_word - 23)] = 1'b0;
        header_flip[place(first, start_word - 23)] = 8'b0100_0000 ^ WINDOW_HEADER ^ 8'b0001_0000;
        for (int m = 201; m <= 215; m++) begin
          header_flip[place(first, m)] = 8'b1000_0000;
        end
      end else begin
        // At the old offset each word's sync field is bit 0 of the word
        // before and bit 39 of its own, so words 200 to 215 read 00 and the
        // others 01. Two flag copies of word 192 are lost with them.
        slip_before[place(first, 193)]  = 1'b1;
        unchecked[first * FRAME_WORDS + 192] = 1'b1;
        replace_word[place(first, 193)] = {WINDOW_HEADER, 32'h0};
        for (int m = 194; m <= 215; m++) begin
          replace_word[place(first, m)] = (m < 200) ? {1'b1, 39'h0} : 40'h0;
        end
      end
      replace_word[place(first, start_word)] = {START_HEADER, START_DATA};
      cut_after[place(first, start_word)]    = 1'b1;
      if (run == 3) begin
        slip_before[place(first, start_word)] = 1'b1;
      end
      expected_frame = (run == 3) ? first + 2 : first + 1;
      header_flip[place(expected_frame, START_POSITION)] = 8'b0000_0110;

      losses_before = losses;
      wait_relock(3 * FRAME_CYCLES);
      if ((losses != losses_before + 1) || (loss_tag_frame != first) || (loss_tag_index != 215)) begin
        fail($sformatf("run %0d: loss at frame %0d word %0d", run, loss_tag_frame, loss_tag_index));
      end
      if (locked_frame != expected_frame) begin
        fail($sformatf("words after a loss, run %0d: relocked on frame %0d of %0d, expected %0d", run,
                       locked_frame - first, first, expected_frame - first));
      end
      if ((run != 3) && (lock_edge != loss_edge + 1)) begin
        fail($sformatf("words after a loss, run %0d: frame_lock low for %0d edges", run,
                       lock_edge - loss_edge));
      end
      wait_delivered(locked_frame);
      wait_delivered(locked_frame + 1);
      if (losses != losses_before + 1) begin
        fail($sformatf("words after a loss, run %0d: one missed FRAME_START after the relock lost lock", run));
      end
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

  // Every scrambled word has 16 ones and bit 31 set, so every flag is 0 and
  // the sync field reads 01 seven bits after the true offset in every payload
  // word. Resets at many points of the frame must each lock within two
  // frames. A shift of 28 bits puts the lane at offset 12, and 12 at 28.
  task automatic top_bit_resets();
    int reset_edge;
    int slowest = 0;
    balanced_payload = 1'b1;
    top_bit_payload  = 1'b1;
    for (int k = 0; k < TOP_BIT_RESETS; k++) begin
      if (k % (TOP_BIT_RESETS / 2) == 0) begin
        restart(TOP_BIT_SHIFTS[k / (TOP_BIT_RESETS / 2)], 0);
      end
      while (position != (k * 47) % FRAME_CYCLES) begin
        cycles(1);
      end
      rst_n = 1'b0;
      cycles(1 + k % 3);
      rst_n        = 1'b1;
      lock_before  = 1'b0;
      locked_frame = -1;
      reset_edge   = edge_count;
      while ((locked_frame < 0) && (edge_count - reset_edge <= LOCK_LIMIT)) begin
        cycles(1);
      end
      if (locked_frame < 0) begin
        fail($sformatf("no frame lock within %0d cycles of reset %0d at word %0d, shift %0d", LOCK_LIMIT, k,
                       (k * 47) % FRAME_CYCLES, TOP_BIT_SHIFTS[k / (TOP_BIT_RESETS / 2)]));
      end else begin
        if (lock_edge - reset_edge > slowest) begin
          slowest = lock_edge - reset_edge;
        end
        wait_delivered(locked_frame);
      end
    end
    balanced_payload = 1'b0;
    top_bit_payload  = 1'b0;
    $display("resets with bit 31 set in every word: lock within %0d cycles, %0d errors", slowest, errors);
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

  // +test=NAME runs one scenario alone
  function automatic bit selected(string name);
    string only;
    if (!$value$plusargs("test=%s", only)) begin
      return 1'b1;
    end
    return only == name;
  endfunction

  initial begin
    $readmemh("tests/cases/rxfront/frame_keystream.hex", keystream);
    if (selected("every_offset"))       every_offset();
    if (selected("header_flips"))       header_flips();
    if (selected("bursts"))             bursts();
    if (selected("lock_loss"))          lock_loss();
    if (selected("start_missed"))       start_missed();
    if (selected("exact_hunt"))         exact_hunt();
    if (selected("window_frame_start")) window_frame_start();
    if (selected("balanced_hunt"))      balanced_hunt();
    if (selected("words_after_loss"))   words_after_loss();
    if (selected("window_bursts"))      window_bursts();
    if (selected("reset_in_traffic"))   reset_in_traffic();
    if (selected("top_bit_resets"))     top_bit_resets();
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
