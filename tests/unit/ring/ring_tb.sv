// =============================================================================
// ring_tb.sv : self-checking unit testbench of the register-ring node
// =============================================================================

`timescale 1ns / 1ps

module ring_tb;

  localparam int DEPTH      = 4;
  localparam int COUNT_BITS = $clog2(3 * DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  // Three unrelated periods and phases, so the crossings see every alignment.
  // rx_clk is exactly eight times ring_clk and keeps one phase against it, so
  // a sweep sets ring_slip, which stretches the next ring half period once.
  logic    ring_clk  = 1'b0;
  logic    rx_clk    = 1'b0;
  logic    tx_clk    = 1'b0;
  realtime ring_slip = 0.0;

  initial begin
    realtime half;
    #13.7;
    forever begin
      half      = 50.0 + ring_slip;
      ring_slip = 0.0;
      #(half);
      ring_clk  = ~ring_clk;
    end
  end

  initial begin
    #3.1;
    forever #6.25 rx_clk = ~rx_clk;
  end

  initial begin
    #1.9;
    forever #6.23 tx_clk = ~tx_clk;
  end

  // Low from time 0, with no falling edge for the registers to see
  logic ring_rst_port = 1'b0;
  logic rx_rst_port   = 1'b0;
  logic tx_rst_port   = 1'b0;
  logic ring_rst_n;
  logic rx_rst_n;
  logic tx_rst_n;

  rptr_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_port),
    .test_mode   (1'b0),
    .rst_n       (ring_rst_n)
  );

  rptr_reset_sync u_rx_reset_sync (
    .clk         (rx_clk),
    .async_rst_n (rx_rst_port),
    .test_mode   (1'b0),
    .rst_n       (rx_rst_n)
  );

  rptr_reset_sync u_tx_reset_sync (
    .clk         (tx_clk),
    .async_rst_n (tx_rst_port),
    .test_mode   (1'b0),
    .rst_n       (tx_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic                  ring_in_frame   = 1'b0;
  logic [7:0]            ring_in_data    = '0;
  logic                  ring_out_frame;
  logic [7:0]            ring_out_data;
  logic                  lock0           = 1'b0;
  logic                  lock1           = 1'b0;
  logic                  aligned         = 1'b0;
  logic                  lock_lost0      = 1'b0;
  logic                  lock_lost1      = 1'b0;
  logic                  skew_fault      = 1'b0;
  logic                  group_end0      = 1'b0;
  logic [DEPTH-1:0]      uncorrectable0  = '0;
  logic [COUNT_BITS-1:0] corrected_bits0 = '0;
  logic                  group_end1      = 1'b0;
  logic [DEPTH-1:0]      uncorrectable1  = '0;
  logic [COUNT_BITS-1:0] corrected_bits1 = '0;
  logic [7:0]            latency_max     = '0;
  logic                  framing         = 1'b0;
  logic                  correct_en;
  logic [1:0]            fill_sel;

  rptr_ring #(.INTERLEAVE_DEPTH(DEPTH)) dut (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .scan_en         (1'b0),
    .ring_in_frame   (ring_in_frame),
    .ring_in_data    (ring_in_data),
    .ring_out_frame  (ring_out_frame),
    .ring_out_data   (ring_out_data),
    .lock0           (lock0),
    .lock1           (lock1),
    .aligned         (aligned),
    .lock_lost0      (lock_lost0),
    .lock_lost1      (lock_lost1),
    .skew_fault      (skew_fault),
    .group_end0      (group_end0),
    .uncorrectable0  (uncorrectable0),
    .corrected_bits0 (corrected_bits0),
    .group_end1      (group_end1),
    .uncorrectable1  (uncorrectable1),
    .corrected_bits1 (corrected_bits1),
    .latency_max     (latency_max),
    .correct_en      (correct_en),
    .framing         (framing),
    .fill_sel        (fill_sel)
  );

  // ---------------------------------------------------------------------------
  // Ring edge count and output log
  // ---------------------------------------------------------------------------

  // out_log[n] is what the node drives from ring edge n until edge n + 1
  int         ring_edges = 0;
  logic [8:0] out_log [int];

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
  end

  always @(negedge ring_clk) begin
    out_log[ring_edges] = {ring_out_frame, ring_out_data};
  end

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------

  int failures    = 0;
  int tests_good  = 0;
  int tests_bad   = 0;
  int test_start  = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("  error at %0t ns: %s", $realtime, message);
    end
  endtask

  task automatic begin_test(input string name);
    $display("TEST %s", name);
    test_start = failures;
  endtask

  task automatic end_test(input string name);
    if (failures == test_start) begin
      tests_good++;
      $display("  pass %s", name);
    end else begin
      tests_bad++;
      $display("  FAIL %s", name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Capture windows of the crossings
  // ---------------------------------------------------------------------------

  // A register loaded from another clock domain must find its source settled
  // around its edge, or it can go metastable, and a word can mix old and new
  // bits. A zero-delay simulation shows neither, so any change of the source
  // within 1 ns of the edge counts as a fault. That covers setup and hold of
  // the library flops at the slow corner and some skew between unrelated trees.
  // A shadow load must also take a value held unchanged since the request it
  // answers, because the node holds what it sends until the acknowledge returns.
  localparam realtime CAPTURE_WINDOW = 1.0;
  localparam int      FAULTS_SHOWN   = 6;

  // These probes name the requests, sources and load enables of the node's RTL
  realtime     rx_request_time   = -1.0e9;
  realtime     tx_request_time   = -1.0e9;
  realtime     correct_held_time = -1.0e9;
  logic        correct_held_from = 1'b0;
  logic        correct_held_now  = 1'b0;
  realtime     fill_held_time    = -1.0e9;
  logic [1:0]  fill_held_from    = '0;
  logic [1:0]  fill_held_now     = '0;
  realtime     holding_time      = -1.0e9;
  logic [15:0] holding_from [2]  = '{16'd0, 16'd0};
  logic [15:0] holding_now [2]   = '{16'd0, 16'd0};
  int          capture_faults    = 0;
  realtime     closest_change    = 1.0e9;
  int          loads_seen        = 0;
  int          snapshots_seen    = 0;

  // The requests move only at rising ring_clk edges and at a ring reset
  logic rx_request_last = 1'b0;
  logic tx_request_last = 1'b0;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    realtime event_time;
    event_time = $realtime;
    #0.01;
    if (dut.rx_config_request !== rx_request_last) begin
      rx_request_time = event_time;
      rx_request_last = dut.rx_config_request;
    end
    if (dut.tx_config_request !== tx_request_last) begin
      tx_request_time = event_time;
      tx_request_last = dut.tx_config_request;
    end
  end

  always @(dut.rx_held_correct_en) begin
    correct_held_time = $realtime;
    correct_held_from = correct_held_now;
    correct_held_now  = dut.rx_held_correct_en;
  end

  always @(dut.tx_held_fill_sel) begin
    fill_held_time = $realtime;
    fill_held_from = fill_held_now;
    fill_held_now  = dut.tx_held_fill_sel;
  end

  // CORRECTED0 and LOCK_LOSS stand for the whole holding register
  always @(dut.rx_holding) begin
    holding_time    = $realtime;
    holding_from[0] = holding_now[0];
    holding_from[1] = holding_now[1];
    holding_now[0]  = dut.rx_holding.corrected[0];
    holding_now[1]  = {dut.rx_holding.lock_loss[1], dut.rx_holding.lock_loss[0]};
  end

  function automatic realtime nearer(realtime first, realtime second);
    return ((first < 0 ? -first : first) < (second < 0 ? -second : second)) ? first : second;
  endfunction

  task automatic capture_fault(input string message);
    failures++;
    capture_faults++;
    if (capture_faults <= FAULTS_SHOWN) begin
      $display("  error: %s", message);
    end
  endtask

  // Enables are sampled half a cycle ahead, as the clock gate's latch does
  logic rx_load_ahead       = 1'b0;
  logic tx_load_ahead       = 1'b0;
  logic snapshot_take_ahead = 1'b0;

  always @(negedge rx_clk) begin
    rx_load_ahead = dut.rx_config_load;
  end

  always @(negedge tx_clk) begin
    tx_load_ahead = dut.tx_config_load;
  end

  always @(negedge ring_clk) begin
    snapshot_take_ahead = dut.rx_snapshot_take && !dut.rx_in_reset_seen;
  end

  always @(posedge rx_clk) begin
    realtime edge_time;
    realtime request_time;
    edge_time    = $realtime;
    request_time = rx_request_time;
    if (rx_load_ahead && rx_rst_n) begin
      loads_seen++;
      #(CAPTURE_WINDOW);
      if (correct_held_time > edge_time - CAPTURE_WINDOW && correct_held_time < edge_time + CAPTURE_WINDOW ||
          correct_held_time > request_time && correct_held_time < edge_time + CAPTURE_WINDOW) begin
        closest_change = nearer(edge_time - correct_held_time, closest_change);
        capture_fault($sformatf("rx shadow loaded at %0.2f ns for the request of %0.2f ns, held CORRECT_EN changed %b to %b at %0.2f ns, shadow now %b",
                                edge_time, request_time, correct_held_from, correct_held_now, correct_held_time,
                                correct_en));
      end
    end
  end

  always @(posedge tx_clk) begin
    realtime edge_time;
    realtime request_time;
    edge_time    = $realtime;
    request_time = tx_request_time;
    if (tx_load_ahead && tx_rst_n) begin
      loads_seen++;
      #(CAPTURE_WINDOW);
      if (fill_held_time > edge_time - CAPTURE_WINDOW && fill_held_time < edge_time + CAPTURE_WINDOW ||
          fill_held_time > request_time && fill_held_time < edge_time + CAPTURE_WINDOW) begin
        closest_change = nearer(edge_time - fill_held_time, closest_change);
        capture_fault($sformatf("tx shadow loaded at %0.2f ns for the request of %0.2f ns, held FILL_SEL changed %0d to %0d at %0.2f ns, shadow now %0d",
                                edge_time, request_time, fill_held_from, fill_held_now, fill_held_time, fill_sel));
      end
    end
  end

  always @(posedge ring_clk) begin
    realtime edge_time;
    edge_time = $realtime;
    if (snapshot_take_ahead && ring_rst_n) begin
      snapshots_seen++;
      #(CAPTURE_WINDOW);
      if (holding_time > edge_time - CAPTURE_WINDOW && holding_time < edge_time + CAPTURE_WINDOW) begin
        capture_fault($sformatf("rx snapshot taken at %0.2f ns, holding register changed at %0.2f ns, CORRECTED0 %0d to %0d, LOCK_LOSS %04h to %04h",
                                edge_time, holding_time, holding_from[0], holding_now[0], holding_from[1],
                                holding_now[1]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring frames
  // ---------------------------------------------------------------------------

  typedef logic [7:0] frame_t [7];

  // Call right after a falling ring_clk edge. Byte 0 is sampled at edge start.
  task automatic drive_frame(input frame_t bytes, input int length, output int start);
    start = ring_edges + 1;
    for (int k = 0; k < length; k++) begin
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[k];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data  = '0;
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic transfer(input frame_t bytes, input int length, output int start);
    @(negedge ring_clk);
    drive_frame(bytes, length, start);
  endtask

  // Every byte sampled at edge n must show from edge n + 2, and nothing else
  task automatic expect_reply(input int start, input frame_t expected, input int length, input string name);
    check(out_log[start + 1] == 9'h000, $sformatf("%s: output busy before the frame", name));
    for (int k = 0; k < length; k++) begin
      check(out_log[start + 2 + k] == {1'b1, expected[k]},
            $sformatf("%s: byte %0d is %h, expected %h", name, k, out_log[start + 2 + k], {1'b1, expected[k]}));
    end
    check(out_log[start + 2 + length] == 9'h000, $sformatf("%s: frame longer than %0d bytes", name, length));
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] value, output logic [7:0] status);
    frame_t bytes;
    int     start;
    bytes = '{8'h00, {1'b0, address}, 8'ha5, 8'h5a, 8'hc3, 8'h3c, 8'h80};
    transfer(bytes, 7, start);
    check(out_log[start + 2] == 9'h1ff, $sformatf("read %h: HOP forwarded as %h", address, out_log[start + 2]));
    check(out_log[start + 3] == {2'b10, address}, $sformatf("read %h: COMMAND changed", address));
    for (int k = 0; k < 7; k++) begin
      check(out_log[start + 2 + k][8], $sformatf("read %h: frame marker low at byte %0d", address, k));
    end
    check(out_log[start + 9] == 9'h000, $sformatf("read %h: frame too long", address));
    value  = {out_log[start + 4][7:0], out_log[start + 5][7:0], out_log[start + 6][7:0], out_log[start + 7][7:0]};
    status = out_log[start + 8][7:0];
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] value, output logic [7:0] status);
    frame_t bytes;
    frame_t expected;
    int     start;
    bytes    = '{8'h00, {1'b1, address}, value[31:24], value[23:16], value[15:8], value[7:0], 8'h00};
    expected = bytes;
    transfer(bytes, 7, start);
    expected[0] = 8'hff;
    expected[6] = out_log[start + 8][7:0];
    expect_reply(start, expected, 7, $sformatf("write %h", address));
    status = out_log[start + 8][7:0];
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] value, input string name);
    logic [31:0] seen;
    logic [7:0]  status;
    read_register(address, seen, status);
    check(status == 8'h01, $sformatf("%s: read status %h", name, status));
    check(seen == value, $sformatf("%s: register %h reads %h, expected %h", name, address, seen, value));
  endtask

  task automatic write_config(input logic [31:0] value);
    logic [7:0] status;
    write_register(7'h01, value, status);
    check(status == 8'h01, $sformatf("CONFIG write status %h", status));
  endtask

  // A load completes within about six ring cycles; 2 us is generous
  task automatic expect_shadows(input logic correct, input logic [1:0] fill, input string name);
    #2000;
    check(correct_en == correct, $sformatf("%s: rx shadow %b, expected %b", name, correct_en, correct));
    check(fill_sel == fill, $sformatf("%s: tx shadow %0d, expected %0d", name, fill_sel, fill));
  endtask

  // ---------------------------------------------------------------------------
  // Domain events and resets
  // ---------------------------------------------------------------------------

  task automatic rx_cycles(input int count);
    repeat (count) @(negedge rx_clk);
  endtask

  task automatic groups(input int lane, input int count, input logic [COUNT_BITS-1:0] bits, input logic [DEPTH-1:0] flags);
    @(negedge rx_clk);
    if (lane == 0) begin
      group_end0      = 1'b1;
      corrected_bits0 = bits;
      uncorrectable0  = flags;
    end else begin
      group_end1      = 1'b1;
      corrected_bits1 = bits;
      uncorrectable1  = flags;
    end
    rx_cycles(count);
    group_end0      = 1'b0;
    corrected_bits0 = '0;
    uncorrectable0  = '0;
    group_end1      = 1'b0;
    corrected_bits1 = '0;
    uncorrectable1  = '0;
  endtask

  task automatic lock_losses(input int lane, input int count);
    @(negedge rx_clk);
    if (lane == 0) begin
      lock_lost0 = 1'b1;
    end else begin
      lock_lost1 = 1'b1;
    end
    rx_cycles(count);
    lock_lost0 = 1'b0;
    lock_lost1 = 1'b0;
  endtask

  task automatic skew_faults(input int count);
    @(negedge rx_clk);
    skew_fault = 1'b1;
    rx_cycles(count);
    skew_fault = 1'b0;
  endtask

  task automatic pulse_rx_reset(input int cycles);
    @(negedge rx_clk);
    rx_rst_port = 1'b0;
    rx_cycles(cycles);
    rx_rst_port = 1'b1;
  endtask

  task automatic pulse_tx_reset(input int cycles);
    @(negedge tx_clk);
    tx_rst_port = 1'b0;
    repeat (cycles) @(negedge tx_clk);
    tx_rst_port = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_forwarding();
    frame_t bytes;
    frame_t expected;
    int     start;
    begin_test("forwarding latency and hop decrement");

    bytes    = '{8'h03, 8'h81, 8'h12, 8'h34, 8'h56, 8'h78, 8'h9a};
    expected = '{8'h02, 8'h81, 8'h12, 8'h34, 8'h56, 8'h78, 8'h9a};
    transfer(bytes, 7, start);
    expect_reply(start, expected, 7, "hop 3");

    bytes    = '{8'h01, 8'h01, 8'hff, 8'hff, 8'hff, 8'hfe, 8'h00};
    expected = '{8'h00, 8'h01, 8'hff, 8'hff, 8'hff, 8'hfe, 8'h00};
    transfer(bytes, 7, start);
    expect_reply(start, expected, 7, "hop 1");

    bytes    = '{8'hff, 8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05};
    expected = '{8'hfe, 8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05};
    transfer(bytes, 7, start);
    expect_reply(start, expected, 7, "hop 255");

    expect_shadows(1'b1, 2'd1, "no write by a passing frame");
    end_test("forwarding latency and hop decrement");
  endtask

  task automatic test_reads();
    logic [31:0] value;
    logic [7:0]  status;
    begin_test("register reads and unknown addresses");

    read_register(7'h00, value, status);
    check(value == 32'h5250_5452 && status == 8'h01, $sformatf("ID reads %h status %h", value, status));
    read_register(7'h01, value, status);
    check(value == 32'h0000_0101 && status == 8'h01, $sformatf("CONFIG reads %h status %h", value, status));

    for (int address = 8'h0a; address < 8'h80; address += 8'h1b) begin
      read_register(7'(address), value, status);
      check(value == 32'h0 && status == 8'h03, $sformatf("address %h reads %h status %h", address, value, status));
    end
    read_register(7'h7f, value, status);
    check(value == 32'h0 && status == 8'h03, $sformatf("address 7f reads %h status %h", value, status));
    end_test("register reads and unknown addresses");
  endtask

  task automatic test_writes();
    logic [7:0] status;
    begin_test("CONFIG write and read-only writes");

    write_config(32'hffff_fcfe);
    expect_register(7'h01, 32'h0000_0000, "write of zeros with unused ones");
    expect_shadows(1'b0, 2'd0, "after write 0");

    write_config(32'h0000_0301);
    expect_register(7'h01, 32'h0000_0301, "write 0x301");
    expect_shadows(1'b1, 2'd3, "after write 0x301");

    write_register(7'h00, 32'hffff_ffff, status);
    check(status == 8'h03, $sformatf("write of ID status %h", status));
    write_register(7'h02, 32'hffff_ffff, status);
    check(status == 8'h03, $sformatf("write of STATUS status %h", status));
    write_register(7'h09, 32'hffff_ffff, status);
    check(status == 8'h03, $sformatf("write of SKEW_FAULT status %h", status));
    write_register(7'h41, 32'h0000_0000, status);
    check(status == 8'h03, $sformatf("write of address 41 status %h", status));
    expect_register(7'h00, 32'h5250_5452, "ID after write");
    expect_register(7'h01, 32'h0000_0301, "CONFIG after refused writes");
    expect_shadows(1'b1, 2'd3, "after refused writes");
    end_test("CONFIG write and read-only writes");
  endtask

  task automatic test_cut_frames();
    frame_t bytes;
    frame_t expected;
    int     start;
    begin_test("cut frames");

    for (int length = 1; length < 7; length++) begin
      bytes    = '{8'h00, 8'h81, 8'h00, 8'h00, 8'h02, 8'h00, 8'h00};
      expected = bytes;
      expected[0] = 8'hff;
      transfer(bytes, length, start);
      expect_reply(start, expected, length, $sformatf("CONFIG write cut to %0d bytes", length));
    end
    expect_register(7'h01, 32'h0000_0301, "CONFIG after cut writes");

    bytes    = '{8'h04, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
    expected = '{8'h03, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
    transfer(bytes, 4, start);
    expect_reply(start, expected, 4, "passing frame cut to 4 bytes");
    expect_shadows(1'b1, 2'd3, "after cut frames");
    end_test("cut frames");
  endtask

  task automatic test_successive_writes();
    begin_test("successive CONFIG writes");
    write_config(32'h0000_0000);
    write_config(32'h0000_0201);
    expect_shadows(1'b1, 2'd2, "two writes in successive frames");

    for (int value = 0; value < 8; value++) begin
      write_config({22'd0, 2'(value >> 1), 7'd0, 1'(value)});
    end
    expect_register(7'h01, 32'h0000_0301, "eight writes");
    expect_shadows(1'b1, 2'd3, "eight writes in successive frames");
    end_test("successive CONFIG writes");
  endtask

  // Resets of rx and tx, short and at many phases against a load in progress
  task automatic test_domain_resets();
    logic [1:0] fill;
    logic       correct;
    int         start;
    frame_t     bytes;
    begin_test("rx and tx resets force a reload");

    write_config(32'h0000_0200);
    expect_shadows(1'b0, 2'd2, "one write before resets");

    pulse_rx_reset(1);
    rx_cycles(3);
    check(correct_en == 1'b1, "rx shadow did not return to its reset value");
    pulse_tx_reset(1);
    repeat (3) @(negedge tx_clk);
    check(fill_sel == 2'd1, "tx shadow did not return to its reset value");
    expect_shadows(1'b0, 2'd2, "short resets after one write");

    write_config(32'h0000_0301);
    write_config(32'h0000_0200);
    pulse_rx_reset(1);
    pulse_tx_reset(1);
    expect_shadows(1'b0, 2'd2, "short resets after two writes");

    for (int delay = 0; delay < 48; delay++) begin
      correct = 1'(delay);
      fill    = 2'(delay >> 1);
      bytes   = '{8'h00, 8'h81, 8'h00, 8'h00, {6'd0, fill}, {7'd0, correct}, 8'h00};
      @(negedge ring_clk);
      fork
        drive_frame(bytes, 7, start);
        begin
          @(posedge ring_clk);
          repeat (6) @(posedge ring_clk);
          #(delay * 9.7);
          if (delay % 3 != 2) begin
            pulse_rx_reset(1 + delay % 2);
          end
          if (delay % 3 != 0) begin
            pulse_tx_reset(1 + delay % 2);
          end
        end
      join
      expect_shadows(correct, fill, $sformatf("reset %0.1f ns after a load started", delay * 9.7));
      expect_register(7'h01, {22'd0, fill, 7'd0, correct}, "CONFIG after reset during load");
    end
    end_test("rx and tx resets force a reload");
  endtask

  task automatic test_write_in_reset();
    begin_test("CONFIG written while rx and tx are in reset");
    write_config(32'h0000_0100);
    expect_shadows(1'b0, 2'd1, "before");
    @(negedge rx_clk);
    rx_rst_port = 1'b0;
    tx_rst_port = 1'b0;
    #500;
    expect_register(7'h02, 32'h0000_0030, "STATUS with rx and tx in reset");
    write_config(32'h0000_0300);
    #1500;
    check(correct_en == 1'b1 && fill_sel == 2'd1, "shadows left their reset values during reset");
    @(negedge rx_clk);
    rx_rst_port = 1'b1;
    #700;
    tx_rst_port = 1'b1;
    expect_shadows(1'b0, 2'd3, "write held through reset");
    expect_register(7'h02, 32'h0000_0000, "STATUS after resets");
    end_test("CONFIG written while rx and tx are in reset");
  endtask

  // The counters keep running across a ring reset; CONFIG returns to 0x101
  task automatic test_ring_reset();
    frame_t bytes;
    int     start;
    int     release_edge;
    logic [31:0] value;
    logic [7:0]  status;
    begin_test("ring reset pushes defaults");

    write_config(32'h0000_0000);
    groups(0, 5, 4'd6, 4'b0000);
    #1000;
    expect_register(7'h04, 32'd30, "CORRECTED0 before ring reset");
    expect_shadows(1'b0, 2'd0, "before ring reset");

    // frames during reset and one running across its end are dropped
    @(negedge ring_clk);
    ring_rst_port = 1'b0;
    bytes = '{8'h02, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
    drive_frame(bytes, 7, start);
    check(ring_out_frame == 1'b0 && ring_out_data == 8'h00, "output not idle in reset");
    for (int edge_number = start; edge_number < start + 11; edge_number++) begin
      check(out_log[edge_number] == 9'h000, $sformatf("output during reset at edge %0d", edge_number));
    end
    ring_rst_port = 1'b1;
    release_edge  = ring_edges;
    drive_frame(bytes, 7, start);
    for (int edge_number = start; edge_number < start + 11; edge_number++) begin
      check(out_log[edge_number] == 9'h000, $sformatf("frame across the reset end forwarded at edge %0d", edge_number));
    end
    check(start == release_edge + 1, "frame across the reset end mistimed");
    expect_shadows(1'b1, 2'd1, "defaults pushed after the ring reset");

    // first accepted frame after a ring reset: byte 0 at the third edge
    write_config(32'h0000_0000);
    expect_shadows(1'b0, 2'd0, "written again");
    @(negedge ring_clk);
    ring_rst_port = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_port = 1'b1;
    release_edge  = ring_edges;
    @(negedge ring_clk);
    @(negedge ring_clk);
    bytes = '{8'h00, 8'h04, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    drive_frame(bytes, 7, start);
    check(start == release_edge + 3, "first frame mistimed");
    repeat (4) @(negedge ring_clk);
    check(out_log[start + 2] == 9'h1ff, "first frame after ring reset not forwarded");
    value  = {out_log[start + 4][7:0], out_log[start + 5][7:0], out_log[start + 6][7:0], out_log[start + 7][7:0]};
    status = out_log[start + 8][7:0];
    check(value == 32'd30 && status == 8'h01, $sformatf("CORRECTED0 right after ring reset %0d status %h", value, status));
    expect_register(7'h01, 32'h0000_0101, "CONFIG after ring reset");
    expect_shadows(1'b1, 2'd1, "defaults pushed after the second ring reset");
    end_test("ring reset pushes defaults");
  endtask

  task automatic test_counters();
    begin_test("counters and snapshots");

    groups(0, 3, 4'd12, 4'b1111);
    groups(1, 10, 4'd3, 4'b0101);
    groups(1, 1, 4'd0, 4'b1000);
    lock_losses(0, 7);
    lock_losses(1, 2);
    skew_faults(9);
    @(negedge rx_clk);
    lock0       = 1'b1;
    aligned     = 1'b1;
    latency_max = 8'd86;
    framing     = 1'b1;
    #800;
    expect_register(7'h04, 32'd36, "CORRECTED0");
    expect_register(7'h05, 32'd30, "CORRECTED1");
    expect_register(7'h06, 32'd12, "UNCORRECTABLE0");
    expect_register(7'h07, 32'd21, "UNCORRECTABLE1");
    expect_register(7'h08, 32'h0000_0307, "LOCK_LOSS");
    expect_register(7'h09, 32'd9, "SKEW_FAULT");
    expect_register(7'h03, 32'd86, "DECODE_LATENCY");
    expect_register(7'h02, 32'h0000_000d, "STATUS");

    @(negedge rx_clk);
    lock0 = 1'b0;
    lock1 = 1'b1;
    #800;
    expect_register(7'h02, 32'h0000_000e, "STATUS after lock change");

    // saturation
    lock_losses(0, 300);
    lock_losses(1, 260);
    skew_faults(65_540);
    groups(0, 16_390, 4'd12, 4'b1111);
    groups(1, 16_390, 4'd12, 4'b1111);
    #800;
    expect_register(7'h04, 32'h0000_ffff, "CORRECTED0 saturated");
    expect_register(7'h05, 32'h0000_ffff, "CORRECTED1 saturated");
    expect_register(7'h06, 32'h0000_ffff, "UNCORRECTABLE0 saturated");
    expect_register(7'h07, 32'h0000_ffff, "UNCORRECTABLE1 saturated");
    expect_register(7'h08, 32'h0000_ffff, "LOCK_LOSS saturated");
    expect_register(7'h09, 32'h0000_ffff, "SKEW_FAULT saturated");

    // rx reset clears the counters and shows in STATUS, at several phases
    // of the snapshot handshake
    for (int trial = 0; trial < 6; trial++) begin
      if (trial > 0) begin
        groups(0, 2, 4'd5, 4'b0001);
        lock_losses(0, 3);
        #(800 + trial * 23.9);
        expect_register(7'h04, 32'd10, "CORRECTED0 between rx resets");
      end
      repeat (trial) @(negedge ring_clk);
      @(negedge rx_clk);
      rx_rst_port = 1'b0;
      #500;
      expect_register(7'h04, 32'd0, "CORRECTED0 in rx reset");
      expect_register(7'h08, 32'd0, "LOCK_LOSS in rx reset");
      expect_register(7'h02, 32'h0000_0018, "STATUS in rx reset");
      if (trial < 5) begin
        @(negedge rx_clk);
        rx_rst_port = 1'b1;
        rx_cycles(2);
      end
    end
    @(negedge tx_clk);
    tx_rst_port = 1'b0;
    #500;
    expect_register(7'h02, 32'h0000_0030, "STATUS in rx and tx reset");
    @(negedge rx_clk);
    rx_rst_port = 1'b1;
    tx_rst_port = 1'b1;
    #800;
    expect_register(7'h04, 32'd0, "CORRECTED0 after rx reset");
    expect_register(7'h09, 32'd0, "SKEW_FAULT after rx reset");
    expect_register(7'h03, 32'd86, "DECODE_LATENCY follows its input");
    expect_register(7'h02, 32'h0000_000e, "STATUS after resets");
    end_test("counters and snapshots");
  endtask

  // Events at the second and third rx edges after the reset input rises
  task automatic test_first_rx_cycle();
    begin_test("rx events right after an rx reset");
    @(negedge rx_clk);
    rx_rst_port = 1'b0;
    rx_cycles(4);
    rx_rst_port = 1'b1;
    rx_cycles(1);
    lock_lost0 = 1'b1;
    rx_cycles(1);
    lock_lost1 = 1'b1;
    lock_lost0 = 1'b0;
    rx_cycles(1);
    lock_lost1 = 1'b0;
    #800;
    expect_register(7'h08, 32'h0000_0100, "only the event at the third edge counts");
    end_test("rx events right after an rx reset");
  endtask

  // A counter event must be visible to a read 1 us later, well inside 2 us
  task automatic test_snapshot_age();
    begin_test("snapshot age");
    for (int trial = 0; trial < 6; trial++) begin
      skew_faults(1);
      #(1000 + trial * 13.1);
      expect_register(7'h09, 32'(trial + 1), "SKEW_FAULT one event later");
    end
    end_test("snapshot age");
  endtask

  // Ring resets alone, after one and after two CONFIG writes. Each trial moves
  // the ring edges 0.27 ns against rx, and tx drifts by itself, so the reset
  // meets every phase of both shadows' loads. A shadow may only take a settled
  // value, and the reset values must be in use and read back afterwards.
  task automatic test_ringreset_config();
    logic [31:0] value;
    realtime     fall_time;
    int          hold;
    int          loads;
    int          faults;
    begin_test("ringreset_config");
    capture_faults = 0;
    closest_change = 1.0e9;
    loads          = loads_seen;

    for (int trial = 0; trial < 64; trial++) begin
      value = (trial % 4 < 2) ? 32'h0000_0200 : 32'h0000_0300;
      if (trial % 2 == 1) begin
        write_config(32'h0000_0001);
      end
      write_config(value);
      expect_shadows(1'b0, value[9:8], $sformatf("trial %0d before the ring reset", trial));

      // A request cleared by the reset reaches a shadow's load 25 to 37.5 ns
      // later, so ring_rst_n falls 31 ns before a rising ring_clk edge
      faults = capture_faults;
      @(negedge ring_clk);
      ring_slip = 0.27;
      @(posedge ring_clk);
      @(negedge ring_clk);
      #19.0;
      ring_rst_port = 1'b0;
      fall_time     = $realtime;
      hold          = 1 + trial % 3;
      #(100.0 * hold);
      ring_rst_port = 1'b1;

      expect_shadows(1'b1, 2'd1, $sformatf("trial %0d, reset values after a ring reset of %0d cycles", trial, hold));
      expect_register(7'h01, 32'h0000_0101, $sformatf("trial %0d, CONFIG after the ring reset", trial));
      if (capture_faults > faults) begin
        $display("  trial %0d: %0d CONFIG write(s) of %03h, ring_rst_n low at %0.2f ns for %0d cycles, %0d bad loads",
                 trial, 1 + trial % 2, value[9:0], fall_time, hold, capture_faults - faults);
      end
    end

    $display("  %0d shadow loads judged, %0d of a held value that changed after its request", loads_seen - loads, capture_faults);
    if (capture_faults > 0) begin
      $display("  nearest change before a load edge: %0.2f ns (negative: after the edge)", closest_change);
    end
    end_test("ringreset_config");
  endtask

  // rx resets alone, asserted from 2 ns before to 2 ns after a rising ring_clk
  // edge, over three successive edges so that one of them takes a snapshot.
  // Counters read 0 in and after the reset, and no snapshot is taken while the
  // holding register changes.
  task automatic test_rxreset_snapshot();
    realtime offset;
    realtime fall_time;
    int      snapshots;
    int      faults;
    begin_test("rxreset_snapshot");
    capture_faults = 0;
    snapshots      = snapshots_seen;

    for (int trial = 0; trial < 51; trial++) begin
      groups(0, 5, 4'd6, 4'b0011);
      lock_losses(1, 2);
      #800;
      expect_register(7'h04, 32'd30, $sformatf("trial %0d, CORRECTED0 before the rx reset", trial));
      expect_register(7'h08, 32'h0000_0200, $sformatf("trial %0d, LOCK_LOSS before the rx reset", trial));

      faults = capture_faults;
      offset = -2.0 + 0.25 * (trial % 17);
      @(negedge ring_clk);
      repeat (trial / 17) @(negedge ring_clk);
      #(50.0 + offset);
      rx_rst_port = 1'b0;
      fall_time   = $realtime;
      #500;
      expect_register(7'h04, 32'd0, $sformatf("trial %0d, CORRECTED0 in the rx reset", trial));
      expect_register(7'h08, 32'd0, $sformatf("trial %0d, LOCK_LOSS in the rx reset", trial));
      @(negedge rx_clk);
      rx_rst_port = 1'b1;
      #800;
      expect_register(7'h04, 32'd0, $sformatf("trial %0d, CORRECTED0 after the rx reset", trial));
      expect_register(7'h06, 32'd0, $sformatf("trial %0d, UNCORRECTABLE0 after the rx reset", trial));
      if (capture_faults > faults) begin
        $display("  trial %0d: rx_rst_n low at %0.2f ns, %0.2f ns from rising ring_clk edge %0d after the anchor",
                 trial, fall_time, offset, trial / 17);
      end
    end

    $display("  %0d snapshots judged, %0d taken while the holding register changed", snapshots_seen - snapshots, capture_faults);
    end_test("rxreset_snapshot");
  endtask

  // ---------------------------------------------------------------------------
  // Snapshot latency
  // ---------------------------------------------------------------------------

  // Changes of SKEW_FAULT and TX_FRAMING are timed in steady operation and as
  // the first change after a reset of rx or tx alone. +snapshot_bound=N sets
  // the bound to N ring_clk cycles, N + 1 after a reset, and a run with N = 5
  // is the planted fault that this case must fail.
  localparam int      LATENCY_CLASSES = 4;
  localparam int      FIRST_READ_EDGE = 3;
  localparam int      LAST_READ_EDGE  = 9;
  localparam realtime RING_PERIOD     = 100.0;

  int      latency_bound  = 6;
  int      latency_faults = 0;
  int      latency_reads  [LATENCY_CLASSES][LAST_READ_EDGE + 1];
  int      latency_shown  [LATENCY_CLASSES][LAST_READ_EDGE + 1];
  realtime latency_worst  [LATENCY_CLASSES];
  int      skew_expected  = 0;
  realtime ring_edge_time [int];

  // ring_edges is still the previous count here
  always @(posedge ring_clk) begin
    ring_edge_time[ring_edges + 1] = $realtime;
  end

  task automatic latency_fault(input string message);
    failures++;
    latency_faults++;
    if (latency_faults <= FAULTS_SHOWN) begin
      $display("  error: %s", message);
    end
  endtask

  // The source changes 0.1 ns after an edge of its own clock, as a flop would.
  // The wait is timed from there, so it includes the counter's own rx_clk cycle.
  task automatic latency_change(input bit transmit, output realtime change_time, output int change_edge);
    if (transmit) begin
      @(posedge tx_clk);
      #0.1;
      framing = !framing;
    end else begin
      @(posedge rx_clk);
      #0.1;
      skew_fault = 1'b1;
      fork
        begin
          @(posedge rx_clk);
          #0.1;
          skew_fault = 1'b0;
        end
      join_none
    end
    change_time = $realtime;
    change_edge = ring_edges;
  endtask

  // One change, then one read whose COMMAND byte is sampled at rising ring_clk
  // edge number edges after it. A read that misses the change shows that no
  // read can return it before the following edge, and that edge must come
  // within the bound. The worst figure is the longest such wait. The anchor
  // edge number modulo 3 is set by residue, so that over the trials a change
  // meets every point of the snapshot handshake's round trip.
  task automatic latency_trial(input bit transmit, input bit after_reset, input int residue, input int phase,
                               input int reset_cycles, input int edges);
    int          kind;
    int          bound;
    int          change_edge;
    int          start;
    int          edge_count;
    realtime     change_time;
    realtime     earliest;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    frame_t      bytes;

    kind  = 2 * int'(after_reset) + int'(transmit);
    bound = latency_bound + int'(after_reset);

    // anchor edge
    @(negedge ring_clk);
    while ((ring_edges + 1) % 3 != residue) begin
      @(negedge ring_clk);
    end
    @(posedge ring_clk);

    // reset of one domain alone, then the change in its first cycle out of
    // reset or phase cycles later
    if (after_reset && transmit) begin
      @(negedge tx_clk);
      tx_rst_port = 1'b0;
      framing     = 1'b0;
      repeat (reset_cycles) @(negedge tx_clk);
      tx_rst_port = 1'b1;
      repeat (1 + phase) @(posedge tx_clk);
    end else if (after_reset) begin
      pulse_rx_reset(reset_cycles);
      skew_expected = 0;
      repeat (1 + phase) @(posedge rx_clk);
    end else if (transmit) begin
      repeat (phase) @(posedge tx_clk);
    end else begin
      repeat (phase) @(posedge rx_clk);
    end

    old_value = transmit ? 32'(framing) : 32'(skew_expected);
    new_value = transmit ? 32'(!framing) : 32'(skew_expected + 1);
    latency_change(transmit, change_time, change_edge);

    // read
    @(posedge ring_clk);
    repeat (edges - 3) @(negedge ring_clk);
    bytes = '{8'h00, transmit ? 8'h02 : 8'h09, 8'ha5, 8'h5a, 8'hc3, 8'h3c, 8'h80};
    transfer(bytes, 7, start);
    value = {out_log[start + 4][7:0], out_log[start + 5][7:0], out_log[start + 6][7:0], out_log[start + 7][7:0]};
    if (transmit) begin
      value = 32'(value[3]);
    end
    check(out_log[start + 8] == 9'h101, $sformatf("snapshot read status %h", out_log[start + 8]));

    // judge
    edge_count = start + 1 - change_edge;
    earliest   = (ring_edge_time[start + 2] - change_time) / RING_PERIOD;
    if (edge_count != edges) begin
      latency_fault($sformatf("read at ring edge %0d after the change, planned %0d", edge_count, edges));
    end else if (value == new_value) begin
      latency_reads[kind][edge_count]++;
      latency_shown[kind][edge_count]++;
    end else if (value != old_value) begin
      latency_fault($sformatf("change at %0.2f ns: read %0d edges later returned %0d, expected %0d or %0d",
                              change_time, edge_count, value, old_value, new_value));
    end else begin
      latency_reads[kind][edge_count]++;
      if (earliest > latency_worst[kind]) begin
        latency_worst[kind] = earliest;
      end
      if (earliest > real'(bound)) begin
        latency_fault($sformatf("change at %0.2f ns not returned by the read at edge %0d, so not before %0.2f cycles, bound %0d",
                                change_time, edge_count, earliest, bound));
      end
    end
    if (!transmit) begin
      skew_expected++;
    end
  endtask

  // Each step slips ring_clk by an eighth of an rx_clk period, and eight steps
  // bring rx_clk back to its starting phase. tx_clk drifts by itself. Resets
  // last 1, 8, 15 or 22 cycles, and the change follows 0 to 30 cycles after.
  task automatic test_snapshot_latency();
    string       names [LATENCY_CLASSES];
    string       line;
    logic [31:0] value;
    logic [7:0]  status;
    int          reads;
    int          bound;
    int          trial;
    begin_test("snapshot_latency");
    names = '{"SKEW_FAULT", "TX_FRAMING", "SKEW_FAULT after rx reset", "TX_FRAMING after tx reset"};
    void'($value$plusargs("snapshot_bound=%d", latency_bound));
    latency_faults = 0;
    trial          = 0;

    read_register(7'h09, value, status);
    skew_expected = int'(value);

    for (int step = 0; step < 8; step++) begin
      @(negedge ring_clk);
      ring_slip = 12.5 / 8;
      repeat (2) @(negedge ring_clk);

      for (int phase = 0; phase < 8; phase++) begin
        for (int edges = FIRST_READ_EDGE; edges <= 8; edges++) begin
          for (int residue = 0; residue < 3; residue++) begin
            latency_trial(1'b0, 1'b0, residue, phase, 0, edges);
          end
          latency_trial(1'b1, 1'b0, (phase + edges + step) % 3, phase, 0, edges);
        end
      end

      for (int delay = 0; delay < 32; delay += 3) begin
        for (int edges = FIRST_READ_EDGE; edges <= LAST_READ_EDGE; edges++) begin
          trial++;
          latency_trial(1'b0, 1'b1, trial % 3, delay, 1 + 7 * (trial % 4), edges);
          latency_trial(1'b1, 1'b1, trial % 3, delay, 1 + 7 * (trial % 4), edges);
        end
      end
    end

    // figures
    $display("  reads that returned the change, by the ring_clk edge after it that sampled COMMAND");
    line = "";
    for (int edge_number = FIRST_READ_EDGE; edge_number <= LAST_READ_EDGE; edge_number++) begin
      line = {line, $sformatf("  edge %-3d", edge_number)};
    end
    $display("  %-26s  bound  worst %s", "change", line);
    for (int kind = 0; kind < LATENCY_CLASSES; kind++) begin
      bound = latency_bound + kind / 2;
      reads = 0;
      line  = "";
      for (int edge_number = FIRST_READ_EDGE; edge_number <= LAST_READ_EDGE; edge_number++) begin
        reads += latency_reads[kind][edge_number];
        if (latency_reads[kind][edge_number] == 0) begin
          line = {line, $sformatf("  %-8s", "-")};
        end else begin
          line = {line, $sformatf("  %-8s", $sformatf("%0d/%0d", latency_shown[kind][edge_number],
                                                      latency_reads[kind][edge_number]))};
        end
      end
      $display("  %-26s  %-5d  %-5.2f %s", names[kind], bound, latency_worst[kind], line);
      check(reads > 0, $sformatf("no reads judged for %s", names[kind]));
    end
    $display("  worst %0.2f ring_clk cycles from a change to the first read that can return it (bound %0d), %0.2f after a reset (bound %0d), %0d faults",
             (latency_worst[0] > latency_worst[1]) ? latency_worst[0] : latency_worst[1], latency_bound,
             (latency_worst[2] > latency_worst[3]) ? latency_worst[2] : latency_worst[3], latency_bound + 1,
             latency_faults);
    end_test("snapshot_latency");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    #10_000_000;
    $display("RING UNIT FAIL watchdog");
    $finish;
  end

  initial begin
    #333;
    ring_rst_port = 1'b1;
    rx_rst_port   = 1'b1;
    tx_rst_port   = 1'b1;
    #1000;

    test_forwarding();
    test_reads();
    test_writes();
    test_cut_frames();
    test_successive_writes();
    test_domain_resets();
    test_write_in_reset();
    test_ring_reset();
    test_first_rx_cycle();
    test_counters();
    test_snapshot_age();
    test_ringreset_config();
    test_rxreset_snapshot();
    test_snapshot_latency();

    $display("%0d passed, %0d failed", tests_good, tests_bad);
    if (tests_bad == 0) begin
      $display("RING UNIT PASS");
    end else begin
      $display("RING UNIT FAIL");
    end
    $finish;
  end

endmodule
