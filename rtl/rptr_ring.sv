// =============================================================================
// rptr_ring.sv : register-ring node, configuration and error counters
// =============================================================================

module rptr_ring #(
  parameter int INTERLEAVE_DEPTH = 4
) (
  input  logic                                    ring_clk,
  input  logic                                    ring_rst_n,
  input  logic                                    rx_clk,
  input  logic                                    rx_rst_n,
  input  logic                                    tx_clk,
  input  logic                                    tx_rst_n,
  input  logic                                    scan_en,
  input  logic                                    ring_in_frame,
  input  logic [7:0]                              ring_in_data,
  output logic                                    ring_out_frame,
  output logic [7:0]                              ring_out_data,
  input  logic                                    lock0,
  input  logic                                    lock1,
  input  logic                                    aligned,
  input  logic                                    lock_lost0,
  input  logic                                    lock_lost1,
  input  logic                                    skew_fault,
  input  logic                                    group_end0,
  input  logic [INTERLEAVE_DEPTH-1:0]             uncorrectable0,
  input  logic [$clog2(3*INTERLEAVE_DEPTH+1)-1:0] corrected_bits0,
  input  logic                                    group_end1,
  input  logic [INTERLEAVE_DEPTH-1:0]             uncorrectable1,
  input  logic [$clog2(3*INTERLEAVE_DEPTH+1)-1:0] corrected_bits1,
  input  logic [7:0]                              latency_max,
  output logic                                    correct_en,
  input  logic                                    framing,
  output logic [1:0]                              fill_sel
);

  // ---------------------------------------------------------------------------
  // Frame format and register map
  // ---------------------------------------------------------------------------

  localparam int          DEPTH          = INTERLEAVE_DEPTH;
  localparam int          COUNT_BITS     = $clog2(3 * DEPTH + 1);

  localparam logic [2:0]  BYTE_HOP       = 3'd0;
  localparam logic [2:0]  BYTE_COMMAND   = 3'd1;
  localparam logic [2:0]  BYTE_DATA3     = 3'd2;
  localparam logic [2:0]  BYTE_DATA2     = 3'd3;
  localparam logic [2:0]  BYTE_DATA1     = 3'd4;
  localparam logic [2:0]  BYTE_DATA0     = 3'd5;
  localparam logic [2:0]  BYTE_STATUS    = 3'd6;
  localparam logic [2:0]  BYTE_BEYOND    = 3'd7;

  localparam logic [6:0]  ADDRESS_ID             = 7'h00;
  localparam logic [6:0]  ADDRESS_CONFIG         = 7'h01;
  localparam logic [6:0]  ADDRESS_STATUS         = 7'h02;
  localparam logic [6:0]  ADDRESS_DECODE_LATENCY = 7'h03;
  localparam logic [6:0]  ADDRESS_CORRECTED0     = 7'h04;
  localparam logic [6:0]  ADDRESS_CORRECTED1     = 7'h05;
  localparam logic [6:0]  ADDRESS_UNCORRECTABLE0 = 7'h06;
  localparam logic [6:0]  ADDRESS_UNCORRECTABLE1 = 7'h07;
  localparam logic [6:0]  ADDRESS_LOCK_LOSS      = 7'h08;
  localparam logic [6:0]  ADDRESS_SKEW_FAULT     = 7'h09;

  localparam logic [31:0] BLOCK_ID               = 32'h5250_5452;
  localparam logic        CORRECT_EN_RESET       = 1'b1;
  localparam logic [1:0]  FILL_SEL_RESET         = 2'd1;

  // Longest request synchronizer plus the cycle in which the acknowledge
  // takes its output
  localparam logic [2:0]  SETTLE_CYCLES          = 3'd4;

  // ---------------------------------------------------------------------------
  // Counter arithmetic
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] add_saturating(logic [15:0] count, logic [15:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {1'b0, increment};
    return sum[15:0] | {16{sum[16]}};
  endfunction

  function automatic logic [15:0] count_ones(logic [DEPTH-1:0] flags);
    logic [15:0] ones;
    ones = '0;
    for (int j = 0; j < DEPTH; j++) begin
      ones = ones + 16'(flags[j]);
    end
    return ones;
  endfunction

  // ---------------------------------------------------------------------------
  // Snapshot contents
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0][15:0] corrected;
    logic [1:0][15:0] uncorrectable;
    logic [1:0][7:0]  lock_loss;
    logic [15:0]      skew_fault;
    logic [7:0]       latency;
    logic             aligned;
    logic [1:0]       lock;
  } rx_snapshot_t;

  // ===========================================================================
  // Ring domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  // previous_frame has no reset and samples through a ring reset, so a frame
  // that was already running when the reset ended is recognised and dropped
  // while a frame starting at the first sampling edge is accepted.
  logic       previous_frame;
  logic       frame_starts;
  logic       in_frame;
  logic [7:0] in_data;
  logic [2:0] in_byte;

  always_ff @(posedge ring_clk) begin
    previous_frame <= ring_in_frame;
  end

  assign frame_starts = ring_in_frame && !previous_frame;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame <= 1'b0;
      in_data  <= '0;
      in_byte  <= BYTE_BEYOND;
    end else begin
      in_frame <= ring_in_frame && (frame_starts || in_frame);
      in_data  <= ring_in_data;
      if (frame_starts) begin
        in_byte <= BYTE_HOP;
      end else if (in_byte != BYTE_BEYOND) begin
        in_byte <= in_byte + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------

  logic        at_hop;
  logic        at_command;
  logic        at_data;
  logic        at_status;
  logic        frame_executes;
  logic        frame_writes;
  logic        frame_error;
  logic        frame_writes_config;
  logic        written_correct_en;
  logic [1:0]  written_fill_sel;
  logic        config_write;
  logic [31:0] register_value;
  logic [31:0] read_word;

  assign at_hop     = in_frame && (in_byte == BYTE_HOP);
  assign at_command = in_frame && (in_byte == BYTE_COMMAND);
  assign at_data    = in_frame && (in_byte >= BYTE_DATA3) && (in_byte <= BYTE_DATA0);
  assign at_status  = in_frame && (in_byte == BYTE_STATUS);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_executes      <= 1'b0;
      frame_writes        <= 1'b0;
      frame_error         <= 1'b0;
      frame_writes_config <= 1'b0;
      written_correct_en  <= 1'b0;
      written_fill_sel    <= '0;
    end else begin
      if (at_hop) begin
        frame_executes <= (in_data == 8'd0);
      end
      if (at_command) begin
        frame_writes        <= in_data[7];
        frame_writes_config <= in_data[7] && (in_data[6:0] == ADDRESS_CONFIG);
        frame_error         <= in_data[7] ? (in_data[6:0] != ADDRESS_CONFIG)
                                          : (in_data[6:0] > ADDRESS_SKEW_FAULT);
      end
      if (in_frame && (in_byte == BYTE_DATA1)) begin
        written_fill_sel <= in_data[1:0];
      end
      if (in_frame && (in_byte == BYTE_DATA0)) begin
        written_correct_en <= in_data[0];
      end
    end
  end

  // A frame cut before its STATUS byte never writes
  assign config_write = at_status && frame_executes && frame_writes_config;

  // ---------------------------------------------------------------------------
  // Output stages
  // ---------------------------------------------------------------------------

  logic [7:0] next_data;
  logic       middle_frame;
  logic [7:0] middle_data;

  always_comb begin
    next_data = in_data;
    if (at_hop) begin
      next_data = in_data - 8'd1;
    end else if (frame_executes && at_data && !frame_writes) begin
      case (in_byte)
        BYTE_DATA3: next_data = read_word[31:24];
        BYTE_DATA2: next_data = read_word[23:16];
        BYTE_DATA1: next_data = read_word[15:8];
        default:    next_data = read_word[7:0];
      endcase
    end else if (frame_executes && at_status) begin
      next_data = {6'd0, frame_error, 1'b1};
    end
    if (!in_frame) begin
      next_data = '0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      middle_frame   <= 1'b0;
      middle_data    <= '0;
      ring_out_frame <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      middle_frame   <= in_frame;
      middle_data    <= next_data;
      ring_out_frame <= middle_frame;
      ring_out_data  <= middle_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset flag
  // ---------------------------------------------------------------------------

  logic ring_in_reset;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_in_reset <= 1'b1;
    end else begin
      ring_in_reset <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // CONFIG register
  // ---------------------------------------------------------------------------

  // Every clock gate of this node also opens while its domain is in reset.
  // A simulation whose reset is low from time 0 sees no falling reset edge,
  // and the gated registers would otherwise never take their reset values.
  logic       config_clk;
  logic       config_correct_en;
  logic [1:0] config_fill_sel;

  rptr_clock_gate u_config_gate (
    .clk       (ring_clk),
    .enable    (config_write || !ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_correct_en <= CORRECT_EN_RESET;
      config_fill_sel   <= FILL_SEL_RESET;
    end else begin
      config_correct_en <= written_correct_en;
      config_fill_sel   <= written_fill_sel;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration requests to rx and tx
  // ---------------------------------------------------------------------------

  // A domain is sent the current value when CONFIG was written or the ring
  // reset since its last request, or while it reports that it needs a load.
  // The sent value has no reset and is held until the acknowledge returns.
  logic       rx_config_request;
  logic       rx_config_done;
  logic       rx_config_needed_seen;
  logic       rx_config_pending;
  logic       rx_config_send;
  logic       rx_held_correct_en;
  logic       tx_config_request;
  logic       tx_config_done;
  logic       tx_config_needed_seen;
  logic       tx_config_pending;
  logic       tx_config_send;
  logic [1:0] tx_held_fill_sel;

  logic       rx_config_ack;
  logic       rx_config_needed;
  logic       tx_config_ack;
  logic       tx_config_needed;

  rptr_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_rx_config_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (rx_config_ack),
    .data_out (rx_config_done)
  );

  rptr_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_rx_config_needed_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (rx_config_needed),
    .data_out (rx_config_needed_seen)
  );

  rptr_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_tx_config_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (tx_config_ack),
    .data_out (tx_config_done)
  );

  rptr_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_tx_config_needed_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (tx_config_needed),
    .data_out (tx_config_needed_seen)
  );

  assign rx_config_send = (rx_config_request == rx_config_done)
                       && (rx_config_pending || rx_config_needed_seen);
  assign tx_config_send = (tx_config_request == tx_config_done)
                       && (tx_config_pending || tx_config_needed_seen);

  // Pending starts set so that the reset value is pushed after a ring reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_config_request <= 1'b0;
      rx_config_pending <= 1'b1;
      tx_config_request <= 1'b0;
      tx_config_pending <= 1'b1;
    end else begin
      rx_config_request <= rx_config_request ^ rx_config_send;
      rx_config_pending <= (rx_config_pending && !rx_config_send) || config_write;
      tx_config_request <= tx_config_request ^ tx_config_send;
      tx_config_pending <= (tx_config_pending && !tx_config_send) || config_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rx_config_send) begin
      rx_held_correct_en <= config_correct_en;
    end
    if (tx_config_send) begin
      tx_held_fill_sel <= config_fill_sel;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshots from rx and tx
  // ---------------------------------------------------------------------------

  // Snapshots are requested continuously. A holding register changes only in
  // answer to a request, and its valid flag falls with its domain's reset and
  // rises with the first copy after it. While the flag is seen low the copy
  // takes zeros, so the counters and status read 0.
  rx_snapshot_t rx_holding;
  rx_snapshot_t rx_snapshot;
  logic         tx_holding_framing;
  logic         tx_snapshot_framing;

  logic         rx_in_reset;
  logic         rx_in_reset_seen;
  logic         rx_holding_valid;
  logic         rx_holding_valid_seen;
  logic         rx_snapshot_ack;
  logic         rx_snapshot_request;
  logic         rx_snapshot_done;
  logic         rx_snapshot_take;
  logic         rx_snapshot_clk;
  logic         tx_in_reset;
  logic         tx_in_reset_seen;
  logic         tx_holding_valid;
  logic         tx_holding_valid_seen;
  logic         tx_snapshot_ack;
  logic         tx_snapshot_request;
  logic         tx_snapshot_done;
  logic         tx_snapshot_take;

  rptr_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_rx_reset_flag_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (rx_in_reset),
    .data_out (rx_in_reset_seen)
  );

  rptr_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_rx_snapshot_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (rx_snapshot_ack),
    .data_out (rx_snapshot_done)
  );

  // The valid flags are synchronized through a ring reset too, so the first
  // snapshot after it already knows whether the holding register is valid.
  rptr_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_rx_holding_valid_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (rx_holding_valid),
    .data_out (rx_holding_valid_seen)
  );

  rptr_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_tx_reset_flag_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (tx_in_reset),
    .data_out (tx_in_reset_seen)
  );

  rptr_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_tx_snapshot_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (tx_snapshot_ack),
    .data_out (tx_snapshot_done)
  );

  rptr_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_tx_holding_valid_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (tx_holding_valid),
    .data_out (tx_holding_valid_seen)
  );

  assign rx_snapshot_take = (rx_snapshot_request == rx_snapshot_done);
  assign tx_snapshot_take = (tx_snapshot_request == tx_snapshot_done);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_snapshot_request <= 1'b0;
      tx_snapshot_request <= 1'b0;
    end else begin
      rx_snapshot_request <= rx_snapshot_request ^ rx_snapshot_take;
      tx_snapshot_request <= tx_snapshot_request ^ tx_snapshot_take;
    end
  end

  rptr_clock_gate u_rx_snapshot_gate (
    .clk       (ring_clk),
    .enable    (rx_snapshot_take || !rx_holding_valid_seen || !ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (rx_snapshot_clk)
  );

  always_ff @(posedge rx_snapshot_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_snapshot <= '0;
    end else begin
      rx_snapshot <= rx_holding_valid_seen ? rx_holding : '0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tx_snapshot_framing <= 1'b0;
    end else if (tx_snapshot_take || !tx_holding_valid_seen) begin
      tx_snapshot_framing <= tx_holding_framing && tx_holding_valid_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------

  logic read_clk;

  always_comb begin
    case (in_data[6:0])
      ADDRESS_ID:             register_value = BLOCK_ID;
      ADDRESS_CONFIG:         register_value = {22'd0, config_fill_sel, 7'd0, config_correct_en};
      ADDRESS_STATUS:         register_value = {26'd0, tx_in_reset_seen, rx_in_reset_seen, tx_snapshot_framing,
                                                rx_snapshot.aligned, rx_snapshot.lock};
      ADDRESS_DECODE_LATENCY: register_value = {24'd0, rx_snapshot.latency};
      ADDRESS_CORRECTED0:     register_value = {16'd0, rx_snapshot.corrected[0]};
      ADDRESS_CORRECTED1:     register_value = {16'd0, rx_snapshot.corrected[1]};
      ADDRESS_UNCORRECTABLE0: register_value = {16'd0, rx_snapshot.uncorrectable[0]};
      ADDRESS_UNCORRECTABLE1: register_value = {16'd0, rx_snapshot.uncorrectable[1]};
      ADDRESS_LOCK_LOSS:      register_value = {16'd0, rx_snapshot.lock_loss[1], rx_snapshot.lock_loss[0]};
      ADDRESS_SKEW_FAULT:     register_value = {16'd0, rx_snapshot.skew_fault};
      default:                register_value = '0;
    endcase
  end

  // The whole word is taken at the COMMAND byte, so the four DATA bytes always
  // come from one snapshot.
  rptr_clock_gate u_read_gate (
    .clk       (ring_clk),
    .enable    (at_command || !ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= register_value;
    end
  end

  // ===========================================================================
  // rx domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Reset flag
  // ---------------------------------------------------------------------------

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_in_reset <= 1'b1;
    end else begin
      rx_in_reset <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration shadow
  // ---------------------------------------------------------------------------

  // For four cycles after a reset the acknowledges only follow their requests
  // and nothing is loaded or copied, because the request synchronizers still
  // show their reset values. The needed bit then makes the ring node send a
  // fresh request.
  //
  // A ring reset clears the request at any time, and the held value changes at
  // the next ring_clk edge. Nothing is loaded while the ring's reset flag is
  // seen, and the request synchronizer is one stage longer than the flag's, so
  // a request that the reset clears never arrives before the flag.
  logic       rx_config_request_seen;
  logic       rx_ring_reset_seen;
  logic [2:0] rx_settle_count;
  logic       rx_settled;
  logic       rx_config_load;
  logic       rx_shadow_clk;

  rptr_sync #(.WIDTH(1), .STAGES(3), .RESET_VALUE(1'b0)) u_rx_config_request_sync (
    .clk      (rx_clk),
    .rst_n    (rx_rst_n),
    .data_in  (rx_config_request),
    .data_out (rx_config_request_seen)
  );

  rptr_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_rx_ring_reset_sync (
    .clk      (rx_clk),
    .rst_n    (rx_rst_n),
    .data_in  (ring_in_reset),
    .data_out (rx_ring_reset_seen)
  );

  assign rx_settled     = (rx_settle_count == SETTLE_CYCLES);
  assign rx_config_load = rx_settled && !rx_ring_reset_seen && (rx_config_request_seen != rx_config_ack);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_settle_count  <= '0;
      rx_config_ack    <= 1'b0;
      rx_config_needed <= 1'b1;
    end else begin
      if (!rx_settled) begin
        rx_settle_count <= rx_settle_count + 3'd1;
      end
      rx_config_ack <= rx_config_request_seen;
      if (rx_config_load) begin
        rx_config_needed <= 1'b0;
      end
    end
  end

  rptr_clock_gate u_rx_shadow_gate (
    .clk       (rx_clk),
    .enable    (rx_config_load || !rx_rst_n),
    .scan_en   (scan_en),
    .gated_clk (rx_shadow_clk)
  );

  always_ff @(posedge rx_shadow_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      correct_en <= CORRECT_EN_RESET;
    end else begin
      correct_en <= rx_held_correct_en;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [1:0]                 lane_group_end;
  logic [1:0][DEPTH-1:0]      lane_uncorrectable;
  logic [1:0][COUNT_BITS-1:0] lane_corrected_bits;
  logic [1:0]                 lane_lock_lost;
  logic [1:0][15:0]           corrected_count;
  logic [1:0][15:0]           uncorrectable_count;
  logic [1:0][7:0]            lock_loss_count;
  logic [15:0]                skew_fault_count;
  logic                       skew_fault_clk;

  assign lane_group_end      = {group_end1, group_end0};
  assign lane_uncorrectable  = {uncorrectable1, uncorrectable0};
  assign lane_corrected_bits = {corrected_bits1, corrected_bits0};
  assign lane_lock_lost      = {lock_lost1, lock_lost0};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        group_clk;
    logic        lock_loss_clk;
    logic [15:0] corrected;
    logic [15:0] uncorrectable;
    logic [7:0]  lock_loss;

    rptr_clock_gate u_group_gate (
      .clk       (rx_clk),
      .enable    (lane_group_end[lane] || !rx_rst_n),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    rptr_clock_gate u_lock_loss_gate (
      .clk       (rx_clk),
      .enable    (lane_lock_lost[lane] || !rx_rst_n),
      .scan_en   (scan_en),
      .gated_clk (lock_loss_clk)
    );

    always_ff @(posedge group_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        corrected     <= '0;
        uncorrectable <= '0;
      end else begin
        corrected     <= add_saturating(corrected, 16'(lane_corrected_bits[lane]));
        uncorrectable <= add_saturating(uncorrectable, count_ones(lane_uncorrectable[lane]));
      end
    end

    always_ff @(posedge lock_loss_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        lock_loss <= '0;
      end else begin
        lock_loss <= lock_loss + 8'(lock_loss != 8'hff);
      end
    end

    assign corrected_count[lane]     = corrected;
    assign uncorrectable_count[lane] = uncorrectable;
    assign lock_loss_count[lane]     = lock_loss;
  end

  rptr_clock_gate u_skew_fault_gate (
    .clk       (rx_clk),
    .enable    (skew_fault || !rx_rst_n),
    .scan_en   (scan_en),
    .gated_clk (skew_fault_clk)
  );

  always_ff @(posedge skew_fault_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      skew_fault_count <= '0;
    end else begin
      skew_fault_count <= add_saturating(skew_fault_count, 16'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot holding register
  // ---------------------------------------------------------------------------

  logic rx_snapshot_request_seen;
  logic rx_snapshot_copy;
  logic rx_holding_clk;

  rptr_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_rx_snapshot_request_sync (
    .clk      (rx_clk),
    .rst_n    (rx_rst_n),
    .data_in  (rx_snapshot_request),
    .data_out (rx_snapshot_request_seen)
  );

  // The holding register has no reset, because the ring node can take it at
  // any edge until it sees the reset. A copy that no request asked for could
  // change it under a snapshot as well, so none is made while settling.
  assign rx_snapshot_copy = rx_settled && (rx_snapshot_request_seen != rx_snapshot_ack);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_snapshot_ack  <= 1'b0;
      rx_holding_valid <= 1'b0;
    end else begin
      rx_snapshot_ack <= rx_snapshot_request_seen;
      if (rx_snapshot_copy) begin
        rx_holding_valid <= 1'b1;
      end
    end
  end

  rptr_clock_gate u_rx_holding_gate (
    .clk       (rx_clk),
    .enable    (rx_snapshot_copy),
    .scan_en   (scan_en),
    .gated_clk (rx_holding_clk)
  );

  always_ff @(posedge rx_holding_clk) begin
    rx_holding.corrected     <= corrected_count;
    rx_holding.uncorrectable <= uncorrectable_count;
    rx_holding.lock_loss     <= lock_loss_count;
    rx_holding.skew_fault    <= skew_fault_count;
    rx_holding.latency       <= latency_max;
    rx_holding.aligned       <= aligned;
    rx_holding.lock          <= {lock1, lock0};
  end

  // ===========================================================================
  // tx domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Reset flag
  // ---------------------------------------------------------------------------

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_in_reset <= 1'b1;
    end else begin
      tx_in_reset <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration shadow
  // ---------------------------------------------------------------------------

  logic       tx_config_request_seen;
  logic       tx_ring_reset_seen;
  logic [2:0] tx_settle_count;
  logic       tx_settled;
  logic       tx_config_load;
  logic       tx_shadow_clk;

  rptr_sync #(.WIDTH(1), .STAGES(3), .RESET_VALUE(1'b0)) u_tx_config_request_sync (
    .clk      (tx_clk),
    .rst_n    (tx_rst_n),
    .data_in  (tx_config_request),
    .data_out (tx_config_request_seen)
  );

  rptr_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_tx_ring_reset_sync (
    .clk      (tx_clk),
    .rst_n    (tx_rst_n),
    .data_in  (ring_in_reset),
    .data_out (tx_ring_reset_seen)
  );

  assign tx_settled     = (tx_settle_count == SETTLE_CYCLES);
  assign tx_config_load = tx_settled && !tx_ring_reset_seen && (tx_config_request_seen != tx_config_ack);

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_settle_count  <= '0;
      tx_config_ack    <= 1'b0;
      tx_config_needed <= 1'b1;
    end else begin
      if (!tx_settled) begin
        tx_settle_count <= tx_settle_count + 3'd1;
      end
      tx_config_ack <= tx_config_request_seen;
      if (tx_config_load) begin
        tx_config_needed <= 1'b0;
      end
    end
  end

  rptr_clock_gate u_tx_shadow_gate (
    .clk       (tx_clk),
    .enable    (tx_config_load || !tx_rst_n),
    .scan_en   (scan_en),
    .gated_clk (tx_shadow_clk)
  );

  always_ff @(posedge tx_shadow_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      fill_sel <= FILL_SEL_RESET;
    end else begin
      fill_sel <= tx_held_fill_sel;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot holding register
  // ---------------------------------------------------------------------------

  logic tx_snapshot_request_seen;
  logic tx_snapshot_copy;

  rptr_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_tx_snapshot_request_sync (
    .clk      (tx_clk),
    .rst_n    (tx_rst_n),
    .data_in  (tx_snapshot_request),
    .data_out (tx_snapshot_request_seen)
  );

  assign tx_snapshot_copy = tx_settled && (tx_snapshot_request_seen != tx_snapshot_ack);

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_snapshot_ack  <= 1'b0;
      tx_holding_valid <= 1'b0;
    end else begin
      tx_snapshot_ack <= tx_snapshot_request_seen;
      if (tx_snapshot_copy) begin
        tx_holding_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_snapshot_copy) begin
      tx_holding_framing <= framing;
    end
  end

endmodule
