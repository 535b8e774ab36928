// =============================================================================
// rptr_framer.sv : scrambler, DC balance, headers and frame timing
// =============================================================================

module rptr_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  fill,
  input  logic        restarting,
  input  logic [1:0]  fill_sel,
  input  logic        in_valid,
  input  logic [7:0]  in_index,
  input  logic [31:0] in_lane0_data,
  input  logic [31:0] in_lane1_data,
  output logic        read,
  output logic        abandon,
  output logic [39:0] tx_lane0_word,
  output logic [39:0] tx_lane1_word,
  output logic        window_open,
  output logic        framing
);

  localparam logic [7:0]  LAST_WORD      = 8'd255;
  localparam logic [39:0] IDLE_WORD      = {8'b10_100011, 32'h5A5A5A5A};
  localparam logic [39:0] START_WORD     = {8'b10_001101, 32'h3C3C3C3C};
  localparam logic [7:0]  WINDOW_HEADER  = 8'b10_010110;
  localparam logic [31:0] KEYSTREAM_WORD = 32'hFFFFFE00;

  // A read needs more than this many words in the buffer. It keeps the reader
  // clear of a group whose status is not yet final (at most 7 words at D = 8).
  localparam logic [8:0]  READ_MARGIN    = 9'd8;

  // Cycles from a read to the encoder output that carries its word
  localparam int READ_TO_ENCODED = 4;

  // ---------------------------------------------------------------------------
  // Slot sequence
  // ---------------------------------------------------------------------------

  // The sequence runs seven cycles ahead of the line: four to the encoder
  // output and three through the scrambler, balance and port stages.
  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_START,
    SLOT_PAYLOAD,
    SLOT_WINDOW,
    SLOT_GAP
  } slot_t;

  slot_t      slot;
  slot_t      slot_next;
  logic [7:0] slot_count;
  logic [7:0] slot_count_next;
  logic       abandon_next;
  logic [8:0] target;
  logic [8:0] balance_point;
  logic       fill_ready;
  logic       frame_written;

  always_comb begin
    case (fill_sel)
      2'd0:    target = 9'd80;
      2'd1:    target = 9'd96;
      2'd2:    target = 9'd128;
      default: target = 9'd160;
    endcase
  end

  assign balance_point = target - 9'd24;
  assign fill_ready    = (fill > READ_MARGIN);

  // The fill still counts the word read in this cycle, so words k to 255 are
  // written when it reaches 256 - k. A whole frame is then sent to its end.
  assign frame_written = (fill >= 9'd256 - {1'b0, slot_count});

  always_comb begin
    slot_next       = slot;
    slot_count_next = slot_count;
    abandon_next    = 1'b0;
    if (restarting) begin
      slot_next = SLOT_IDLE;
    end else begin
      case (slot)
        SLOT_IDLE: begin
          if (fill >= target) begin
            slot_next = SLOT_START;
          end
        end
        SLOT_START: begin
          slot_next       = SLOT_PAYLOAD;
          slot_count_next = 8'd0;
        end
        SLOT_PAYLOAD: begin
          if (slot_count == LAST_WORD) begin
            slot_next = SLOT_WINDOW;
          end else if (fill_ready || frame_written) begin
            slot_count_next = slot_count + 8'd1;
          end else begin
            slot_next    = SLOT_IDLE;
            abandon_next = 1'b1;
          end
        end
        SLOT_WINDOW: begin
          // Gap of L - 2 idle slots, counted down to 0
          slot_next = SLOT_GAP;
          if (fill < balance_point) begin
            slot_count_next = 8'd22;
          end else if (fill == balance_point) begin
            slot_count_next = 8'd21;
          end else begin
            slot_count_next = 8'd20;
          end
        end
        default: begin
          if (slot_count != 8'd0) begin
            slot_count_next = slot_count - 8'd1;
          end else if (fill_ready) begin
            slot_next = SLOT_START;
          end else begin
            slot_next = SLOT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot       <= SLOT_IDLE;
      slot_count <= 8'd0;
      read       <= 1'b0;
      abandon    <= 1'b0;
      framing    <= 1'b0;
    end else begin
      slot       <= slot_next;
      slot_count <= slot_count_next;
      read       <= (slot_next == SLOT_PAYLOAD);
      abandon    <= abandon_next;
      framing    <= (slot_next != SLOT_IDLE);
    end
  end

  // Control words wait for the encoder output of the same slot. A restart
  // drops the reads behind it, so it drops the control words behind it too,
  // and a cut frame is followed by IDLE words only.
  logic [READ_TO_ENCODED-1:0] start_delay;
  logic [READ_TO_ENCODED-1:0] window_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay  <= '0;
      window_delay <= '0;
    end else if (restarting) begin
      start_delay  <= '0;
      window_delay <= '0;
    end else begin
      start_delay  <= {start_delay[READ_TO_ENCODED-2:0], slot == SLOT_START};
      window_delay <= {window_delay[READ_TO_ENCODED-2:0], slot == SLOT_WINDOW};
    end
  end

  // ---------------------------------------------------------------------------
  // Keystream
  // ---------------------------------------------------------------------------

  // Row b gives bit b of the next keystream word as a sum of the current one's
  function automatic logic [32*32-1:0] keystream_table();
    logic [31:0]      term [64];
    logic [32*32-1:0] rows;
    for (int n = 0; n < 32; n++) begin
      term[n] = 32'h80000000 >> n;
    end
    for (int n = 32; n < 64; n++) begin
      term[n] = term[n-18] ^ term[n-23];
    end
    for (int n = 0; n < 32; n++) begin
      rows[(31-n)*32 +: 32] = term[32+n];
    end
    return rows;
  endfunction

  localparam logic [32*32-1:0] KEYSTREAM_STEP = keystream_table();

  logic [31:0] keystream;
  logic [31:0] keystream_word;
  logic [31:0] keystream_next;

  assign keystream_word = (in_index == 8'd0) ? KEYSTREAM_WORD : keystream;

  for (genvar b = 0; b < 32; b++) begin : g_keystream
    assign keystream_next[b] = ^(keystream_word & KEYSTREAM_STEP[b*32 +: 32]);
  end

  // Payload words of a frame arrive in consecutive cycles
  always_ff @(posedge clk) begin
    keystream <= keystream_next;
  end

  // ---------------------------------------------------------------------------
  // Stage controls
  // ---------------------------------------------------------------------------

  logic scramble_payload;
  logic scramble_start;
  logic scramble_window;
  logic weigh_payload;
  logic weigh_start;
  logic weigh_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scramble_payload <= 1'b0;
      scramble_start   <= 1'b0;
      scramble_window  <= 1'b0;
      weigh_payload    <= 1'b0;
      weigh_start      <= 1'b0;
      weigh_window     <= 1'b0;
      window_open      <= 1'b0;
    end else begin
      scramble_payload <= in_valid;
      scramble_start   <= start_delay[READ_TO_ENCODED-1];
      scramble_window  <= window_delay[READ_TO_ENCODED-1];
      weigh_payload    <= scramble_payload;
      weigh_start      <= scramble_start;
      weigh_window     <= scramble_window;
      window_open      <= weigh_window && !weigh_payload;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] ones(logic [7:0] bits);
    ones = '0;
    for (int k = 0; k < 8; k++) begin
      ones = ones + 4'(bits[k]);
    end
  endfunction

  logic [31:0] lane_data [2];
  logic [39:0] lane_word [2];

  assign lane_data[0]  = in_lane0_data;
  assign lane_data[1]  = in_lane1_data;
  assign tx_lane0_word = lane_word[0];
  assign tx_lane1_word = lane_word[1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    logic [31:0] scrambled;
    logic [3:0]  byte_weight [4];
    logic [31:0] weighed;
    logic [5:0]  weight;
    logic [5:0]  disparity;
    logic        heavy;
    logic        light;
    logic        positive;
    logic        negative;
    logic        invert;
    logic        flag_previous;
    logic        flag_before;
    logic [31:0] window_data;
    logic [39:0] line_word;

    // Scramble and byte weights
    always_ff @(posedge clk) begin
      scrambled <= lane_data[lane] ^ keystream_word;
      for (int k = 0; k < 4; k++) begin
        byte_weight[k] <= ones(lane_data[lane][8*k +: 8] ^ keystream_word[8*k +: 8]);
      end
    end

    // Word weight
    always_ff @(posedge clk) begin
      weighed <= scrambled;
      weight  <= 6'(byte_weight[0]) + 6'(byte_weight[1]) + 6'(byte_weight[2]) + 6'(byte_weight[3]);
    end

    // Inversion by running disparity, held in two's complement
    assign heavy    = (weight > 6'd16);
    assign light    = (weight < 6'd16);
    assign positive = !disparity[5] && (disparity != 6'd0);
    assign negative = disparity[5];
    assign invert   = (positive && heavy) || (negative && light);

    assign window_data     = {flag_previous, flag_before, 29'd0, flag_previous};
    assign lane_word[lane] = line_word;

    // Port register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_word     <= IDLE_WORD;
        disparity     <= '0;
        flag_previous <= 1'b0;
        flag_before   <= 1'b0;
      end else if (weigh_payload) begin
        line_word     <= {2'b01, invert, flag_previous, flag_before, 3'b000, weighed ^ {32{invert}}};
        disparity     <= invert ? (disparity - weight + 6'd16) : (disparity + weight - 6'd16);
        flag_previous <= invert;
        flag_before   <= flag_previous;
      end else if (weigh_start) begin
        line_word     <= START_WORD;
        disparity     <= '0;
        flag_previous <= 1'b0;
        flag_before   <= 1'b0;
      end else if (weigh_window) begin
        line_word     <= {WINDOW_HEADER, window_data};
      end else begin
        line_word     <= IDLE_WORD;
      end
    end

  end

endmodule
