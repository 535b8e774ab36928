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

  localparam logic [7:0] FRAME_START_HEADER = 8'b10_001101;
  localparam logic [31:0] FRAME_START_DATA  = 32'h3C3C_3C3C;
  localparam logic [7:0] WINDOW_HEADER      = 8'b10_010110;
  localparam int         LAST_OFFSET        = 39;
  localparam int         HUNT_WORDS         = 32;
  localparam int         BARREL_LAG         = 2;
  localparam int         SYNC_ERROR_LIMIT   = 16;
  localparam int         WINDOW_POSITION    = 256;
  localparam int         WINDOW_TO_START    = 23;
  localparam int         LAST_POSITION      = 279;
  localparam int         VOTE_DELAY         = 2;

  localparam int         SEED_BITS          = 23;
  localparam int         SCRAMBLER_TAP      = 18;
  localparam int         KEY_STEPS          = 32 + SEED_BITS;

  typedef enum logic [1:0] {
    HUNT       = 2'b00,
    BLOCK_LOCK = 2'b01,
    FRAME_LOCK = 2'b10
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

  // At the first edge out of reset port_word still holds a word sampled in
  // reset, so the hunt starts one edge later.
  logic port_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sync check at every offset
  // ---------------------------------------------------------------------------

  logic [5:0]  offset;
  logic [5:0]  step_offset;
  logic [5:0]  skip_offset;
  logic [39:0] offset_sync_valid;
  logic        hunt_sync_valid;
  logic        step_sync_valid;

  // The hunt reads the sync field straight from the port registers, so a slip
  // takes effect on the very next word and no word is judged at a stale offset.
  // Only a payload sync field counts, because at the offset one below the
  // true one a payload word with flag 0 reads as a control word.
  always_comb begin
    for (int o = 0; o <= LAST_OFFSET; o++) begin
      offset_sync_valid[o] = !joined_words[39+o] && joined_words[38+o];
    end
  end

  assign step_offset = (offset == 6'(LAST_OFFSET)) ? 6'd0 : offset + 6'd1;
  assign skip_offset = (step_offset == 6'(LAST_OFFSET)) ? 6'd0 : step_offset + 6'd1;

  assign hunt_sync_valid = offset_sync_valid[offset];
  assign step_sync_valid = offset_sync_valid[step_offset];

  // ---------------------------------------------------------------------------
  // Barrel selection
  // ---------------------------------------------------------------------------

  logic [2:0]  coarse_step;
  logic [2:0]  fine_step;
  logic [46:0] coarse_next;
  logic [46:0] coarse_word;
  logic [39:0] fine_next;
  logic [39:0] aligned_word;

  assign coarse_step = offset[5:3];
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
  logic [7:0] window_header_errors;
  logic       line_sync_valid;
  logic       payload_sync_valid;
  logic       frame_start_seen;
  logic       frame_start_exact;
  logic       window_seen;

  assign line_sync_valid      = aligned_word[39] ^ aligned_word[38];
  assign payload_sync_valid   = (aligned_word[39:38] == 2'b01);
  assign start_header_errors  = aligned_word[39:32] ^ FRAME_START_HEADER;
  assign window_header_errors = aligned_word[39:32] ^ WINDOW_HEADER;

  // At most one header bit wrong
  assign frame_start_seen = ((start_header_errors & (start_header_errors - 8'd1)) == 8'd0);
  assign window_seen      = ((window_header_errors & (window_header_errors - 8'd1)) == 8'd0);

  // Lane 0 carries arbitrary bits in its window, so acquisition takes only an exact word
  assign frame_start_exact = (aligned_word == {FRAME_START_HEADER, FRAME_START_DATA});

  // WINDOW headers of the last 23 words
  logic [WINDOW_TO_START-1:0] window_history;

  // No reset, because only the oldest entry is read, and only in BLOCK_LOCK,
  // which is reached no earlier than 33 edges out of reset.
  always_ff @(posedge clk) begin
    window_history <= {window_history[WINDOW_TO_START-2:0], window_seen};
  end

  // ---------------------------------------------------------------------------
  // Lock state
  // ---------------------------------------------------------------------------

  lock_state_t lock_state;
  logic [4:0]  sync_count;
  logic [8:0]  position;
  logic        start_missed;
  logic        payload_position;
  logic        lose_lock;
  logic        keep_lock;
  logic        barrel_sync_valid;
  logic [5:0]  resume_offset;
  logic [4:0]  resume_count;

  assign payload_position = !position[8];

  assign lose_lock = (lock_state == FRAME_LOCK)
                   && ((payload_position && !payload_sync_valid && (sync_count == 5'(SYNC_ERROR_LIMIT - 1)))
                    || ((position == 9'(LAST_POSITION)) && !frame_start_seen && start_missed));

  assign keep_lock = (lock_state == FRAME_LOCK) && !lose_lock;

  // Lock is judged two words behind the hunt. At a return to HUNT the next
  // word is in coarse_word and the one after it in the port registers, so
  // both are judged there and then, in the order and at the offsets that the
  // hunt would use.
  assign barrel_sync_valid = (fine_next[39:38] == 2'b01);

  always_comb begin
    if (barrel_sync_valid && hunt_sync_valid) begin
      resume_offset = offset;
      resume_count  = 5'd2;
    end else if (barrel_sync_valid) begin
      resume_offset = step_offset;
      resume_count  = 5'd0;
    end else if (step_sync_valid) begin
      resume_offset = step_offset;
      resume_count  = 5'd1;
    end else begin
      resume_offset = skip_offset;
      resume_count  = 5'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_state   <= HUNT;
      offset       <= '0;
      sync_count   <= '0;
      position     <= '0;
      start_missed <= 1'b0;
    end else begin
      case (lock_state)

        // Offset hunt
        HUNT: begin
          if (port_ready) begin
            if (!hunt_sync_valid) begin
              offset     <= step_offset;
              sync_count <= '0;
            end else if (sync_count == 5'(HUNT_WORDS - 1)) begin
              lock_state <= BLOCK_LOCK;
              sync_count <= '0;
              position   <= '0;
            end else begin
              sync_count <= sync_count + 5'd1;
            end
          end
        end

        // The barrel runs two words behind the hunt, so the first two words seen
        // in BLOCK_LOCK were already counted there and are skipped.
        BLOCK_LOCK: begin
          if (position < 9'(BARREL_LAG)) begin
            position <= position + 9'd1;
          end else if (frame_start_exact && window_history[WINDOW_TO_START-1]) begin
            lock_state   <= FRAME_LOCK;
            position     <= '0;
            sync_count   <= '0;
            start_missed <= 1'b0;
          end else if (!line_sync_valid) begin
            if (sync_count == 5'(SYNC_ERROR_LIMIT - 1)) begin
              lock_state <= HUNT;
              offset     <= resume_offset;
              sync_count <= resume_count;
            end else begin
              sync_count <= sync_count + 5'd1;
            end
          end
        end

        // Frame flywheel
        default: begin
          if (lose_lock) begin
            lock_state <= HUNT;
            offset     <= resume_offset;
            sync_count <= resume_count;
          end else if (position == 9'(LAST_POSITION)) begin
            position     <= '0;
            sync_count   <= '0;
            start_missed <= !frame_start_seen;
          end else begin
            position <= position + 9'd1;
            if (payload_position && !payload_sync_valid) begin
              sync_count <= sync_count + 5'd1;
            end
          end
        end

      endcase
    end
  end

  assign frame_lock = (lock_state == FRAME_LOCK);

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
