// Sequencer unit test: outcome table, latency, first frame, freeze, scan disable, rst_dp,
// blanked window
`timescale 1ps/1ps

module tb_seq_unit;
  import rx_pkg::*;
  import host_pkg::*;

  parameter int FOLD = 3;

  localparam int SLOT_PS   = 25000;
  localparam int PERIOD_PS = SLOT_PS / FOLD;
  localparam int LAST      = FOLD - 1;

  // clock and slot grid
  logic clk_dp = 0;
  initial forever begin
    #(PERIOD_PS / 2) clk_dp = 1;
    #(PERIOD_PS - PERIOD_PS / 2) clk_dp = 0;
  end

  logic [1:0] slot_phase = 0;
  int slot = 0;
  longint cycle = 0;

  always @(posedge clk_dp) begin
    slot_phase <= (slot_phase == LAST) ? 2'd0 : slot_phase + 1'b1;
    if (slot_phase == LAST) slot <= slot + 1;
    cycle <= cycle + 1;
  end

  // design
  logic rst_dp = 1;
  logic line_sync = 0, frame_sync = 0;
  cfg_t cfg;
  logic pipe_busy;
  logic [3:0] live = 4'hF;
  logic delay_clamp = 0;
  logic store_frozen = 0;
  logic rst_sram = 0;

  logic       line_start, line_start_next, line_armed, frame_start, frame_first, frame_done, frame_cut;
  logic [5:0] line_tx;
  logic [3:0]  frame_blanked;
  logic [31:0] frame_errors;
  logic       freeze, unfreeze, scanning, frozen, early_line, extra_line, short_frame;

  // configuration crossing stand-in: valid some cycles after each rst_dp
  int   cfg_delay = 12;
  int   cfg_wait  = 0;
  logic cfg_valid = 1'b0;

  always @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      cfg_valid <= 1'b0;
      cfg_wait  <= cfg_delay;
    end else if (cfg_wait > 0) cfg_wait <= cfg_wait - 1;
    else cfg_valid <= 1'b1;

  sequencer #(.FOLD(FOLD)) dut (.*);

  // checks
  int checks = 0;
  int failures = 0;
  string flip;
  string test;

  function automatic bit flipped(input string name);
    return flip == name;
  endfunction

  task automatic eq(input string name, input longint got, input longint want);
    bit pass = (got == want);
    checks++;
    if (flipped(name)) pass = !pass;
    if (!pass) begin
      failures++;
      $display("CHECK FAIL %s: got %0d, want %s%0d (t=%0t slot %0d)", name, got,
               flipped(name) ? "not " : "", want, $time, slot);
    end
  endtask

  task automatic ok(input string name, input bit cond);
    eq(name, longint'(cond), 1);
  endtask

  // datapath stand-in: busy from busy_delay cycles after a line start for busy_slots slots
  int busy_slots = 20;
  int busy_delay = 2 * FOLD;
  bit busy_force = 0;
  int busy_left = 0;
  int busy_wait = -1;

  always @(posedge clk_dp) begin
    if (line_start) busy_wait <= busy_delay;
    else if (busy_wait > 0) busy_wait <= busy_wait - 1;
    if (busy_wait == 0) begin
      busy_left <= busy_slots * FOLD;
      busy_wait <= -1;
    end else if (busy_left > 0) busy_left <= busy_left - 1;
  end

  assign pipe_busy = busy_force || busy_left > 0;

  longint busy_fell = 0;
  logic busy_seen = 0;
  always @(posedge clk_dp) begin
    busy_seen <= pipe_busy;
    if (busy_seen && !pipe_busy) busy_fell = cycle;
  end

  // frame store stand-in: frozen some cycles after the markers
  int store_freeze_delay = 30;
  int store_unfreeze_delay = 40;
  bit store_answers = 1;
  always @(posedge clk_dp) begin
    if (freeze && store_answers)
      fork begin repeat (store_freeze_delay) @(posedge clk_dp); store_frozen = 1; end join_none
    if (unfreeze)
      fork begin repeat (store_unfreeze_delay) @(posedge clk_dp); store_frozen = 0; end join_none
  end

  // event log, sampled at each edge for the cycle that ends there
  typedef struct {
    int     slot;
    int     phase;
    longint cycle;
    int     tx;
    bit     start;
    bit     first;
    bit     cut;
  } line_event_t;

  line_event_t lines [$];
  longint done_cycles [$];
  int     done_errors [$];
  int     done_blanked [$];
  longint cut_cycles [$];
  longint start_cycles [$];
  int     n_early = 0, n_extra = 0, n_short = 0, n_freeze = 0, n_unfreeze = 0;
  longint freeze_cycle = -1, unfreeze_cycle = -1, short_cycle = -1;
  int     early_slots [$];
  int     extra_slots [$];
  int     stray = 0;
  int     start_store_frozen = 0;

  always @(posedge clk_dp) if (!rst_dp) begin
    if (line_start) begin
      line_event_t e;
      e.slot = slot; e.phase = slot_phase; e.cycle = cycle; e.tx = line_tx;
      e.start = frame_start; e.first = frame_first; e.cut = frame_cut;
      lines.push_back(e);
    end
    if (frame_start && !line_start) stray++;
    // the store ignores a frame start while it is frozen
    if (frame_start && store_frozen) start_store_frozen++;
    if (frame_start) start_cycles.push_back(cycle);
    if (frame_done) begin
      done_cycles.push_back(cycle);
      done_errors.push_back(frame_errors);
      done_blanked.push_back(frame_blanked);
    end
    if (frame_cut) cut_cycles.push_back(cycle);
    if (early_line) begin n_early++; early_slots.push_back(slot); end
    if (extra_line) begin n_extra++; extra_slots.push_back(slot); end
    if (short_frame) begin n_short++; short_cycle = cycle; end
    if (freeze) begin n_freeze++; freeze_cycle = cycle; end
    if (unfreeze) begin n_unfreeze++; unfreeze_cycle = cycle; end
  end

  // outputs while in reset
  int reset_activity = 0;
  always @(posedge clk_dp)
    if (rst_dp && (line_start || frame_start || frame_done || frame_cut || early_line ||
                   extra_line || short_frame || freeze || unfreeze))
      reset_activity++;

  // at FOLD 2 the datapath sees the link slots one slot late, through the gearbox
  function automatic int latency();
    return int'(cfg.conv_latency) + LINK_LATENCY_SLOTS + (FOLD == 2 ? 1 : 0);
  endfunction

  // Launch a sync on the encode edge that starts the next slot: the pins
  // change delay_ps after it and stay high for width slots.
  int launch_delay = 1500;
  int launch_width = 1;

  task automatic launch(input bit with_frame, output int at_slot);
    @(posedge clk_dp iff slot_phase == LAST);
    at_slot = slot + 1;
    fork
      begin
        #(launch_delay);
        line_sync  = 1;
        frame_sync = with_frame;
        #(launch_width * SLOT_PS);
        line_sync  = 0;
        frame_sync = 0;
      end
    join_none
  endtask

  task automatic wait_slots(input int n);
    repeat (n * FOLD) @(posedge clk_dp);
  endtask

  // line syncs launched n slots after the previous one
  task automatic line_after(input bit with_frame, input int gap, output int at_slot);
    wait_slots(gap - 1);
    launch(with_frame, at_slot);
  endtask

  // the line start of a sync launched in slot s, or -1
  function automatic int find_line(input int s);
    foreach (lines[i]) if (lines[i].slot == s + latency()) return i;
    return -1;
  endfunction

  task automatic expect_line(input string name, input int s, input int tx, input bit start,
                             input int first = -1, input bit cut = 0);
    int i = find_line(s);
    ok({name, " line start"}, i >= 0);
    if (i < 0) return;
    eq({name, " phase"}, lines[i].phase, 0);
    eq({name, " transmit"}, lines[i].tx, tx);
    eq({name, " frame start"}, lines[i].start, start);
    eq({name, " cut"}, lines[i].cut, cut);
    if (first >= 0) eq({name, " first"}, lines[i].first, first);
  endtask

  task automatic expect_no_line(input string name, input int s);
    eq({name, " no line start"}, find_line(s) >= 0, 0);
  endtask

  task automatic enable_scan();
    cfg.scan_enable = 1;
    wait_slots(4);
  endtask

  task automatic disable_scan();
    cfg.scan_enable = 0;
    wait_slots(4);
  endtask

  int base_done, base_cut, base_early, base_extra, base_short, base_lines, base_start;

  task automatic mark();
    base_done = done_cycles.size(); base_cut = cut_cycles.size(); base_early = n_early;
    base_extra = n_extra; base_short = n_short; base_lines = lines.size();
    base_start = start_cycles.size();
  endtask

  task automatic expect_counts(input string name, input int dl, input int dd, input int dc,
                               input int de, input int dx, input int ds);
    eq({name, " lines"}, lines.size() - base_lines, dl);
    eq({name, " frame done"}, done_cycles.size() - base_done, dd);
    eq({name, " frame cut"}, cut_cycles.size() - base_cut, dc);
    eq({name, " early"}, n_early - base_early, de);
    eq({name, " extra"}, n_extra - base_extra, dx);
    eq({name, " short"}, n_short - base_short, ds);
  endtask

  // reset asserted between edges and released on an edge, so that the first
  // cycle after it has the given slot phase
  task automatic pulse_reset(input int cycles, input int first_phase);
    @(posedge clk_dp);
    #(PERIOD_PS / 3);
    rst_dp = 1;
    repeat (cycles) @(posedge clk_dp);
    @(posedge clk_dp iff slot_phase == 2'((first_phase + FOLD - 1) % FOLD));
    #1 rst_dp = 0;
  endtask

  localparam int P = 40;

  // ---------------------------------------------------------------------
  // scenarios

  task automatic run_outcomes();
    int s, s1, s2, s3;
    cfg.transmits_per_frame = 7'd3;

    // not scanning
    mark();
    launch(1, s);
    line_after(0, P, s1);
    wait_slots(P + latency());
    expect_counts("off", 0, 0, 0, 0, 0, 0);
    eq("off scanning", scanning, 0);

    // waiting for the first frame sync
    enable_scan();
    eq("enabled scanning", scanning, 1);
    mark();
    launch(0, s);
    wait_slots(P + latency());
    expect_counts("before first frame sync", 0, 0, 0, 0, 0, 0);

    // frame start and two more transmits
    mark();
    launch(1, s);
    line_after(0, P, s1);
    line_after(0, P, s2);
    wait_slots(P + latency());
    expect_line("row 1 frame start", s, 0, 1, 1);
    expect_line("row 2 transmit 1", s1, 1, 0);
    expect_line("row 2 transmit 2", s2, 2, 0);
    expect_counts("complete frame", 3, 1, 0, 0, 0, 0);
    if (done_cycles.size() > base_done) begin
      longint d = done_cycles[base_done] - busy_fell;
      ok("frame done after idle", d >= 2 && d <= 3);
      eq("frame done errors", done_errors[base_done], 0);
      eq("frame done blanked", done_blanked[base_done], 0);
    end

    // extra line sync after T transmits
    mark();
    launch(0, s);
    wait_slots(P + latency());
    expect_no_line("row 4 extra", s);
    expect_counts("row 4 extra", 0, 0, 0, 0, 1, 0);

    // next frame after the extra line, not a first frame
    mark();
    launch(1, s);
    wait_slots(P / 2);
    // early while the datapath is busy
    launch(0, s1);
    line_after(0, P / 2, s2);
    line_after(0, P, s3);
    wait_slots(P + latency());
    expect_line("second frame start", s, 0, 1, 0);
    expect_no_line("row 3 early by busy", s1);
    expect_line("after early transmit 1", s2, 1, 0);
    expect_line("after early transmit 2", s3, 2, 0);
    expect_counts("early frame", 3, 1, 0, 1, 0, 0);
    if (done_cycles.size() > base_done)
      eq("early frame errors", done_errors[base_done],
         (1 << FRAME_EARLY_LINE) | (1 << FRAME_EXTRA_LINE));

    // early within four slots of a line start, with the datapath idle
    busy_slots = 0;
    mark();
    launch(1, s);
    line_after(0, 4, s1);
    line_after(0, 5, s2);
    line_after(0, 5, s3);
    wait_slots(P + latency());
    expect_line("guard frame start", s, 0, 1, 0);
    expect_no_line("row 3 early 4 slots after", s1);
    expect_line("5 slots after line start", s2, 1, 0);
    expect_line("5 slots after, transmit 2", s3, 2, 0);
    expect_counts("guard", 3, 1, 0, 1, 0, 0);
    busy_slots = 20;

    // frame sync before T transmits: cut, short frame, restart at t = 0
    mark();
    launch(1, s);
    line_after(0, P, s1);
    line_after(1, P, s2);
    wait_slots(P + latency());
    expect_line("cut frame start", s, 0, 1, 0);
    expect_line("cut frame transmit 1", s1, 1, 0);
    expect_line("row 5 restart", s2, 0, 1, 0, 1);
    expect_counts("row 5 short frame", 3, 0, 1, 0, 0, 1);
    if (cut_cycles.size() > base_cut && start_cycles.size() > base_start + 1)
      eq("cut with the start", cut_cycles[base_cut], start_cycles[base_start + 1]);
    eq("short with the cut", short_cycle, cut_cycles.size() > base_cut ? cut_cycles[base_cut] : -1);
    mark();
    line_after(0, P, s);
    line_after(0, P, s1);
    wait_slots(P + latency());
    expect_counts("frame after cut", 2, 1, 0, 0, 0, 0);
    if (done_cycles.size() > base_done)
      eq("frame after cut errors", done_errors[base_done], 1 << FRAME_AFTER_CUT);

    // frame sync while the last line of the frame is busy: early
    mark();
    launch(1, s);
    line_after(0, P, s1);
    line_after(0, P, s2);
    line_after(1, 5, s3);
    wait_slots(P + latency());
    expect_no_line("frame sync while busy", s3);
    expect_counts("frame sync while busy", 3, 1, 0, 1, 0, 0);

    // blanked converter and delay clamp during a frame
    mark();
    launch(1, s);
    wait_slots(latency() + 5);
    live = 4'b1011;
    @(posedge clk_dp) live = 4'hF;
    delay_clamp = 1;
    @(posedge clk_dp) delay_clamp = 0;
    line_after(0, P - latency() - 5, s1);
    line_after(0, P, s2);
    wait_slots(P + latency());
    expect_counts("blanked frame", 3, 1, 0, 0, 0, 0);
    if (done_cycles.size() > base_done) begin
      eq("frame blanked", done_blanked[base_done], 4'b0100);
      eq("frame clamp flag", done_errors[base_done], 1 << FRAME_DELAY_CLAMP);
    end

    // early while no frame is in progress goes into the next frame
    mark();
    busy_force = 1;
    launch(0, s);
    wait_slots(latency() + 2);
    busy_force = 0;
    wait_slots(6);
    launch(1, s1);
    line_after(0, P, s2);
    line_after(0, P, s3);
    wait_slots(P + latency());
    expect_no_line("early between frames", s);
    expect_counts("early between frames", 3, 1, 0, 1, 0, 0);
    if (done_cycles.size() > base_done)
      eq("early between frames flag", done_errors[base_done], 1 << FRAME_EARLY_LINE);
  endtask

  // Blanked converters against the input window of N + D slots. The live
  // input stands for the link's live one cycle late, as the top level
  // registers it, so slot j of the line is seen in cycles c0 + 1 + j*FOLD to
  // c0 + (j + 1)*FOLD, where c0 is the line_start cycle. The datapath stays
  // busy 40 slots past the window, as the pipeline drains.
  task automatic blank_case(input string name, input int from_slot, input bit ahead,
                            input int want);
    int s, n;
    live = ahead ? 4'b1101 : 4'hF;
    mark();
    n = lines.size();
    launch(1, s);
    wait (lines.size() > n);
    if (from_slot < 0) #1 live = 4'hF;
    else begin
      repeat (from_slot * FOLD) @(posedge clk_dp);
      #1 live = 4'b1101;
    end
    wait (done_cycles.size() > base_done);
    live = 4'hF;
    wait_slots(8);
    expect_counts(name, 1, 1, 0, 0, 0, 0);
    if (done_cycles.size() > base_done) eq({name, " blanked"}, done_blanked[base_done], want);
  endtask

  task automatic run_blank_window();
    int window;
    cfg.transmits_per_frame = 7'd1;
    cfg.lag_d = 10'd20;
    window = int'(cfg.samples_per_line) + int'(cfg.lag_d);
    busy_slots = window + 40;
    enable_scan();
    blank_case("blanked up to the line start", -1, 1, 0);
    blank_case("blanked from sample 0", 0, 0, 4'b0010);
    blank_case("blanked from sample N + D - 1", window - 1, 0, 4'b0010);
    blank_case("blanked from sample N + D", window, 0, 0);
    blank_case("blanked from sample N + D + 3", window + 3, 0, 0);
  endtask

  task automatic run_latency();
    int s;
    int delays [3];
    int latencies [3] = '{16, 0, 31};
    delays = '{500, PERIOD_PS * LAST - PERIOD_PS / 2, PERIOD_PS * LAST - 1200};
    cfg.transmits_per_frame = 7'd1;
    busy_slots = 3;
    foreach (latencies[k]) begin
      // the delay line empties before the latency changes
      disable_scan();
      wait_slots(40);
      cfg.conv_latency = 5'(latencies[k]);
      enable_scan();
      foreach (delays[j])
        for (int width = 1; width <= 3; width += 2) begin
          string name = $sformatf("latency %0d delay %0d width %0d", latencies[k], delays[j], width);
          launch_delay = delays[j];
          launch_width = width;
          mark();
          launch(1, s);
          wait_slots(latency() + 12);
          expect_line(name, s, 0, 1);
          eq({name, " one pulse"}, lines.size() - base_lines, 1);
        end
      // several syncs in the delay line at once
      launch_delay = 1500;
      launch_width = 1;
      begin
        int at [6];
        mark();
        for (int n = 0; n < 6; n++) line_after(1, 10, at[n]);
        wait_slots(latency() + 12);
        foreach (at[n]) expect_line($sformatf("latency %0d in flight %0d", latencies[k], n), at[n], 0, 1);
        eq($sformatf("latency %0d in flight count", latencies[k]), lines.size() - base_lines, 6);
      end
    end
    eq("no frame start without a line", stray, 0);
  endtask

  task automatic run_first();
    int s, s1;
    cfg.transmits_per_frame = 7'd2;
    enable_scan();

    // first frame after reset and enable, cut: the next one is first too
    launch(1, s);
    line_after(1, P, s1);
    wait_slots(P + latency());
    expect_line("first after enable", s, 0, 1, 1);
    expect_line("first after a cut", s1, 0, 1, 1, 1);

    // completed: the next is not first
    line_after(0, P, s);
    line_after(1, P, s1);
    wait_slots(P + latency());
    eq("completed frames", done_cycles.size(), 1);
    expect_line("not first after done", s1, 0, 1, 0);
    line_after(0, P, s);
    wait_slots(P + latency());

    // disable between frames and enable again
    disable_scan();
    enable_scan();
    launch(1, s);
    line_after(0, P, s1);
    wait_slots(P + latency());
    expect_line("first after re-enable", s, 0, 1, 1);

    // disable in the middle of a frame: cut without a short frame flag
    mark();
    launch(1, s);
    wait_slots(latency() + 2);
    disable_scan();
    wait_slots(P);
    expect_line("not first, completed before", s, 0, 1, 0);
    expect_counts("disable mid-frame", 1, 0, 1, 0, 0, 0);
    enable_scan();
    launch(1, s);
    wait_slots(P + latency());
    expect_line("first after disable cut", s, 0, 1, 1);
  endtask

  task automatic run_freeze();
    int s, s1, s2;
    cfg.transmits_per_frame = 7'd2;
    enable_scan();
    launch(1, s);
    line_after(0, P, s);
    wait_slots(P + latency());

    // freeze in the middle of a frame: the frame completes first
    mark();
    launch(1, s);
    wait_slots(latency() + 5);
    cfg.freeze = 1;
    line_after(0, P - latency() - 5, s1);
    wait_slots(P + latency());
    expect_counts("freeze mid-frame", 2, 1, 0, 0, 0, 0);
    eq("freeze markers", n_freeze, 1);
    ok("freeze behind frame done", done_cycles.size() > base_done && freeze_cycle > done_cycles[base_done]);
    eq("frozen", frozen, 1);

    // frozen: line syncs ignored without flags
    mark();
    launch(1, s);
    line_after(0, P, s1);
    wait_slots(P + latency());
    expect_counts("row 6 frozen", 0, 0, 0, 0, 0, 0);

    // unfreeze after the store is frozen, release after it has left
    store_unfreeze_delay = 400 * FOLD;
    cfg.freeze = 0;
    wait_slots(20);
    eq("unfreeze marker", n_unfreeze, 1);
    ok("unfreeze after store frozen", unfreeze_cycle > freeze_cycle + store_freeze_delay);
    mark();
    launch(1, s);
    wait_slots(P + latency());
    expect_counts("held while the store is frozen", 0, 0, 0, 0, 0, 0);
    eq("still frozen", frozen, 1);
    wait (!store_frozen);
    wait_slots(4);
    eq("released", frozen, 0);
    mark();
    launch(0, s);
    line_after(1, P, s1);
    line_after(0, P, s2);
    wait_slots(P + latency());
    expect_no_line("waits for frame sync after unfreeze", s);
    expect_line("first after unfreeze", s1, 0, 1, 1);
    expect_counts("after unfreeze", 2, 1, 0, 0, 0, 0);

    // freeze with no frame in progress takes effect at once
    store_unfreeze_delay = 40;
    mark();
    cfg.freeze = 1;
    wait_slots(2);
    eq("freeze between frames", n_freeze, 2);
    cfg.freeze = 0;
    wait_slots(40);
    eq("unfreeze between frames", n_unfreeze, 2);
    eq("released between frames", frozen, 0);

    // freeze then a frame sync that cuts the frame: no new frame
    launch(1, s);
    wait_slots(latency() + 5);
    cfg.freeze = 1;
    mark();
    line_after(1, P - latency() - 5, s1);
    wait_slots(P + latency());
    expect_no_line("frame sync under pending freeze", s1);
    expect_counts("freeze at the cut", 0, 0, 1, 0, 0, 1);
    ok("freeze behind the cut", cut_cycles.size() > base_cut && freeze_cycle > cut_cycles[base_cut]);
    eq("frozen at the cut", frozen, 1);
    cfg.freeze = 0;
    wait_slots(40);
    eq("released after cut", frozen, 0);

    // freeze asked for and withdrawn before the boundary still takes effect
    launch(1, s);
    wait_slots(latency() + 5);
    cfg.freeze = 1;
    wait_slots(2);
    cfg.freeze = 0;
    mark();
    line_after(0, P - latency() - 7, s1);
    wait_slots(latency() + 30);
    expect_counts("withdrawn freeze", 1, 1, 0, 0, 0, 0);
    eq("withdrawn freeze marker", n_freeze, 4);
    wait_slots(40);
    eq("unfreeze follows", n_unfreeze, 4);
    eq("released after withdrawn freeze", frozen, 0);

    // frame store reset during a freeze: the sequencer stops waiting for it
    store_answers = 0;
    cfg.freeze = 1;
    wait_slots(10);
    eq("frozen without the store", frozen, 1);
    cfg.freeze = 0;
    wait_slots(10);
    eq("unfreeze waits for the store", n_unfreeze, 4);
    rst_sram = 1;
    wait_slots(3);
    rst_sram = 0;
    wait_slots(20);
    eq("unfreeze after store reset", n_unfreeze, 5);
    eq("released after store reset", frozen, 0);
    store_answers = 1;
    launch(1, s);
    wait_slots(P + latency());
    expect_line("first after store reset", s, 0, 1, 1);
  endtask

  task automatic run_disable();
    int s, s1;
    cfg.transmits_per_frame = 7'd2;
    enable_scan();

    // all transmits started: done once the line is idle
    mark();
    launch(1, s);
    line_after(0, P, s1);
    wait_slots(latency() + 3);
    cfg.scan_enable = 0;
    eq("scanning while the frame ends", scanning, 1);
    wait_slots(P);
    expect_counts("disable after last transmit", 2, 1, 0, 0, 0, 0);
    eq("scanning after the frame", scanning, 0);

    // syncs ignored at once
    mark();
    launch(1, s);
    wait_slots(P + latency());
    expect_counts("ignored after disable", 0, 0, 0, 0, 0, 0);

    // fewer transmits: cut without short frame
    enable_scan();
    mark();
    launch(1, s);
    wait_slots(latency() + 3);
    line_after(0, 2, s1);
    cfg.scan_enable = 0;
    wait_slots(P + latency());
    expect_counts("disable mid-frame", 1, 0, 1, 0, 0, 0);
    eq("scanning after the cut", scanning, 0);
  endtask

  task automatic run_dp_reset();
    int s, s1;
    int lost;
    cfg.transmits_per_frame = 7'd2;
    enable_scan();

    // mid-frame: the frame and a sync in the delay line are lost
    launch(1, s);
    wait_slots(latency() + 3);
    line_after(0, 5, lost);
    wait_slots(4);
    mark();
    pulse_reset(5, 0);
    // the first cycle after the reset starts a slot: launch there
    launch_delay = 500;
    at_first_cycle(1, s1);
    wait_slots(P + latency());
    expect_no_line("sync before the reset", lost);
    expect_line("sync in the first cycle after reset", s1, 0, 1, 1);
    eq("no done for the lost frame", done_cycles.size() - base_done, 0);
    wait_slots(P);

    // after the reset a line sync without frame sync waits for the frame sync
    mark();
    pulse_reset(4, 0);
    at_first_cycle(0, s);
    wait_slots(P + latency());
    expect_counts("line sync after reset", 0, 0, 0, 0, 0, 0);

    // reset released in mid-slot, then a frame at the next slot
    mark();
    pulse_reset(7, 1);
    launch(1, s);
    line_after(0, P, s1);
    wait_slots(P + latency());
    expect_line("after mid-slot release", s, 0, 1, 1);
    expect_line("after mid-slot release transmit 1", s1, 1, 0);
    expect_counts("after mid-slot release", 2, 1, 0, 0, 0, 0);

    run_dp_reset_frozen();

    // a sync that starts and ends inside the reset is not taken
    mark();
    @(posedge clk_dp iff slot_phase == LAST);
    rst_dp = 1;
    launch(1, s);
    wait_slots(4);
    @(posedge clk_dp iff slot_phase == LAST);
    #1 rst_dp = 0;
    wait_slots(P + latency());
    expect_counts("sync inside the reset", 0, 0, 0, 0, 0, 0);
    eq("outputs quiet in reset", reset_activity, 0);
  endtask

  // rst_dp while the store is frozen: the sequencer takes the freeze back
  // from the store, sends no second freeze and unfreezes only on FREEZE low
  task automatic run_dp_reset_frozen();
    int s, s1, freezes, unfreezes;
    wait_slots(P);
    cfg.freeze = 1;
    wait_slots(4);
    eq("frozen before the reset", frozen, 1);
    wait (store_frozen);
    wait_slots(2);
    freezes = n_freeze;
    unfreezes = n_unfreeze;

    // FREEZE still set: frozen again, no marker, syncs ignored
    mark();
    pulse_reset(5, 0);
    wait_slots(2);
    eq("frozen right after the reset", frozen, 1);
    launch(1, s);
    line_after(0, P, s1);
    wait_slots(P + latency());
    expect_counts("frozen after the reset", 0, 0, 0, 0, 0, 0);
    eq("no second freeze marker", n_freeze - freezes, 0);
    eq("no unfreeze while FREEZE is set", n_unfreeze - unfreezes, 0);
    eq("still frozen", frozen, 1);

    // FREEZE cleared: one unfreeze, then a first frame at the next frame sync
    cfg.freeze = 0;
    wait (!store_frozen);
    wait_slots(4);
    eq("unfreeze after the reset", n_unfreeze - unfreezes, 1);
    eq("released after the reset", frozen, 0);
    mark();
    launch(1, s);
    line_after(0, P, s1);
    wait_slots(P + latency());
    expect_line("first frame after the frozen reset", s, 0, 1, 1);
    expect_counts("frame after the frozen reset", 2, 1, 0, 0, 0, 0);

    // FREEZE cleared while rst_dp is held
    cfg.freeze = 1;
    wait (store_frozen);
    wait_slots(2);
    freezes = n_freeze;
    unfreezes = n_unfreeze;
    @(posedge clk_dp);
    #(PERIOD_PS / 3);
    rst_dp = 1;
    wait_slots(3);
    cfg.freeze = 0;
    @(posedge clk_dp iff slot_phase == LAST);
    #1 rst_dp = 0;
    wait (!store_frozen);
    wait_slots(4);
    eq("unfreeze for a FREEZE cleared in reset", n_unfreeze - unfreezes, 1);
    eq("no freeze marker for a FREEZE cleared in reset", n_freeze - freezes, 0);
    eq("released after FREEZE cleared in reset", frozen, 0);
    mark();
    launch(1, s);
    line_after(0, P, s1);
    wait_slots(P + latency());
    expect_line("first frame after FREEZE cleared in reset", s, 0, 1, 1);

    // reset while the unfreeze waits for the store (a readback runs): the
    // unfreeze is sent again and acquisition restarts once the store thaws
    cfg.freeze = 1;
    wait (store_frozen);
    wait_slots(2);
    unfreezes = n_unfreeze;
    store_unfreeze_delay = 150 * FOLD;
    cfg.freeze = 0;
    wait_slots(10);
    eq("unfreeze before the reset", n_unfreeze - unfreezes, 1);
    pulse_reset(5, 0);
    wait_slots(10);
    eq("frozen while the store holds the unfreeze", frozen, 1);
    eq("unfreeze sent again after the reset", n_unfreeze - unfreezes, 2);
    wait (!store_frozen);
    wait_slots(4);
    eq("released once the store thaws", frozen, 0);
    store_unfreeze_delay = 40;
    mark();
    launch(1, s);
    wait_slots(P + latency());
    expect_line("first frame after the held unfreeze", s, 0, 1, 1);

    // reset with a freeze pending in a frame: the frame is lost and the
    // freeze takes effect after the reset
    line_after(0, P, s1);
    wait_slots(latency() + 5);
    freezes = n_freeze;
    cfg.freeze = 1;
    wait_slots(2);
    eq("freeze pending in the frame", n_freeze - freezes, 0);
    mark();
    pulse_reset(5, 0);
    wait_slots(10);
    eq("pending freeze after the reset", n_freeze - freezes, 1);
    eq("frozen after a pending freeze", frozen, 1);
    expect_counts("frame lost with a pending freeze", 0, 0, 0, 0, 0, 0);
    cfg.freeze = 0;
    wait (store_frozen);
    wait (!store_frozen);
    wait_slots(4);
    eq("released after a pending freeze", frozen, 0);

    eq("frame starts while the store is frozen", start_store_frozen, 0);
    wait_slots(P);
  endtask

  // launch in the slot that starts now (phase 0 after the release)
  task automatic at_first_cycle(input bit with_frame, output int at_slot);
    eq("first cycle after reset is a slot start", slot_phase, 0);
    at_slot = slot;
    fork
      begin
        #(launch_delay);
        line_sync  = 1;
        frame_sync = with_frame;
        #(launch_width * SLOT_PS);
        line_sync  = 0;
        frame_sync = 0;
      end
    join_none
  endtask

  initial begin
    if (!$value$plusargs("flip=%s", flip)) flip = "";
    if (!$value$plusargs("test=%s", test)) test = "outcomes";
    cfg = '0;
    cfg.transmits_per_frame = 7'd3;
    cfg.samples_per_line    = 13'd256;
    cfg.conv_latency        = 5'd16;
    #20000;
    @(posedge clk_dp) #1 rst_dp = 0;
    wait_slots(10);

    case (test)
      "outcomes": run_outcomes();
      "latency":  run_latency();
      "first":    run_first();
      "freeze":   run_freeze();
      "disable":  run_disable();
      "dp_reset": run_dp_reset();
      "blank_window": run_blank_window();
      default: begin
        failures++;
        $display("ERROR unknown test %s", test);
      end
    endcase

    $display("tb_seq_unit %s: %0d lines, %0d frames done, %0d cut, %0d early, %0d extra, %0d short",
             test, lines.size(), done_cycles.size(), cut_cycles.size(), n_early, n_extra, n_short);
    if (failures == 0) $display("RESULT PASS checks=%0d", checks);
    else               $display("RESULT FAIL checks=%0d failures=%0d", checks, failures);
    $finish;
  end

  initial begin
    #(200000000);
    $display("RESULT FAIL time limit of 200 us");
    $finish;
  end

endmodule
