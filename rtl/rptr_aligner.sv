// =============================================================================
// rptr_aligner.sv : lane frame aligner, flag vote and descrambler
// =============================================================================

module rptr_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] line_word,
  output logic        word_valid,
  output logic [7:0]  word_index,
  output logic [31:0] word_data,
  output logic        frame_lock,
  output logic        lock_lost,
  output logic        window_start
);

  // ---------------------------------------------------------------------------
  // Line format and lock rules
  // ---------------------------------------------------------------------------

  localparam logic [7:0]  FRAME_START_HEADER = 8'b10_001101;
  localparam logic [31:0] FRAME_START_DATA   = 32'h3C3C_3C3C;
  localparam logic [39:0] FRAME_START_WORD   = {FRAME_START_HEADER, FRAME_START_DATA};
  localparam logic [7:0]  WINDOW_HEADER      = 8'b10_010110;
  localparam int          LINE_BITS          = 40;
  localparam int          LAST_OFFSET        = 39;
  localparam int          SYNC_ERROR_LIMIT   = 16;
  localparam int          WINDOW_POSITION    = 256;
  localparam int          WINDOW_TO_START    = 23;
  localparam int          LAST_POSITION      = 279;
  localparam int          VOTE_DELAY         = 2;

  localparam int          SEED_BITS          = 23;
  localparam int          SCRAMBLER_TAP      = 18;
  localparam int          KEY_STEPS          = 32 + SEED_BITS;

  typedef enum logic {
    HUNT       = 1'b0,
    FRAME_LOCK = 1'b1
  } lock_state_t;

  // ---------------------------------------------------------------------------
  // Keystream matrix
  // ---------------------------------------------------------------------------

  // Field n lists the state bits whose sum is keystream bit n counted from the
  // state's own word. Fields 32 to 54 give the state of the next word. The
  // table is one flat vector because Icarus rejects packed arrays here.
  function automatic logic [KEY_STEPS*SEED_BITS-1:0] key_masks();
    logic [KEY_STEPS*SEED_BITS-1:0] masks;
    masks = '0;
    for (int n = 0; n < KEY_STEPS; n++) begin
      if (n < SEED_BITS) begin
        masks[n*SEED_BITS+n] = 1'b1;
      end else begin
        masks[n*SEED_BITS +: SEED_BITS] = masks[(n-SCRAMBLER_TAP)*SEED_BITS +: SEED_BITS]
                                        ^ masks[(n-SEED_BITS)*SEED_BITS +: SEED_BITS];
      end
    end
    return masks;
  endfunction

  localparam logic [KEY_STEPS*SEED_BITS-1:0] KEY_MASK = key_masks();

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [39:0] port_word;
  logic [39:0] earlier_word;
  logic [79:0] joined_words;

  always_ff @(posedge clk) begin
    port_word    <= line_word;
    earlier_word <= port_word;
  end

  assign joined_words = {earlier_word, port_word};

  // Edges since the release of reset, up to WINDOW_TO_START. At edge 1
  // port_word holds the first word accepted out of reset, at edge 2
  // earlier_word does too.
  logic [4:0] accepted_edges;
  logic       port_ready;
  logic       joined_ready;
  logic       marker_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_edges <= '0;
    end else if (accepted_edges != 5'(WINDOW_TO_START)) begin
      accepted_edges <= accepted_edges + 5'd1;
    end
  end

  assign port_ready   = (accepted_edges != 5'd0);
  assign joined_ready = (accepted_edges > 5'd1);
  assign marker_ready = (accepted_edges == 5'(WINDOW_TO_START));

  // ---------------------------------------------------------------------------
  // Frame marker search at every offset
  // ---------------------------------------------------------------------------

  // The word at offset o is joined_words[39+o:o]. A marker is an exact
  // FRAME_START word 23 words after a word whose header is within one bit of
  // the WINDOW header, both at the same offset. The search runs in every
  // state, so a loss of lock can take a marker whose FRAME_START word is the
  // one after the lost word.
  logic [39:0] offset_window;
  logic [39:0] offset_start;
  logic [39:0] window_entry;
  logic [WINDOW_TO_START*LINE_BITS-1:0] window_history;
  logic [39:0] offset_marker;
  logic        marker_hit;
  logic [5:0]  marker_offset;
  logic        marker_hit_d;
  logic [5:0]  marker_offset_d;

  always_comb begin
    for (int o = 0; o <= LAST_OFFSET; o++) begin
      logic [7:0] header_errors;
      header_errors    = joined_words[32+o +: 8] ^ WINDOW_HEADER;
      offset_window[o] = ((header_errors & (header_errors - 8'd1)) == 8'd0);
      offset_start[o]  = (joined_words[o +: LINE_BITS] == FRAME_START_WORD);
    end
  end

  // Only words made of accepted port words enter the history: the word at
  // offset 0 from edge 1, the others from edge 2.
  assign window_entry = offset_window & {{LAST_OFFSET{joined_ready}}, port_ready};

  // No reset: entries written in reset are zero, and older ones are never
  // read, because no marker is taken before 23 edges out of reset.
  always_ff @(posedge clk) begin
    window_history <= {window_history[(WINDOW_TO_START-1)*LINE_BITS-1:0], window_entry};
  end

  assign offset_marker = offset_start & window_history[(WINDOW_TO_START-1)*LINE_BITS +: LINE_BITS]
                       & {LINE_BITS{marker_ready}};

  // The highest offset holds the word that comes first on the line
  always_comb begin
    marker_hit    = 1'b0;
    marker_offset = '0;
    for (int o = 0; o <= LAST_OFFSET; o++) begin
      if (offset_marker[o]) begin
        marker_hit    = 1'b1;
        marker_offset = 6'(o);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_hit_d    <= 1'b0;
      marker_offset_d <= '0;
    end else begin
      marker_hit_d    <= marker_hit;
      marker_offset_d <= marker_offset;
    end
  end

  // ---------------------------------------------------------------------------
  // Barrel selection
  // ---------------------------------------------------------------------------

  logic [5:0]  offset;
  logic        relock_now;
  logic [2:0]  coarse_step;
  logic [2:0]  fine_step;
  logic [46:0] coarse_next;
  logic [46:0] coarse_word;
  logic [39:0] fine_next;
  logic [39:0] aligned_word;

  // At a loss of lock that takes the marker found one edge before, payload
  // word 0 is in the port registers now, so the coarse step already uses the
  // marker's offset.
  assign coarse_step = relock_now ? marker_offset_d[5:3] : offset[5:3];
  assign fine_step   = offset[2:0];

  // Coarse step of eight bits
  always_comb begin
    coarse_next = '0;
    for (int step = 0; step <= LAST_OFFSET / 8; step++) begin
      coarse_next = coarse_next | (joined_words[8*step +: 47] & {47{coarse_step == 3'(step)}});
    end
  end

  always_ff @(posedge clk) begin
    coarse_word <= coarse_next;
  end

  assign fine_next = coarse_word[{3'd0, fine_step} +: 40];

  always_ff @(posedge clk) begin
    aligned_word <= fine_next;
  end

  // ---------------------------------------------------------------------------
  // Header decode
  // ---------------------------------------------------------------------------

  logic [7:0] start_header_errors;
  logic       payload_sync_valid;
  logic       frame_start_seen;

  assign payload_sync_valid  = (aligned_word[39:38] == 2'b01);
  assign start_header_errors = aligned_word[39:32] ^ FRAME_START_HEADER;

  // At most one header bit wrong
  assign frame_start_seen = ((start_header_errors & (start_header_errors - 8'd1)) == 8'd0);

  // ---------------------------------------------------------------------------
  // Lock state
  // ---------------------------------------------------------------------------

  // Lock is judged two words behind the search, in the barrel. A marker found
  // at edge t makes payload word 0 reach the barrel output at edge t + 3, so
  // the flywheel starts at position 278. A marker found one edge before a
  // loss of lock makes it start at 279. Either way the FRAME_START word of
  // the marker is not judged again at position 279.

  lock_state_t lock_state;
  logic [4:0]  sync_count;
  logic [8:0]  position;
  logic        start_missed;
  logic        start_judged;
  logic        payload_position;
  logic        lose_lock;
  logic        keep_lock;

  assign payload_position = !position[8];

  assign lose_lock = (lock_state == FRAME_LOCK)
                   && ((payload_position && !payload_sync_valid && (sync_count == 5'(SYNC_ERROR_LIMIT - 1)))
                    || ((position == 9'(LAST_POSITION)) && !frame_start_seen && start_missed));

  assign keep_lock  = (lock_state == FRAME_LOCK) && !lose_lock;
  assign relock_now = lose_lock && marker_hit_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_state   <= HUNT;
      offset       <= '0;
      sync_count   <= '0;
      position     <= '0;
      start_missed <= 1'b0;
      start_judged <= 1'b0;
    end else begin
      if (relock_now) begin
        lock_state   <= FRAME_LOCK;
        offset       <= marker_offset_d;
        position     <= 9'(LAST_POSITION);
        start_missed <= 1'b0;
        start_judged <= 1'b0;
      end else if (marker_hit && ((lock_state == HUNT) || lose_lock)) begin
        lock_state   <= FRAME_LOCK;
        offset       <= marker_offset;
        position     <= 9'(LAST_POSITION - 1);
        start_missed <= 1'b0;
        start_judged <= 1'b0;
      end else if (lose_lock) begin
        lock_state <= HUNT;
      end else if (lock_state == FRAME_LOCK) begin
        // Frame flywheel
        if (position == 9'(LAST_POSITION)) begin
          position     <= '0;
          sync_count   <= '0;
          start_missed <= start_judged && !frame_start_seen;
          start_judged <= 1'b1;
        end else begin
          position <= position + 9'd1;
          if (payload_position && !payload_sync_valid) begin
            sync_count <= sync_count + 5'd1;
          end
        end
      end
    end
  end

  // Registered, so that a loss of lock that takes the next marker at once
  // still shows as one edge out of lock, which breaks off the frame in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lock <= 1'b0;
    end else begin
      frame_lock <= !lose_lock && ((lock_state == FRAME_LOCK) || marker_hit);
    end
  end

  // ---------------------------------------------------------------------------
  // Descrambler
  // ---------------------------------------------------------------------------

  logic [SEED_BITS-1:0] scramble_state;
  logic [SEED_BITS-1:0] scramble_next;
  logic [31:0]          keystream;

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      keystream[31-n] = ^(scramble_state & KEY_MASK[n*SEED_BITS +: SEED_BITS]);
    end
    for (int n = 0; n < SEED_BITS; n++) begin
      scramble_next[n] = ^(scramble_state & KEY_MASK[(32+n)*SEED_BITS +: SEED_BITS]);
    end
  end

  // The state belongs to the word that enters held_data at the same edge, so
  // it restarts as word 0 leaves the barrel.
  always_ff @(posedge clk) begin
    if (position == 9'd0) begin
      scramble_state <= '1;
    end else begin
      scramble_state <= scramble_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Flag vote
  // ---------------------------------------------------------------------------

  logic [31:0] held_data;
  logic        held_flag;
  logic        held_previous_flag;
  logic [31:0] plain_data;
  logic        plain_flag;
  logic        second_flag;
  logic        third_flag;
  logic        inverted;
  logic        emit_word;

  always_ff @(posedge clk) begin
    held_data          <= aligned_word[31:0];
    held_flag          <= aligned_word[37];
    held_previous_flag <= aligned_word[36];
    plain_data         <= held_data ^ keystream;
    plain_flag         <= held_flag;
  end

  // Words 254 and 255 take their later flag copies from the WINDOW data field
  assign second_flag = (position == 9'(WINDOW_POSITION + 1)) ? held_data[31]
                     : held_previous_flag;

  assign third_flag  = (position == 9'(WINDOW_POSITION + 1)) ? held_data[0]
                     : (position == 9'(WINDOW_POSITION))     ? aligned_word[30]
                     : aligned_word[35];

  assign inverted  = (plain_flag & second_flag) | (plain_flag & third_flag) | (second_flag & third_flag);

  assign emit_word = keep_lock
                   && (position >= 9'(VOTE_DELAY))
                   && (position <= 9'(WINDOW_POSITION + 1));

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      word_index   <= '0;
      lock_lost    <= 1'b0;
      window_start <= 1'b0;
    end else begin
      word_valid   <= emit_word;
      lock_lost    <= lose_lock;
      window_start <= keep_lock && (position == 9'(WINDOW_POSITION - 1));
      if (emit_word) begin
        word_index <= 8'(position - 9'(VOTE_DELAY));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_word) begin
      word_data <= plain_data ^ {32{inverted}};
    end
  end

endmodule
