// =============================================================================
// rptr_reframe.sv : dual-clock reframing buffer and latency monitor
// =============================================================================

module rptr_reframe #(
  parameter int INTERLEAVE_DEPTH = 4
) (
  input  logic                        wr_clk,
  input  logic                        wr_rst_n,
  input  logic                        scan_en,
  input  logic                        wr_valid,
  input  logic [7:0]                  wr_index,
  input  logic [31:0]                 wr_lane0_data,
  input  logic [31:0]                 wr_lane1_data,
  input  logic                        wr_group_end,
  input  logic [INTERLEAVE_DEPTH-1:0] wr_lane0_uncorrectable,
  input  logic [INTERLEAVE_DEPTH-1:0] wr_lane1_uncorrectable,
  input  logic                        restart,
  input  logic                        group_start,
  output logic [7:0]                  latency_max,
  input  logic                        rd_clk,
  input  logic                        rd_rst_n,
  input  logic                        read,
  input  logic                        abandon,
  output logic [8:0]                  fill,
  output logic                        restarting,
  output logic                        read_valid,
  output logic [7:0]                  read_index,
  output logic [31:0]                 read_lane0_data,
  output logic [31:0]                 read_lane1_data,
  output logic [INTERLEAVE_DEPTH-1:0] read_lane0_uncorrectable,
  output logic [INTERLEAVE_DEPTH-1:0] read_lane1_uncorrectable
);

  localparam int DEPTH        = INTERLEAVE_DEPTH;
  localparam int GROUP_WORDS  = 16 * DEPTH;
  localparam int OFFSET_BITS  = $clog2(GROUP_WORDS);
  localparam int GROUPS       = 256 / GROUP_WORDS;
  localparam int GROUP_BITS   = 8 - OFFSET_BITS;
  localparam int STATUS_BITS  = 2 * DEPTH;
  localparam int POINTER_BITS = 9;

  function automatic logic [POINTER_BITS-1:0] to_gray(logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int b = POINTER_BITS - 2; b >= 0; b--) begin
      result[b] = result[b+1] ^ value[b];
    end
    return result;
  endfunction

  logic                    write_restart;
  logic                    read_restart;
  logic [POINTER_BITS-1:0] write_gray;
  logic [STATUS_BITS-1:0]  status_bank [GROUPS];

  // ===========================================================================
  // Receive side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------

  logic                   write_valid;
  logic                   write_group_end;
  logic [7:0]             write_index;
  logic [31:0]            write_lane0;
  logic [31:0]            write_lane1;
  logic [STATUS_BITS-1:0] write_status;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_valid     <= 1'b0;
      write_group_end <= 1'b0;
    end else begin
      write_valid     <= wr_valid;
      write_group_end <= wr_group_end;
    end
  end

  always_ff @(posedge wr_clk) begin
    write_index  <= wr_index;
    write_lane0  <= wr_lane0_data;
    write_lane1  <= wr_lane1_data;
    write_status <= {wr_lane1_uncorrectable, wr_lane0_uncorrectable};
  end

  // ---------------------------------------------------------------------------
  // Restart flag
  // ---------------------------------------------------------------------------

  logic [2:0] write_restart_age;
  logic       peer_restart_write;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_restart     <= 1'b1;
      write_restart_age <= '0;
    end else if (restart) begin
      write_restart     <= 1'b1;
      write_restart_age <= '0;
    end else if (write_restart) begin
      write_restart_age <= write_restart_age + 3'd1;
      if (write_restart_age == 3'd7) begin
        write_restart <= 1'b0;
      end
    end
  end

  rptr_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_sync_read_restart (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (read_restart),
    .data_out (peer_restart_write)
  );

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------

  logic                    write_hold;
  logic                    writing;
  logic                    write_accept;
  logic [POINTER_BITS-1:0] write_pointer;

  // After a restart the writer waits for word 0 of the next frame
  assign write_hold   = write_restart || peer_restart_write;
  assign write_accept = write_valid && !write_hold && (writing || (write_index == 8'd0));

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      writing       <= 1'b0;
      write_pointer <= '0;
    end else if (write_hold) begin
      writing       <= 1'b0;
      write_pointer <= '0;
    end else if (write_accept) begin
      writing       <= 1'b1;
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // Published a cycle after the pointer moves, so the macro has taken the word
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= to_gray(write_pointer);
    end
  end

  // ---------------------------------------------------------------------------
  // Group status
  // ---------------------------------------------------------------------------

  logic [GROUP_BITS-1:0] write_group;

  assign write_group = write_pointer[7:OFFSET_BITS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_status

    logic                   load;
    logic                   gated_clk;
    logic [STATUS_BITS-1:0] held;

    assign load               = write_accept && write_group_end && (write_group == GROUP_BITS'(group));
    assign status_bank[group] = held;

    rptr_clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= write_status;
    end

  end

  // ---------------------------------------------------------------------------
  // Latency monitor
  // ---------------------------------------------------------------------------

  // At most two groups are between the decoder input and this register
  logic [7:0] now;
  logic [7:0] stamp [2];
  logic       push_slot;
  logic       pop_slot;
  logic [1:0] in_flight;
  logic       push;
  logic       pop;
  logic       measured_valid;
  logic [7:0] measured;

  assign push = group_start && !restart;
  assign pop  = write_valid && (write_index[OFFSET_BITS-1:0] == '0) && (in_flight != 2'd0);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      now       <= '0;
      push_slot <= 1'b0;
      pop_slot  <= 1'b0;
      in_flight <= '0;
    end else begin
      now <= now + 8'd1;
      if (restart) begin
        push_slot <= 1'b0;
        pop_slot  <= 1'b0;
        in_flight <= '0;
      end else begin
        push_slot <= push_slot ^ push;
        pop_slot  <= pop_slot ^ pop;
        in_flight <= in_flight + 2'(push) - 2'(pop);
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_stamp

    logic       load;
    logic       gated_clk;
    logic [7:0] held;

    assign load        = push && (push_slot == 1'(slot));
    assign stamp[slot] = held;

    rptr_clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= now;
    end

  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      measured_valid <= 1'b0;
      measured       <= '0;
      latency_max    <= '0;
    end else begin
      measured_valid <= pop;
      measured       <= now - stamp[pop_slot];
      if (measured_valid && (measured > latency_max)) begin
        latency_max <= measured;
      end
    end
  end

  // ===========================================================================
  // Transmit side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Restart flag
  // ---------------------------------------------------------------------------

  logic [2:0] read_restart_age;
  logic       read_restart_late;
  logic       peer_restart_read;
  logic       peer_restart_late;
  logic       read_hold;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_restart     <= 1'b1;
      read_restart_age <= '0;
    end else if (abandon) begin
      read_restart     <= 1'b1;
      read_restart_age <= '0;
    end else if (read_restart) begin
      read_restart_age <= read_restart_age + 3'd1;
      if (read_restart_age == 3'd7) begin
        read_restart <= 1'b0;
      end
    end
  end

  rptr_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_sync_write_restart (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (write_restart),
    .data_out (peer_restart_read)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_restart_late <= 1'b1;
      peer_restart_late <= 1'b1;
      restarting        <= 1'b1;
    end else begin
      read_restart_late <= read_restart;
      peer_restart_late <= peer_restart_read;
      restarting        <= read_hold;
    end
  end

  // The write pointer is ignored until both flags have been clear for two cycles
  assign read_hold = abandon || read_restart || read_restart_late || peer_restart_read || peer_restart_late;

  // ---------------------------------------------------------------------------
  // Read pointer and fill
  // ---------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] write_seen;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] available;
  logic [OFFSET_BITS-1:0]  words_after;
  logic                    group_complete;

  rptr_sync #(
    .WIDTH       (POINTER_BITS),
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_sync_write_pointer (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign write_seen        = from_gray(write_gray_seen);
  assign read_pointer_next = read_pointer + POINTER_BITS'(read);
  assign available         = write_seen - read_pointer;
  assign words_after       = ~read_pointer[OFFSET_BITS-1:0];
  assign group_complete    = (available > POINTER_BITS'(words_after));

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pointer <= '0;
      fill         <= '0;
    end else if (read_hold) begin
      read_pointer <= '0;
      fill         <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      fill         <= write_seen - read_pointer_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  logic [31:0] sram_lane0;
  logic [31:0] sram_lane1;

  rptr_sram u_sram_lane0 (
    .write_clk     (wr_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[7:0]),
    .write_data    (write_lane0),
    .read_clk      (rd_clk),
    .read_enable   (read),
    .read_address  (read_pointer[7:0]),
    .read_data     (sram_lane0),
    .scan_en       (scan_en)
  );

  rptr_sram u_sram_lane1 (
    .write_clk     (wr_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[7:0]),
    .write_data    (write_lane1),
    .read_clk      (rd_clk),
    .read_enable   (read),
    .read_address  (read_pointer[7:0]),
    .read_data     (sram_lane1),
    .scan_en       (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  // A read made while the pointer is held returns no word, so a frame cut by a
  // restart never carries a stale word. The word read in the cycle before the
  // hold is dropped at the last stage, in the cycle in which the framer drops
  // the FRAME_START ahead of it, so no word leaves without its frame start.
  // The status is taken only once the synchronized pointer shows the whole
  // group written, which the framer's read margin ensures by the group's parity
  // words.
  logic                   status_take;
  logic [STATUS_BITS-1:0] status_read;
  logic [STATUS_BITS-1:0] status_delay;
  logic [1:0]             valid_delay;
  logic [7:0]             index_delay [2];

  assign status_take = read && group_complete && !read_hold;

  logic status_clk;

  rptr_clock_gate u_status_read_gate (
    .clk       (rd_clk),
    .enable    (status_take),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_read <= status_bank[read_pointer[7:OFFSET_BITS]];
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      valid_delay <= '0;
      read_valid  <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[0], read && !read_hold};
      read_valid  <= valid_delay[1] && !restarting;
    end
  end

  always_ff @(posedge rd_clk) begin
    index_delay[0]           <= read_pointer[7:0];
    index_delay[1]           <= index_delay[0];
    status_delay             <= status_read;
    read_index               <= index_delay[1];
    read_lane0_data          <= sram_lane0;
    read_lane1_data          <= sram_lane1;
    read_lane0_uncorrectable <= status_delay[DEPTH-1:0];
    read_lane1_uncorrectable <= status_delay[STATUS_BITS-1:DEPTH];
  end

endmodule
