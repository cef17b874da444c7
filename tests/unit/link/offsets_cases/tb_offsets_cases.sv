// Offsets step of link training: directed cases around its compare and step cycles, checked cycle by cycle.
`timescale 1ns/1ps

module tb_offsets_cases;
  import rx_pkg::*;

  localparam int RETURN_CYCLES = 64;
  localparam int RETRY_CYCLES  = 200;
  localparam int MAX_CYCLES    = 40000;
  localparam int FRAME_START   = -1;  // trained p = 7, as on the simulated board
  localparam logic [11:0] PATTERN = 12'hB38;

  localparam int S_WAIT_CLOCK = 1;
  localparam int S_RESTART    = 2;
  localparam int S_ALIGN      = 6;
  localparam int S_CONFIG     = 7;
  localparam int S_RUN        = 8;
  localparam int S_CHECK      = 9;
  localparam int S_SWEEP      = 11;
  localparam int S_OFFSETS    = 13;

  // Lane offsets as sent at tap 0 and the DELAYF tap at which each lane's
  // data moves one bit later (FCO last). Training centres a lane half a bit
  // past an edge below tap 64, so those lanes end one bit later, and every
  // trained offset is nonzero and different, one lane per step but the
  // fifth and the last.
  localparam int BASE_OFFSET [8] = '{-4, -4, -2, -2, 1, 1, 3, 3};
  localparam int EDGE_TAP [9]    = '{70, 20, 100, 5, 64, 63, 90, 40, 80};

  logic clk = 1'b0;
  logic rst = 1'b1;
  wire  rst_train = rst;

  always #4 clk = !clk;

  logic             slot_first;
  logic [1:0]       slot_phase;
  logic             line_start;
  logic             enable;
  logic             train_start;
  logic [6:0]       cut_bits;
  logic [35:0]      fifo_data;
  logic             fifo_valid;
  logic             fifo_valid_next;
  logic             fifo_read;
  logic             phase_safe;
  logic             word_toggle;
  logic             eclk_stop;
  logic             div_reset;
  logic             word_slip;
  logic             word_reset;
  logic             delay_loadn;
  logic [8:0]       delay_move;
  logic [7:0][11:0] sample;
  logic [7:0][11:0] sample_raw;
  logic             live;
  logic             train_done;
  logic             clock_lost;
  logic             returned;
  logic             slip;
  logic             window_error;
  logic [3:0]       state_code;
  logic [3:0]       frame_position;
  logic             word_slipped;
  logic             trained;
  logic             train_error;
  logic [8:0][6:0]  lane_tap;
  logic [7:0][3:0]  lane_offset;

  link_align #(.RETURN_CYCLES(RETURN_CYCLES), .RETRY_CYCLES(RETRY_CYCLES)) u_link (.*);

  // converter, FIFO and DELAYF models
  int       frame_start = FRAME_START;
  int       cut = LINK_CUT_RESET;
  longint   bit_count;
  int       tap [9];
  logic [8:0] move_seen;

  function automatic int lane_shift(int lane);
    return (tap[lane] >= EDGE_TAP[lane]) ? 1 : 0;
  endfunction

  function automatic bit stream_bit(int lane, longint position);
    int phase;
    if (lane == 8) begin
      phase = int'((position - frame_start - lane_shift(8) + 1200) % 12);
      return phase < 6;
    end
    phase = int'((position - frame_start - BASE_OFFSET[lane] - lane_shift(lane) + 1200) % 12);
    return PATTERN[11 - phase];
  endfunction

  always @(posedge clk)
    if (rst) begin
      fifo_valid <= 1'b0;
      bit_count  <= 0;
      move_seen  <= '0;
      for (int l = 0; l < 9; l++) tap[l] <= 0;
    end else begin
      fifo_valid <= fifo_valid_next;
      if (fifo_read) bit_count <= bit_count + 4;
      move_seen <= delay_move;
      // DELAYF steps on the falling edge of MOVE and loads tap 0 while LOADN is low
      for (int l = 0; l < 9; l++)
        if (!delay_loadn)                                      tap[l] <= 0;
        else if (move_seen[l] && !delay_move[l] && tap[l] < 127) tap[l] <= tap[l] + 1;
    end

  // Cycle k runs from one rising edge to the next. Outputs are sampled and
  // inputs driven at the falling edge inside it, so a FIFO gap in cycle k is
  // set up in cycle k - 1, and a train_start pulse or a low enable in cycle
  // k reaches the control as a request or a disable in cycle k + 1.
  typedef struct packed {
    logic [3:0]      state;
    logic            train_done;
    logic            trained;
    logic            train_error;
    logic            slip;
    logic            clock_lost;
    logic            returned;
    logic            window_error;
    logic [1:0]      phase;
    logic            read;
    logic            slot_end;
    logic            gap;
    logic            request;
    logic [7:0][3:0] offset;
  } trace_t;

  trace_t trace [MAX_CYCLES];
  int     cycle = -1;

  always @(posedge clk) cycle <= rst ? -1 : cycle + 1;

  // run settings
  int gap_cycle;
  int request_cycle;
  int quiet_from;
  int quiet_to;
  int disable_from;
  int disable_to;
  int starts_left;

  // what the run has seen
  int run_entry;
  int first_run;
  int offsets_entry;
  int offsets_entries;
  int slot_ends;
  int compare_at [11];
  int trainings_compared;
  int lost_at;
  logic [3:0] first_position;

  always @(negedge clk)
    if (rst || cycle < 0) begin
      slot_phase      = 2'd2;
      slot_first      = 1'b0;
      line_start      = 1'b0;
      enable          = 1'b0;
      train_start     = 1'b0;
      cut_bits        = 7'(cut);
      fifo_valid_next = 1'b1;
      phase_safe      = 1'b1;
      word_toggle     = 1'b0;
    end else if (cycle < MAX_CYCLES) begin
      trace_t now;

      now              = '0;
      now.state        = state_code;
      now.train_done   = train_done;
      now.trained      = trained;
      now.train_error  = train_error;
      now.slip         = slip;
      now.clock_lost   = clock_lost;
      now.returned     = returned;
      now.window_error = window_error;
      now.read         = fifo_read;
      now.offset       = lane_offset;
      now.gap          = !fifo_valid;
      now.slot_end     = cycle > 0 && trace[cycle-1].phase == 2'd2 && trace[cycle-1].read;

      // S_RUN entries start trainings
      if (state_code == 4'(S_RUN) && (cycle == 0 || trace[cycle-1].state != 4'(S_RUN))) begin
        run_entry = cycle;
        if (first_run < 0) begin
          first_run      = cycle;
          first_position = frame_position;
        end
      end

      // offsets entry and its compares, every fourth slot end after the first cycle
      if (state_code == 4'(S_OFFSETS) && (cycle == 0 || trace[cycle-1].state != 4'(S_OFFSETS))) begin
        offsets_entry = cycle;
        offsets_entries++;
        slot_ends = 0;
        for (int k = 0; k <= 10; k++) compare_at[k] = -1;
      end else if (state_code == 4'(S_OFFSETS) && now.slot_end && slot_ends < 40) begin
        slot_ends++;
        if (slot_ends % 4 == 0) compare_at[slot_ends / 4] = cycle;
        if (slot_ends == 40) trainings_compared++;
      end

      if (clock_lost && lost_at < 0) lost_at = cycle;

      // stimulus for this cycle
      slot_phase  = 2'(cycle % 3);
      slot_first  = slot_phase == 2'd0;
      line_start  = slot_first && (cycle / 3) % 8 == 0;
      enable      = !(cycle + 1 >= disable_from && cycle + 1 < disable_to);
      train_start = cycle == request_cycle;
      if (starts_left > 0 && state_code == 4'(S_RUN) && cycle == run_entry + 30) begin
        train_start = 1'b1;
        starts_left--;
      end
      if (cycle < quiet_from || cycle >= quiet_to) word_toggle = !word_toggle;
      fifo_valid_next = cycle + 1 != gap_cycle;
      for (int l = 0; l < 9; l++)
        for (int b = 0; b < 4; b++) fifo_data[4*l + 3 - b] = stream_bit(l, bit_count + b);

      now.phase     = slot_phase;
      now.request   = train_start;
      trace[cycle]  = now;
    end

  // checks
  string case_name;
  int    failures = 0;
  int    checks = 0;
  int    case_failures;

  function automatic bit pick(trace_t t, string name);
    if (name == "train_done")   return t.train_done;
    if (name == "trained")      return t.trained;
    if (name == "train_error")  return t.train_error;
    if (name == "slip")         return t.slip;
    if (name == "clock_lost")   return t.clock_lost;
    if (name == "returned")     return t.returned;
    if (name == "window_error") return t.window_error;
    $display("ERROR unknown signal %s", name);
    return 1'bx;
  endfunction

  // a cycle named from its origin, such as n+3 or E-1
  function automatic string at(string label, int k);
    return (k < 0) ? $sformatf("%s%0d", label, k) : $sformatf("%s+%0d", label, k);
  endfunction

  task automatic fail(string what);
    failures++;
    case_failures++;
    $display("CHECK FAIL %s: %s", case_name, what);
  endtask

  task automatic expect_state(int origin, string label, int from, int to, int code);
    checks++;
    for (int k = from; k <= to; k++)
      if (trace[origin + k].state != 4'(code)) begin
        fail($sformatf("state_code in %s is %0d, expected %0d from %s to %s", at(label, k),
                       trace[origin + k].state, code, at(label, from), at(label, to)));
        return;
      end
  endtask

  task automatic expect_level(int origin, string label, string name, int from, int to, bit value);
    checks++;
    for (int k = from; k <= to; k++)
      if (pick(trace[origin + k], name) !== value) begin
        fail($sformatf("%s in %s is %0d, expected %0d from %s to %s", name, at(label, k),
                       pick(trace[origin + k], name), value, at(label, from), at(label, to)));
        return;
      end
  endtask

  // a pulse high only in origin + when inside the window, or never with when = NONE
  localparam int NONE = -100000;

  task automatic expect_pulse(int origin, string label, string name, int from, int to, int when);
    checks++;
    for (int k = from; k <= to; k++)
      if (pick(trace[origin + k], name) !== (k == when)) begin
        if (when == NONE)
          fail($sformatf("%s high in %s, expected low from %s to %s", name, at(label, k), at(label, from),
                         at(label, to)));
        else
          fail($sformatf("%s is %0d in %s, expected high only in %s", name,
                         pick(trace[origin + k], name), at(label, k), at(label, when)));
        return;
      end
  endtask

  task automatic expect_offsets(int origin, string label, int from, int to, logic [7:0][3:0] value);
    checks++;
    for (int k = from; k <= to; k++)
      if (trace[origin + k].offset !== value) begin
        fail($sformatf("lane_offset in %s is %h, expected %h from %s to %s", at(label, k),
                       trace[origin + k].offset, value, at(label, from), at(label, to)));
        return;
      end
  endtask

  task automatic show_trace(int origin, string label, int from, int to);
    $display("trace of %s, cycles from %s", case_name, label);
    $display("  cycle     state phase read slot_end gap request train_done trained train_error slip clock_lost returned lane_offset");
    for (int k = from; k <= to; k++)
      if (origin + k >= 0 && origin + k < MAX_CYCLES)
        $display("  %-6s  %5d %5d %4d %8d %3d %7d %10d %7d %11d %4d %10d %8d %h", at(label, k), trace[origin + k].state,
                 trace[origin + k].phase, trace[origin + k].read, trace[origin + k].slot_end, trace[origin + k].gap,
                 trace[origin + k].request, trace[origin + k].train_done, trace[origin + k].trained,
                 trace[origin + k].train_error, trace[origin + k].slip, trace[origin + k].clock_lost,
                 trace[origin + k].returned, trace[origin + k].offset);
  endtask

  // trained offsets, and the offsets after the steps up to try_offset last_try
  function automatic int trained_offset(int lane);
    return BASE_OFFSET[lane] + ((EDGE_TAP[lane] < 64) ? 1 : 0);
  endfunction

  function automatic logic [7:0][3:0] offsets_through(int last_try);
    logic [7:0][3:0] value;
    for (int d = 0; d < 8; d++) value[d] = (trained_offset(d) <= last_try) ? 4'(trained_offset(d)) : 4'd0;
    return value;
  endfunction

  // the offsets in cycle origin + k as the steps store them, each in the cycle after its step cycle
  task automatic expect_steps(int origin, string label, int from, int to, int last_step);
    checks++;
    for (int k = from; k <= to; k++) begin
      logic [7:0][3:0] value;
      value = '0;
      for (int step = 1; step <= last_step; step++)
        if (origin + k >= compare_at[step] + 2) value = offsets_through(step - 5);
      if (trace[origin + k].offset !== value) begin
        fail($sformatf("lane_offset in %s is %h, expected %h as the steps store them", at(label, k),
                       trace[origin + k].offset, value));
        return;
      end
    end
  endtask

  // run control
  task automatic start_run(string name, int gap, int request, int quiet, int starts,
                           int disable_at = NONE, int disable_cycles = 1, int frame = FRAME_START,
                           int cut_at = LINK_CUT_RESET);
    case_name     = name;
    case_failures = 0;
    @(posedge clk);
    #1;
    rst                = 1'b1;
    gap_cycle          = gap;
    request_cycle      = request;
    quiet_from         = quiet;
    quiet_to           = (quiet == NONE) ? NONE : quiet + 40;
    disable_from       = disable_at;
    disable_to         = disable_at + disable_cycles;
    frame_start        = frame;
    cut                = cut_at;
    starts_left        = starts;
    run_entry          = -1;
    first_run          = -1;
    offsets_entry      = -1;
    offsets_entries    = 0;
    slot_ends          = 0;
    trainings_compared = 0;
    lost_at            = -1;
    for (int k = 0; k <= 10; k++) compare_at[k] = -1;
    for (int k = 0; k < MAX_CYCLES; k++) trace[k] = '0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
  endtask

  task automatic run_until_compared(int trainings);
    while (trainings_compared < trainings && cycle < MAX_CYCLES - 400) @(posedge clk);
    if (trainings_compared < trainings)
      fail($sformatf("%0d trainings reached their last compare by cycle %0d, expected %0d", trainings_compared,
                     cycle, trainings));
  endtask

  task automatic run_to(int last);
    while (cycle < last && cycle < MAX_CYCLES - 2) @(posedge clk);
  endtask

  task automatic end_case(int origin, string label, int from, int to);
    show_trace(origin, label, from, to);
    if (case_failures == 0) $display("CASE PASS %s", case_name);
    else                    $display("CASE FAIL %s with %0d failures", case_name, case_failures);
  endtask

  // Where the unperturbed training puts its events. The runs after it repeat
  // its stimulus exactly up to their own disturbance.
  int nominal_entry;
  int nominal_compare [11];
  int nominal_last;
  int lost_delay;
  logic [3:0] nominal_position;

  task automatic locate();
    start_run("locate", NONE, NONE, NONE, 1);
    run_until_compared(1);
    nominal_entry = offsets_entry;
    for (int k = 0; k <= 10; k++) nominal_compare[k] = compare_at[k];
    nominal_last     = compare_at[10];
    nominal_position = first_position;

    // a clock stop in S_RUN gives the delay from the stopped toggle to the decision
    while (!(state_code == 4'(S_RUN) && cycle > nominal_last + 40) && cycle < nominal_last + 400) @(posedge clk);
    quiet_from = cycle + 20;
    quiet_to   = quiet_from + 40;
    run_to(quiet_from + 40);
    if (lost_at < 0) fail("no clock_lost after the toggle stopped in S_RUN");
    lost_delay = lost_at - 1 - quiet_from;
    $display("located: S_OFFSETS entry %0d, last compare %0d, position %0d, loss decided %0d cycles after the toggle stops",
             nominal_entry, nominal_last, nominal_position, lost_delay);
  endtask

  // the outcome of a successful training whose last compare is in cycle n
  task automatic expect_training(int entry, int n, string label, int hold);
    expect_state(entry, "E", -1, -1, S_ALIGN);
    expect_state(n, label, entry - n, 2, S_OFFSETS);
    expect_state(n, label, 3, 20, S_CONFIG);
    expect_state(n, label, 21, 21 + hold, S_RUN);
    expect_level(n, label, "train_done", entry - n, 1, 1'b0);
    expect_level(n, label, "train_done", 2, 21 + hold, 1'b1);
    expect_level(n, label, "trained", 2, 21 + hold, 1'b1);
    expect_level(n, label, "train_error", 2, 21 + hold, 1'b0);
    expect_steps(n, label, entry - n, 21 + hold, 9);
    foreach (compare_at[k])
      if (k >= 1 && compare_at[k] < 0) fail($sformatf("compare %0d not found", k));
    foreach (EDGE_TAP[l]) begin
      int centre;
      centre = (EDGE_TAP[l] < 64) ? EDGE_TAP[l] + 42 : EDGE_TAP[l] - 42;
      checks++;
      if (lane_tap[l] != 7'(centre))
        fail($sformatf("lane_tap[%0d] is %0d, expected %0d", l, lane_tap[l], centre));
    end
  endtask

  task automatic no_events(int origin, string label, int from, int to);
    expect_pulse(origin, label, "slip", from, to, NONE);
    expect_pulse(origin, label, "clock_lost", from, to, NONE);
    expect_pulse(origin, label, "window_error", from, to, NONE);
    expect_pulse(origin, label, "returned", from, to, NONE);
  endtask

  // S_CHECK for an event seen in cycle origin + seen
  task automatic expect_check(int origin, string label, int seen, string event_name);
    expect_state(origin, label, seen + 2, seen + 19, S_CHECK);
    expect_state(origin, label, seen + 20, seen + 20, S_RESTART);
    expect_pulse(origin, label, event_name, seen - 2, seen + 24, seen + 19);
  endtask

  // After a loss the clock returns, and the link realigns with the offsets
  // as the training left them.
  task automatic expect_return(int origin, string label, int from, bit done, logic [7:0][3:0] offsets);
    int returns;
    while (!(state_code == 4'(S_RUN) && cycle > origin) && cycle < origin + 3000) @(posedge clk);
    run_to(cycle + 5);
    checks++;
    if (state_code != 4'(S_RUN)) fail("no return to S_RUN after the clock came back");
    returns = 0;
    for (int k = origin; k < cycle; k++) returns += int'(trace[k].returned);
    checks++;
    if (returns != 1) fail($sformatf("%0d returned pulses after the loss, expected 1", returns));
    expect_level(origin, label, "train_done", from, cycle - origin, done);
    expect_level(origin, label, "trained", from, cycle - origin, done);
    expect_level(origin, label, "train_error", from, cycle - origin, 1'b0);
    expect_offsets(origin, label, from, cycle - origin, offsets);
    checks++;
    if (frame_position != nominal_position)
      fail($sformatf("frame_position %0d after the return, expected %0d", frame_position, nominal_position));
  endtask

  // cases
  task automatic case_nominal();
    int n;
    start_run("nominal", NONE, NONE, NONE, 1);
    run_until_compared(1);
    n = compare_at[10];
    run_to(n + 80);
    expect_training(offsets_entry, n, "n", 59);
    no_events(n, "n", offsets_entry - n, 80);
`ifdef OFFSETS_CASES_FAULT
    // bad expectation on purpose: S_CONFIG from the cycle after the step
    expect_state(n, "n", 2, 2, S_CONFIG);
`endif
    end_case(n, "n", -4, 24);
  endtask

  // FIFO gaps that send a training to S_CHECK: in the move cycle from
  // S_ALIGN to S_OFFSETS, in the first cycle of S_OFFSETS, and in the
  // compare and step cycles of step 6 (try_offset 1)
  task automatic case_slip_in_training();
    int e;
    int c;
    int n;
    e = nominal_entry;
    c = nominal_compare[6];

    // the gap is carried into S_OFFSETS, and the link trains again after it
    start_run("gap_before_offsets", e - 1, NONE, NONE, 2);
    run_to(e + 40);
    expect_state(e, "E", -3, -1, S_ALIGN);
    expect_state(e, "E", 0, 1, S_OFFSETS);
    expect_check(e, "E", 0, "slip");
    expect_pulse(e, "E", "clock_lost", -3, 40, NONE);
    expect_level(e, "E", "train_done", -3, 40, 1'b0);
    expect_level(e, "E", "trained", -3, 40, 1'b0);
    expect_level(e, "E", "train_error", -3, 40, 1'b0);
    expect_offsets(e, "E", -3, 40, '0);
    show_trace(e, "E", -4, 22);
    run_until_compared(1);
    n = compare_at[10];
    run_to(n + 60);
    if (offsets_entries != 2) fail($sformatf("%0d entries into S_OFFSETS, expected 2", offsets_entries));
    expect_training(offsets_entry, n, "n", 39);
    no_events(n, "n", offsets_entry - n, 60);
    end_case(n, "n", -4, 24);

    start_run("gap_first_cycle", e, NONE, NONE, 1);
    run_to(e + 40);
    expect_state(e, "E", -3, -1, S_ALIGN);
    expect_state(e, "E", 0, 1, S_OFFSETS);
    expect_check(e, "E", 0, "slip");
    expect_pulse(e, "E", "clock_lost", -3, 40, NONE);
    expect_level(e, "E", "train_done", -3, 40, 1'b0);
    expect_level(e, "E", "trained", -3, 40, 1'b0);
    expect_level(e, "E", "train_error", -3, 40, 1'b0);
    expect_offsets(e, "E", -3, 40, '0);
    end_case(e, "E", -4, 22);

    start_run("gap_middle_compare", c, NONE, NONE, 1);
    run_to(c + 40);
    expect_state(c, "c6", e - c, 1, S_OFFSETS);
    expect_check(c, "c6", 0, "slip");
    expect_pulse(c, "c6", "clock_lost", e - c, 40, NONE);
    expect_steps(c, "c6", e - c, 40, 5);
    expect_level(c, "c6", "train_done", e - c, 40, 1'b0);
    expect_level(c, "c6", "trained", e - c, 40, 1'b0);
    expect_level(c, "c6", "train_error", e - c, 40, 1'b0);
    end_case(c, "c6", -4, 22);

    start_run("gap_middle_step", c + 1, NONE, NONE, 1);
    run_to(c + 40);
    expect_state(c, "c6", e - c, 2, S_OFFSETS);
    expect_check(c, "c6", 1, "slip");
    expect_pulse(c, "c6", "clock_lost", e - c, 40, NONE);
    expect_steps(c, "c6", e - c, 40, 6);
    expect_level(c, "c6", "train_done", e - c, 40, 1'b0);
    expect_level(c, "c6", "trained", e - c, 40, 1'b0);
    expect_level(c, "c6", "train_error", e - c, 40, 1'b0);
    end_case(c, "c6", -4, 23);
  endtask

  // FIFO gaps in the compare and the step cycle of the last step
  task automatic case_gaps_last_step();
    int n;
    n = nominal_last;

    start_run("gap_last_compare", n, NONE, NONE, 1);
    run_to(n + 40);
    expect_state(n, "n", nominal_entry - n, 1, S_OFFSETS);
    expect_check(n, "n", 0, "slip");
    expect_pulse(n, "n", "clock_lost", nominal_entry - n, 40, NONE);
    expect_steps(n, "n", nominal_entry - n, 40, 9);
    expect_level(n, "n", "train_done", nominal_entry - n, 40, 1'b0);
    expect_level(n, "n", "trained", nominal_entry - n, 40, 1'b0);
    expect_level(n, "n", "train_error", nominal_entry - n, 40, 1'b0);
    end_case(n, "n", -4, 22);

    // The gap is not counted, so S_CONFIG follows, and the word it cost
    // moves the frame, which S_RUN's frame check finds once the plan is set
    // in its cycle 6 and the held samples follow it a slot later.
    start_run("gap_last_step", n + 1, NONE, NONE, 1);
    run_to(n + 120);
    expect_state(n, "n", nominal_entry - n, 2, S_OFFSETS);
    expect_state(n, "n", 3, 20, S_CONFIG);
    expect_level(n, "n", "train_done", nominal_entry - n, 1, 1'b0);
    expect_level(n, "n", "train_done", 2, 120, 1'b1);
    expect_level(n, "n", "trained", 2, 120, 1'b1);
    expect_level(n, "n", "train_error", 2, 120, 1'b0);
    expect_steps(n, "n", nominal_entry - n, 120, 9);
    begin
      int check_entry;
      check_entry = -1;
      for (int k = n + 21; k < n + 120 && check_entry < 0; k++)
        if (trace[k].state == 4'(S_CHECK)) check_entry = k;
      checks++;
      if (check_entry < 0)
        fail("no S_CHECK after S_RUN, expected the frame check to see the lost word");
      else begin
        $display("gap_last_step: S_CHECK entered in %s", at("n", check_entry - n));
        if (check_entry > n + 21 + 6 + 3 + 6)
          fail($sformatf("S_CHECK entered in %s, later than two slots after the plan in n+27", at("n", check_entry - n)));
        expect_state(n, "n", 21, check_entry - n - 1, S_RUN);
        expect_state(check_entry, "check", 0, 17, S_CHECK);
        expect_pulse(check_entry, "check", "slip", -2, 22, 17);
      end
      expect_pulse(n, "n", "clock_lost", nominal_entry - n, 120, NONE);
    end
    end_case(n, "n", -4, 36);
  endtask

  // Lost clock decided in the compare cycle of the last step, in its step
  // cycle, and first seen in the move cycle into S_CONFIG. The step is
  // taken in each, so the training is done.
  task automatic case_loss_last_step();
    int n;
    n = nominal_last;

    start_run("loss_compare", NONE, NONE, n - lost_delay, 1);
    run_to(n + 40);
    if (compare_at[10] != n) fail($sformatf("last compare in cycle %0d, located in %0d", compare_at[10], n));
    expect_state(n, "n", nominal_entry - n, 1, S_OFFSETS);
    expect_state(n, "n", 2, 40, S_WAIT_CLOCK);
    expect_pulse(n, "n", "clock_lost", nominal_entry - n, 40, 1);
    expect_pulse(n, "n", "slip", nominal_entry - n, 40, NONE);
    expect_level(n, "n", "train_done", nominal_entry - n, 1, 1'b0);
    expect_level(n, "n", "train_done", 2, 40, 1'b1);
    expect_level(n, "n", "trained", 2, 40, 1'b1);
    expect_level(n, "n", "train_error", 2, 40, 1'b0);
    expect_steps(n, "n", nominal_entry - n, 40, 9);
    show_trace(n, "n", -12, 6);
    expect_return(n, "n", 2, 1'b1, offsets_through(4));
    end_case(n, "n", -4, 24);

    // the loss wins over the branch to S_CONFIG decided with it
    start_run("loss_step", NONE, NONE, n + 1 - lost_delay, 1);
    run_to(n + 40);
    expect_state(n, "n", nominal_entry - n, 2, S_OFFSETS);
    expect_state(n, "n", 3, 40, S_WAIT_CLOCK);
    expect_pulse(n, "n", "clock_lost", nominal_entry - n, 40, 2);
    expect_pulse(n, "n", "slip", nominal_entry - n, 40, NONE);
    expect_level(n, "n", "train_done", nominal_entry - n, 1, 1'b0);
    expect_level(n, "n", "train_done", 2, 40, 1'b1);
    expect_level(n, "n", "trained", 2, 40, 1'b1);
    expect_level(n, "n", "train_error", 2, 40, 1'b0);
    expect_steps(n, "n", nominal_entry - n, 40, 9);
    show_trace(n, "n", -12, 6);
    expect_return(n, "n", 2, 1'b1, offsets_through(4));
    end_case(n, "n", -4, 24);

    // a quiet DCO in the move cycle is seen again in S_CONFIG
    start_run("loss_config_move", NONE, NONE, n + 2 - lost_delay, 1);
    run_to(n + 40);
    expect_state(n, "n", nominal_entry - n, 2, S_OFFSETS);
    expect_state(n, "n", 3, 4, S_CONFIG);
    expect_state(n, "n", 5, 40, S_WAIT_CLOCK);
    expect_pulse(n, "n", "clock_lost", nominal_entry - n, 40, 4);
    expect_pulse(n, "n", "slip", nominal_entry - n, 40, NONE);
    expect_level(n, "n", "train_done", nominal_entry - n, 1, 1'b0);
    expect_level(n, "n", "train_done", 2, 40, 1'b1);
    expect_level(n, "n", "trained", 2, 40, 1'b1);
    expect_level(n, "n", "train_error", 2, 40, 1'b0);
    expect_steps(n, "n", nominal_entry - n, 40, 9);
    show_trace(n, "n", -12, 6);
    expect_return(n, "n", 2, 1'b1, offsets_through(4));
    end_case(n, "n", -4, 24);
  endtask

  // Lost clock decided in the compare cycle of step 6, whose step is still
  // taken, and in the cycle before, whose move cancels it. The link realigns
  // with the offsets the steps stored and 0 on the other lanes.
  task automatic case_loss_middle_step();
    int c;
    int e;
    c = nominal_compare[6];
    e = nominal_entry;

    start_run("loss_middle_compare", NONE, NONE, c - lost_delay, 1);
    run_to(c + 40);
    expect_state(c, "c6", e - c, 1, S_OFFSETS);
    expect_state(c, "c6", 2, 40, S_WAIT_CLOCK);
    expect_pulse(c, "c6", "clock_lost", e - c, 40, 1);
    expect_steps(c, "c6", e - c, 40, 6);
    expect_level(c, "c6", "train_done", e - c, 40, 1'b0);
    show_trace(c, "c6", -12, 6);
    expect_return(c, "c6", 2, 1'b0, offsets_through(1));
    end_case(c, "c6", -4, 12);

    start_run("loss_middle_before", NONE, NONE, c - 1 - lost_delay, 1);
    run_to(c + 40);
    expect_state(c, "c6", e - c, 0, S_OFFSETS);
    expect_state(c, "c6", 1, 40, S_WAIT_CLOCK);
    expect_pulse(c, "c6", "clock_lost", e - c, 40, 0);
    expect_steps(c, "c6", e - c, 40, 5);
    expect_level(c, "c6", "train_done", e - c, 40, 1'b0);
    show_trace(c, "c6", -12, 6);
    expect_return(c, "c6", 2, 1'b0, offsets_through(0));
    end_case(c, "c6", -4, 12);
  endtask

  // A train_start pulse in cycle n + j reaches the control as a request in
  // n + j + 1. The last step leaves train_done low under a request latched
  // up to the compare cycle, a request in the step cycle clears it after
  // the step, and later ones clear it in the cycle after their own.
  task automatic case_train_request_last_step();
    int n;
    n = nominal_last;
    for (int j = -2; j <= 3; j++) begin
      int request;
      request = j + 1;
      start_run($sformatf("request_%s", at("n", request)), NONE, n + j, NONE, 1);
      run_to(n + 40);
      if (compare_at[10] != n) fail($sformatf("last compare in cycle %0d, located in %0d", compare_at[10], n));
      expect_state(n, "n", nominal_entry - n, 2, S_OFFSETS);
      expect_state(n, "n", 3, 20, S_CONFIG);
      expect_state(n, "n", 21, 22, S_RUN);
      expect_state(n, "n", 23, 40, S_SWEEP);
      expect_level(n, "n", "trained", 2, 40, 1'b1);
      expect_level(n, "n", "train_error", 2, 40, 1'b0);
      expect_steps(n, "n", nominal_entry - n, 40, 9);
      expect_level(n, "n", "train_done", nominal_entry - n, 1, 1'b0);
      if (request <= 1) expect_level(n, "n", "train_done", 2, 40, 1'b0);
      else begin
        expect_level(n, "n", "train_done", 2, request, 1'b1);
        expect_level(n, "n", "train_done", request + 1, 40, 1'b0);
      end
      no_events(n, "n", nominal_entry - n, 40);
      end_case(n, "n", -4, 24);
    end
  endtask

  // A disable in cycle m, one cycle or 30 long, from the cycle before the
  // last compare to the first cycle of S_CONFIG. It moves the link to S_OFF
  // at once, and S_OFF takes the branch to S_WAIT_CLOCK once the enable is
  // back. A disable up to the compare cycle cancels the last step, one in
  // the step cycle keeps its loads and cancels its branch to S_CONFIG.
  task automatic case_disable_last_step();
    int n;
    n = nominal_last;
    for (int length = 1; length <= 30; length += 29)
      for (int m = -1; m <= 3; m++) begin
        bit done;
        done = m >= 1;
        start_run($sformatf("disable_%s_for_%0d", at("n", m), length), NONE, NONE, NONE, 1, n + m, length);
        run_to(n + m + length + 40);
        if (m <= 2) expect_state(n, "n", nominal_entry - n, m, S_OFFSETS);
        else begin
          expect_state(n, "n", nominal_entry - n, 2, S_OFFSETS);
          expect_state(n, "n", 3, m, S_CONFIG);
        end
        expect_state(n, "n", m + 1, m + length + 1, 0);
        expect_state(n, "n", m + length + 2, m + length + 10, S_WAIT_CLOCK);
        expect_steps(n, "n", nominal_entry - n, m + length + 10, 9);
        expect_level(n, "n", "train_done", nominal_entry - n, 1, 1'b0);
        expect_level(n, "n", "train_done", 2, m + length + 10, done);
        expect_level(n, "n", "trained", 2, m + length + 10, done);
        expect_level(n, "n", "train_error", nominal_entry - n, m + length + 10, 1'b0);
        no_events(n, "n", nominal_entry - n, m + length + 10);
        end_case(n, "n", -4, m + length + 4);
      end
  endtask

  // S_OFFSETS entered in each slot phase, the frame moved bit by bit and
  // the cut moved with it for p = 2 and 3 (w = 6 and 7). A slot end in the
  // first cycle of S_OFFSETS is not counted.
  task automatic case_first_compare();
    int       positions [4] = '{2, 3, 6, 8};
    bit [2:0] phases;
    phases = '0;
    foreach (positions[i]) begin
      int n;
      int p;
      p = positions[i];
      start_run($sformatf("first_compare_p%0d", p), NONE, NONE, NONE, 1, NONE, 1, p - 8,
                (p < 4) ? 44 : LINK_CUT_RESET);
      run_until_compared(1);
      n = compare_at[10];
      run_to(n + 60);
      $display("%s: S_OFFSETS entered in slot phase %0d, slot end in that cycle %0d, first compare in %s",
               case_name, trace[offsets_entry].phase, trace[offsets_entry].slot_end,
               at("E", compare_at[1] - offsets_entry));
      phases[trace[offsets_entry].phase] = 1'b1;
      checks++;
      if (frame_position != 4'(p)) fail($sformatf("frame_position %0d, expected %0d", frame_position, p));
      expect_training(offsets_entry, n, "n", 39);
      no_events(n, "n", offsets_entry - n, 60);
      end_case(offsets_entry, "E", -2, 14);
    end
    checks++;
    if (phases != 3'b111) fail($sformatf("S_OFFSETS entered only in slot phases %b", phases));
  endtask

  string which;

  initial begin
    if (!$value$plusargs("case=%s", which)) which = "all";
    locate();
    if (failures != 0) begin
      $display("RESULT FAIL checks=%0d failures=%0d, the cases could not be located", checks, failures);
      $finish;
    end
    if (which == "nominal" || which == "all")                 case_nominal();
    if (which == "slip_in_training" || which == "all")        case_slip_in_training();
    if (which == "gaps_last_step" || which == "all")          case_gaps_last_step();
    if (which == "loss_last_step" || which == "all")          case_loss_last_step();
    if (which == "loss_middle_step" || which == "all")        case_loss_middle_step();
    if (which == "train_request_last_step" || which == "all") case_train_request_last_step();
    if (which == "disable_last_step" || which == "all")       case_disable_last_step();
    if (which == "first_compare" || which == "all")           case_first_compare();
    if (checks == 0) $display("RESULT FAIL no case named %s", which);
    else if (failures == 0) $display("RESULT PASS checks=%0d", checks);
    else                    $display("RESULT FAIL checks=%0d failures=%0d", checks, failures);
    $finish;
  end

endmodule
