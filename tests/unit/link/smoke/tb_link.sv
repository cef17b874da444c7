// Smoke test of slot_timer and one link_rx against the converter model
`timescale 1ps/1ps

module tb_link;
  import rx_pkg::*;

  parameter int OUT_DELAY_PS = 2300;
  parameter int CUT_BITS     = 34;
  parameter int SCENARIO     = 0;     // 0 full run, 1 window error expected

  localparam int LINE_SLOTS = 96;

  // clocks, all derived from one 25 ns encode period
  logic enc = 1'b0;
  logic enc_ref = 1'b0;
  logic clk_link = 1'b0;
  logic clk_link_q = 1'b0;

  initial forever begin : encode_clock
    for (int k = 0; k < 2; k++) begin
      enc = (k == 0);
      #(12500);
    end
  end

  initial forever begin : link_clock
    for (int k = 0; k < 6; k++) begin
      clk_link = (k % 2 == 0);
      #(((k + 1) * 25000) / 6 - (k * 25000) / 6);
    end
  end

  initial begin : quadrature_clock
    #(2083);
    forever
      for (int k = 0; k < 6; k++) begin
        clk_link_q = (k % 2 == 0);
        #(((k + 1) * 25000) / 6 - (k * 25000) / 6);
      end
  end

  initial begin : reference_clock
    #(4166);
    forever begin
      enc_ref = 1'b1;
      #(12500);
      enc_ref = 1'b0;
      #(12500);
    end
  end

  // converter
  logic        power_down = 1'b0;
  logic        test_mode  = 1'b0;
  logic        dco, fco;
  logic [7:0]  lanes;

  adc_model #(.OUT_DELAY_PS(OUT_DELAY_PS)) u_adc (
    .enc, .power_down, .test_mode, .test_pattern(12'hB38), .dco, .fco, .data(lanes));

  // design
  logic        rst_link = 1'b1;
  logic [1:0]  slot_phase;
  logic        slot_first;
  logic [31:0] slot_count;
  logic        phase_found, phase_error;
  logic        line_start;
  logic        enable = 1'b0;
  logic        train_start = 1'b0;
  logic [7:0][11:0] sample;
  logic        live;
  logic        clock_lost, returned, slip, window_error, train_done;
  logic [3:0]  state_code, frame_position;
  logic        word_slipped, trained, train_error;
  logic [8:0][6:0] lane_tap;
  logic [7:0][3:0] lane_offset;

  slot_timer u_slot (
    .clk_link, .rst_link, .enc_ref, .slot_phase, .slot_first, .slot_count,
    .phase_found, .phase_error);

  link_rx #(.RETURN_CYCLES(2048), .RETRY_CYCLES(4096)) u_link (
    .clk_link, .clk_link_q, .rst_link, .dco, .fco, .data(lanes),
    .slot_first, .slot_phase, .line_start, .enable, .train_start, .cut_bits(7'(CUT_BITS)),
    .sample, .live, .clock_lost, .returned, .slip, .window_error,
    .train_done, .state_code, .frame_position, .word_slipped, .trained, .train_error,
    .lane_tap, .lane_offset);

  // line starts every LINE_SLOTS slots
  assign line_start = slot_first && (slot_count % LINE_SLOTS == 0);

  // checks
  int errors = 0;
  int live_slots = 0;
  int events [4] = '{0, 0, 0, 0};
  logic live_seen = 1'b0;
  logic in_line_blank = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("%0t ERROR %s", $time, text);
  endtask

  always @(posedge clk_link) begin
    if (clock_lost)   events[0]++;
    if (returned)     events[1]++;
    if (slip)         events[2]++;
    if (window_error) events[3]++;
  end

  // compare in the middle of every link cycle
  always @(negedge clk_link) if (!rst_link) begin
    int unsigned want;
    if (slot_first) begin
      want = u_adc.conversion - 1 - 16 - LINK_LATENCY_SLOTS;
      if (live) begin
        live_slots++;
        if (!live_seen && !line_start) fail("live rose outside a line start");
        for (int d = 0; d < 8; d++)
          if (sample[d] != {3'(d), 9'(want)})
            fail($sformatf("channel %0d sample %h, want %h", d, sample[d], {3'(d), 9'(want)}));
      end else begin
        for (int d = 0; d < 8; d++)
          if (sample[d] != '0) fail($sformatf("blanked channel %0d reads %h", d, sample[d]));
      end
      live_seen <= live;
    end else if (live != live_seen) begin
      fail("live changed inside a slot");
    end
  end

  always @(posedge clk_link)
    if (u_link.u_align.state == 4'd13 && u_link.u_align.slot_end && u_link.u_align.count[1:0] == 2'd3 && $test$plusargs("trace"))
      $display("DBG try %0d expected %h lane0 %h lane3 %h fco %h pos %0d", $signed(u_link.u_align.try_offset),
               u_link.u_align.expected, u_link.u_align.hist[0][11:0], u_link.u_align.hist[3][11:0],
               u_link.u_align.hist[8][11:0], u_link.u_align.position);

  always @(posedge clk_link)
    if (u_link.u_align.state == 4'd3 && u_link.u_align.timer == 9'd319 && $test$plusargs("trace"))
      $display("%0t phase measurement: %0d of 256 in the middle half", $time, u_link.u_align.count);

  logic [3:0] state_seen = '0;
  always @(posedge clk_link) begin
    state_seen <= state_code;
    if (state_code != state_seen && $test$plusargs("trace"))
      $display("%0t state %0d -> %0d position %0d", $time, state_seen, state_code, u_link.u_align.position);
  end

  task automatic wait_slots(input int slots);
    repeat (slots) @(posedge slot_first);
  endtask

  task automatic wait_run(input int limit_us);
    int waited = 0;
    while (state_code != 4'd8 && waited < limit_us * 40) begin
      @(posedge enc);
      waited++;
    end
    if (state_code != 4'd8) fail($sformatf("link not running after %0d us, state %0d", limit_us, state_code));
  endtask

  task automatic report(input string step);
    $display("%0t %-12s state %0d position %0d word_slipped %0b trained %0b error %0b live_slots %0d events lost %0d returned %0d slip %0d window %0d",
             $time, step, state_code, frame_position, word_slipped, trained, train_error, live_slots,
             events[0], events[1], events[2], events[3]);
  endtask

  initial begin
    int base_events [4];

    // skewed lanes: 3 is one bit late, 5 one bit early
    u_adc.lane_skew_ps = '{0, 150, -200, 2183, 0, -1983, 300, 0, 0};

    #(200000);
    rst_link = 1'b0;
    #(100000);
    enable = 1'b1;

    if (SCENARIO == 1) begin
      #(400000000);
      report("window");
      if (events[3] == 0) fail("no window error with the frame outside the window");
      if (live_slots != 0) fail("live with the frame outside the window");
      $display("RESULT %s errors %0d", errors == 0 ? "PASS" : "FAIL", errors);
      $finish;
    end

    wait_run(200);
    report("aligned");

    // training on the test pattern
    // the pattern needs the converter latency and the FIFO to reach the link
    test_mode = 1'b1;
    wait_slots(32);
    @(posedge clk_link) train_start <= 1'b1;
    @(posedge clk_link) train_start <= 1'b0;
    wait (train_done);
    test_mode = 1'b0;
    report("trained");
    for (int l = 0; l < 9; l++)
      $display("  lane %0d tap %0d offset %0d", l, lane_tap[l], l < 8 ? $signed(lane_offset[l]) : 0);
    if (!trained || train_error) fail("training failed");
    if ($signed(lane_offset[3]) != 1 || $signed(lane_offset[5]) != -1 || lane_offset[0] != 0)
      fail("lane offsets not found");

    wait_run(50);
    wait_slots(3 * LINE_SLOTS);
    report("live");
    if (live_slots < LINE_SLOTS) fail("too few live slots");

    // slow drift of the converter timing, 1.5 ns each way
    base_events = events;
    for (int step = 0; step < 30; step++) begin
      u_adc.drift_ps = step * 50;
      wait_slots(8);
    end
    for (int step = 30; step >= -30; step--) begin
      u_adc.drift_ps = step * 50;
      wait_slots(8);
    end
    for (int step = -29; step <= 0; step++) begin
      u_adc.drift_ps = step * 50;
      wait_slots(8);
    end
    wait_slots(LINE_SLOTS);
    report("drift");
    if (events != base_events) fail("events during drift");

    // converter power-down and return
    power_down = 1'b1;
    wait_slots(800);
    report("powered down");
    if (events[0] != base_events[0] + 1) fail("clock loss not reported once");
    if (live) fail("live while the clock is stopped");
    power_down = 1'b0;
    wait_run(200);
    wait_slots(3 * LINE_SLOTS);
    report("returned");
    if (events[1] != base_events[1] + 1) fail("return not reported once");

    // one dropped bit
    base_events = events;
    u_adc.slip_bit();
    wait_slots(20);
    report("slipped");
    if (events[2] != base_events[2] + 1) fail("slip not reported once");
    wait_run(200);
    wait_slots(3 * LINE_SLOTS);
    report("realigned");

    $display("RESULT %s errors %0d", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

  initial begin
    #(3000000000);
    fail("time-out");
    $display("RESULT FAIL errors %0d", errors);
    $finish;
  end

endmodule
