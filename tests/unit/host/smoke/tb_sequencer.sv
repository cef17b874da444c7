// Sequencer outcome table, latency, freeze and scan enable
`timescale 1ps/1ps

module tb_sequencer;
  import rx_pkg::*;
  import host_pkg::*;

  localparam int FOLD = 3;

  logic clk_dp = 0;
  always #4167 clk_dp = ~clk_dp;

  logic rst_dp = 1;
  logic [1:0] slot_phase = 0;
  int   slot = 0;

  always @(posedge clk_dp) begin
    slot_phase <= (slot_phase == FOLD - 1) ? 2'd0 : slot_phase + 1'b1;
    if (slot_phase == FOLD - 1) slot <= slot + 1;
  end

  logic line_sync = 0, frame_sync = 0;
  cfg_t cfg;
  logic cfg_valid = 1;
  logic pipe_busy;
  logic [3:0] live = 4'hF;
  logic delay_clamp = 0;

  logic       line_start, line_start_next, line_armed, frame_start, frame_first, frame_done, frame_cut;
  logic [5:0] line_tx;
  logic [3:0]  frame_blanked;
  logic [31:0] frame_errors;
  logic       freeze, unfreeze;
  logic       scanning, frozen, early_line, extra_line, short_frame;
  logic       store_frozen = 0;
  logic       rst_sram = 0;

  sequencer #(.FOLD(FOLD)) dut (.*);

  // datapath stand-in: busy for a fixed time after each line start
  int busy_cycles = 150;
  int busy_left = 0;
  always @(posedge clk_dp) begin
    if (line_start) busy_left <= busy_cycles;
    else if (busy_left > 0) busy_left <= busy_left - 1;
  end
  assign pipe_busy = (busy_left > 0);

  // frame store stand-in: takes the markers some cycles later
  int n_freeze, n_unfreeze;
  always @(posedge clk_dp) begin
    if (freeze) begin
      n_freeze++;
      fork begin repeat (40) @(posedge clk_dp); store_frozen = 1; end join_none
    end
    if (unfreeze) begin
      n_unfreeze++;
      fork begin repeat (40) @(posedge clk_dp); store_frozen = 0; end join_none
    end
  end

  // event log
  int n_line, n_frame_start, n_done, n_cut, n_early, n_extra, n_short;
  int last_line_slot, last_tx, last_first;
  int failures = 0;

  always @(posedge clk_dp) begin
    if (line_start) begin
      n_line++;
      last_line_slot = slot;
      if (slot_phase != 0) begin
        failures++;
        $display("FAIL line_start in phase %0d", slot_phase);
      end
    end
    if (frame_start) begin
      n_frame_start++;
      last_first = frame_first;
    end
    if (frame_done)  n_done++;
    if (frame_cut)   n_cut++;
    if (early_line)  n_early++;
    if (extra_line)  n_extra++;
    if (short_frame) n_short++;
  end

  always @(posedge clk_dp) if (line_start) last_tx = line_tx;

  task automatic clear_counts();
    n_line = 0; n_frame_start = 0; n_done = 0; n_cut = 0;
    n_early = 0; n_extra = 0; n_short = 0;
  endtask

  // A sync is launched just after the edge that starts a slot and held for
  // two slots. Returns the slot it was launched in.
  task automatic launch(input bit with_frame, output int at_slot);
    @(posedge clk_dp iff slot_phase == FOLD - 1);
    at_slot = slot + 1;
    #1500;
    line_sync  = 1;
    frame_sync = with_frame;
    repeat (2 * FOLD) @(posedge clk_dp);
    #1500;
    line_sync  = 0;
    frame_sync = 0;
  endtask

  task automatic wait_slots(input int n);
    repeat (n * FOLD) @(posedge clk_dp);
  endtask

  task automatic expect_equal(input string what, input int got, input int want);
    if (got != want) begin
      failures++;
      $display("FAIL %s: got %0d, want %0d", what, got, want);
    end
  endtask

  // one transmit period of the test: 100 slots
  localparam int PERIOD = 100;

  task automatic line(input bit with_frame);
    int at;
    launch(with_frame, at);
    wait_slots(PERIOD - 2);
  endtask

  int at;

  initial begin
    cfg = '0;
    cfg.transmits_per_frame = 7'd4;
    cfg.samples_per_line    = 13'd256;
    cfg.conv_latency        = 5'd16;
    #20000 rst_dp = 0;
    wait_slots(50);

    // not scanning: ignored without flags
    clear_counts();
    line(1);
    line(0);
    expect_equal("lines while off", n_line, 0);
    expect_equal("flags while off", n_early + n_extra + n_short, 0);

    // latency from launch to line start
    cfg.scan_enable = 1;
    wait_slots(10);
    expect_equal("scanning level", int'(scanning), 1);
    clear_counts();
    line(0);
    expect_equal("line before first frame sync", n_line, 0);
    launch(1, at);
    wait_slots(40);
    expect_equal("frame start", n_frame_start, 1);
    expect_equal("first flag", last_first, 1);
    expect_equal("latency in slots", last_line_slot - at,
                 int'(cfg.conv_latency) + LINK_LATENCY_SLOTS);
    wait_slots(PERIOD - 42);

    // whole frame of four transmits
    line(0);
    line(0);
    line(0);
    expect_equal("lines of frame 1", n_line, 4);
    expect_equal("last transmit", last_tx, 3);
    expect_equal("frame done", n_done, 1);

    // extra line after the frame, then the next frame is not first
    line(0);
    expect_equal("extra line", n_extra, 1);
    line(1);
    expect_equal("second frame start", n_frame_start, 2);
    expect_equal("second frame not first", last_first, 0);

    // early line while the previous line is busy
    launch(0, at);
    wait_slots(10);
    launch(0, at);
    wait_slots(PERIOD - 20);
    expect_equal("early line", n_early, 1);
    expect_equal("lines with one early", n_line, 6);

    // frame sync before four transmits: cut short, new frame at t = 0
    line(1);
    expect_equal("short frame", n_short, 1);
    expect_equal("cut", n_cut, 1);
    expect_equal("restart transmit", last_tx, 0);
    expect_equal("frame starts", n_frame_start, 3);

    // blanked converter during the frame
    live = 4'b1011;
    line(0);
    live = 4'hF;
    line(0);
    line(0);
    expect_equal("frame done after cut", n_done, 2);
    expect_equal("blanked", int'(frame_blanked), 4'b0100);
    expect_equal("flags after cut", int'(frame_errors[FRAME_AFTER_CUT]), 1);

    // freeze mid-frame: the frame completes, then lines are ignored
    clear_counts();
    line(1);
    cfg.freeze = 1;
    line(0);
    line(0);
    line(0);
    expect_equal("frame completes under freeze", n_done, 1);
    expect_equal("frozen", int'(frozen), 1);
    expect_equal("freeze marker", n_freeze, 1);
    expect_equal("store frozen", int'(store_frozen), 1);
    line(1);
    line(0);
    expect_equal("lines while frozen", n_line, 4);
    cfg.freeze = 0;
    wait_slots(5);
    expect_equal("unfreeze marker", n_unfreeze, 1);
    expect_equal("still frozen until the store leaves", int'(frozen), 1);
    wait_slots(40);
    expect_equal("released", int'(frozen), 0);
    line(1);
    expect_equal("unfreeze first", last_first, 1);

    // scan disable mid-frame: cut without a short-frame flag, scanning drops
    clear_counts();
    line(0);
    cfg.scan_enable = 0;
    wait_slots(PERIOD);
    expect_equal("cut on disable", n_cut, 1);
    expect_equal("no short flag on disable", n_short, 0);
    expect_equal("scanning dropped", int'(scanning), 0);

    if (failures == 0) $display("PASS tb_sequencer");
    else               $display("FAIL tb_sequencer: %0d failures", failures);
    $finish;
  end

endmodule
