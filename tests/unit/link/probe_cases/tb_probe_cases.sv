// FCO probe on untrained taps: directed cases with FCO flicker, frame moves and FIFO gaps.
`timescale 1ns/1ps

module tb_probe_cases;
  import rx_pkg::*;

  localparam int RETURN_CYCLES  = 64;
  localparam int RETRY_CYCLES   = 200;
  localparam int MAX_CYCLES     = 40000;
  localparam int FRAME_START    = 7;
  localparam int BIT_TAPS       = 83;
  localparam int FLICKER_TAPS   = 4;
  localparam int HALF_BIT       = 42;
  localparam int PROBE_COMPARES = 64;
  localparam int PROBE_ENDS     = PROBE_COMPARES + 2;
  localparam int CENTER_CYCLES  = 522;
  localparam logic [11:0] PATTERN = 12'hB38;

  // A probe's branch starts its new state two cycles after the slot end
  // that decides it at the earliest, as every decision takes two cycles.
  // The chapter gives no exact cycle for it, so up to two slots are allowed.
  localparam int DECIDE_EARLIEST = 2;
  localparam int DECIDE_SLACK    = 6;

  localparam int S_RESTART = 2;
  localparam int S_FILL    = 5;
  localparam int S_ALIGN   = 6;
  localparam int S_CONFIG  = 7;
  localparam int S_RUN     = 8;
  localparam int S_CHECK   = 9;
  localparam int S_SWEEP   = 11;
  localparam int S_CENTER  = 12;
  localparam int S_OFFSETS = 13;
  localparam int S_PROBE   = 14;

  localparam int NONE    = -100000;
  localparam int NO_EDGE = 1000;

  // lane offsets at tap 0, as on the simulated board up to a few bits
  localparam int BASE_OFFSET [8] = '{-3, -2, -1, 0, 0, 1, 2, 3};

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

  // Converter and DELAYF models, as in the sweep cases. A lane's data moves
  // one bit later at each of its edges, every BIT_TAPS taps from its first
  // edge, and a lane with its edge at NO_EDGE never moves. For FLICKER_TAPS
  // taps from each edge of a flickering lane every bit takes either of its
  // two places, drawn afresh for each bit of the stream. A frame move makes
  // the converter repeat one bit in every lane. A flipped slot has the first
  // high FCO bit of its frame read low, so exactly that frame's boundary
  // comes a bit late.
  int       edge_at [9];
  bit [8:0] flicker;
  longint   move_from;
  int       lag;
  bit       fifo_open;
  int       tap [9];
  logic [8:0] move_seen;
  int       flip_slot;
  int       flips;

  function automatic bit flicker_bit(int lane, longint position);
    int unsigned h;
    h = 32'(position) * 32'h9E3779B1 ^ 32'(lane + 1) * 32'h85EBCA6B;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB352D;
    h = h ^ (h >> 15);
    return h[3];
  endfunction

  function automatic int delay_shift(int lane, longint position);
    int shift;
    int at;
    shift = 0;
    for (int k = 0; edge_at[lane] + k * BIT_TAPS <= tap[lane]; k++) begin
      at = edge_at[lane] + k * BIT_TAPS;
      if (flicker[lane] && tap[lane] < at + FLICKER_TAPS) shift += int'(!flicker_bit(lane, position));
      else                                                shift++;
    end
    return shift;
  endfunction

  function automatic bit stream_bit(int lane, longint position);
    int phase;
    int late;
    late = delay_shift(lane, position) + ((move_from >= 0 && position >= move_from) ? 1 : 0);
    if (lane == 8) begin
      phase = int'((position - FRAME_START - late + 1200) % 12);
      return phase < 6;
    end
    phase = int'((position - FRAME_START - BASE_OFFSET[lane] - late + 1200) % 12);
    return PATTERN[11 - phase];
  endfunction

  always @(posedge clk)
    if (rst) begin
      fifo_valid <= 1'b0;
      lag        <= 0;
      move_seen  <= '0;
      for (int l = 0; l < 9; l++) tap[l] <= 0;
    end else begin
      fifo_valid <= fifo_valid_next;
      if (word_reset)              lag <= 0;
      else if (cycle == gap_cycle) lag <= lag + 1;
      move_seen <= delay_move;
      // DELAYF steps on the falling edge of MOVE and loads tap 0 while LOADN is low
      for (int l = 0; l < 9; l++)
        if (!delay_loadn)                                      tap[l] <= 0;
        else if (move_seen[l] && !delay_move[l] && tap[l] < 127) tap[l] <= tap[l] + 1;
    end

  // FCO's slot word as read, the 12 bits that the control compares
  logic [11:0] fco_read;

  always @(posedge clk)
    if (!rst && fifo_read) fco_read <= {fco_read[7:0], fifo_data[35:32]};

  // Cycle k runs from one rising edge to the next. Outputs are sampled and
  // inputs driven at the falling edge inside it, so a FIFO gap in cycle k is
  // set up in cycle k - 1. A slot end is marked in the cycle after the
  // slot's last word was read, when all 12 bits are in.
  typedef struct packed {
    logic [3:0]      state;
    logic            train_done;
    logic            trained;
    logic            train_error;
    logic            slip;
    logic            clock_lost;
    logic            returned;
    logic            window_error;
    logic            read;
    logic            slot_end;
    logic            gap;
    logic [11:0]     fco_word;
    logic [6:0]      fco_tap;
    logic [6:0]      data_tap_low;
    logic [6:0]      data_tap_high;
    logic [6:0]      fco_shown;
    logic [6:0]      data_shown_high;
    logic [7:0][3:0] offset;
  } trace_t;

  trace_t trace [MAX_CYCLES];
  int     cycle = -1;

  always @(posedge clk) cycle <= rst ? -1 : cycle + 1;

  // run settings
  int move_compare;
  int move_at;
  int flip_compare;
  int move_align_after;
  int gap_probe_after;
  int gap_cycle;
  int gap_sweep_tap;
  int gap_run;
  int starts_left;
  int fill_phase = 1;

  // what the run has seen
  int run_entry;
  int run_entries;
  int probe_entry;
  int align_entry;
  int sweep_entry;

  always @(negedge clk)
    if (rst || cycle < 0) begin
      slot_phase      = 2'd2;
      slot_first      = 1'b0;
      line_start      = 1'b0;
      enable          = 1'b0;
      train_start     = 1'b0;
      cut_bits        = 7'(LINK_CUT_RESET);
      fifo_valid_next = 1'b1;
      phase_safe      = 1'b1;
      word_toggle     = 1'b0;
    end else if (cycle < MAX_CYCLES) begin
      trace_t now;
      int     first_end;
      longint position;

      // the word read in cycle k holds the converter's bits from 4 k on,
      // less a word for each gap since the FIFO was last reset
      position = 4 * longint'(cycle - lag);

      now                 = '0;
      now.state           = state_code;
      now.train_done      = train_done;
      now.trained         = trained;
      now.train_error     = train_error;
      now.slip            = slip;
      now.clock_lost      = clock_lost;
      now.returned        = returned;
      now.window_error    = window_error;
      now.read            = fifo_read;
      now.gap             = !fifo_valid;
      now.slot_end        = cycle > 0 && trace[cycle-1].read && cycle % 3 == 0;
      now.fco_word        = fco_read;
      now.fco_tap         = 7'(tap[8]);
      now.data_tap_low    = 7'(tap[0]);
      now.data_tap_high   = 7'(tap[0]);
      now.fco_shown       = lane_tap[8];
      now.data_shown_high = lane_tap[0];
      now.offset          = lane_offset;
      for (int l = 1; l < 8; l++) begin
        if (7'(tap[l]) < now.data_tap_low)       now.data_tap_low = 7'(tap[l]);
        if (7'(tap[l]) > now.data_tap_high)      now.data_tap_high = 7'(tap[l]);
        if (lane_tap[l] > now.data_shown_high)   now.data_shown_high = lane_tap[l];
      end

      if (state_code == 4'(S_RUN) && (cycle == 0 || trace[cycle-1].state != 4'(S_RUN))) begin
        run_entry = cycle;
        run_entries++;
      end
      if (state_code == 4'(S_SWEEP) && sweep_entry < 0) sweep_entry = cycle;

      // Moves and flips are placed by the compares of the first probe.
      // Its first slot end is skipped and the second takes FCO's word, so
      // compare n is made at slot end n + 2 with the slot read after slot
      // end n + 1. A move starts with the first word of that slot.
      if (state_code == 4'(S_PROBE) && probe_entry < 0) begin
        probe_entry = cycle;
        first_end   = cycle + (3 - cycle % 3) % 3;
        if (flip_compare != NONE)    flip_slot = first_end / 3 + flip_compare;
        if (move_compare != NONE)    move_at = first_end + 3 * move_compare;
        if (gap_probe_after != NONE) gap_cycle = cycle + gap_probe_after;
      end
      if (state_code == 4'(S_ALIGN) && align_entry < 0) begin
        align_entry = cycle;
        if (move_align_after != NONE) move_at = cycle + move_align_after;
      end
      if (cycle == move_at && move_from < 0) move_from = position;

      // FIFO gaps placed by the sweep's tap or by the run after a training
      if (state_code == 4'(S_SWEEP) && gap_sweep_tap != NONE && tap[8] == gap_sweep_tap && gap_cycle < 0)
        gap_cycle = cycle + 30;
      if (state_code == 4'(S_RUN) && gap_run != NONE && run_entries == gap_run && cycle == run_entry + 100)
        gap_cycle = cycle + 1;

      // stimulus for this cycle
      slot_phase  = 2'(cycle % 3);
      slot_first  = slot_phase == 2'd0;
      line_start  = slot_first && (cycle / 3) % 8 == 0;
      enable      = 1'b1;
      train_start = 1'b0;
      if (starts_left > 0 && state_code == 4'(S_RUN) && cycle == run_entry + 30) begin
        train_start = 1'b1;
        starts_left--;
      end
      word_toggle     = !word_toggle;
      if (word_reset)
        fifo_open = 1'b0;
      else if (state_code == 4'(S_FILL) && (cycle + 1) % 3 == fill_phase)
        fifo_open = 1'b1;
      fifo_valid_next = fifo_open && cycle + 1 != gap_cycle;

      for (int l = 0; l < 9; l++)
        for (int b = 0; b < 4; b++) fifo_data[4*l + 3 - b] = stream_bit(l, position + b);
      if (cycle / 3 == flip_slot && fifo_valid && fifo_read)
        for (int b = 0; b < 4; b++)
          if (stream_bit(8, position + b) && !stream_bit(8, position + b - 1)) begin
            fifo_data[32 + 3 - b] = 1'b0;
            flips++;
          end

      trace[cycle] = now;
    end

  // checks
  string case_name;
  int    failures = 0;
  int    checks = 0;
  int    case_failures;

  task automatic fail(string what);
    failures++;
    case_failures++;
    $display("CHECK FAIL %s: %s", case_name, what);
  endtask

  task automatic expect_true(bit condition, string what);
    checks++;
    if (!condition) fail(what);
  endtask

  task automatic start_run(string name, int edges [9], bit [8:0] flickering);
    case_name     = name;
    case_failures = 0;
    @(posedge clk);
    #1;
    rst              = 1'b1;
    edge_at          = edges;
    flicker          = flickering;
    move_from        = -1;
    fifo_open        = 1'b0;
    flip_slot        = NONE;
    flips            = 0;
    move_compare     = NONE;
    move_at          = NONE;
    flip_compare     = NONE;
    move_align_after = NONE;
    gap_probe_after  = NONE;
    gap_cycle        = -1;
    gap_sweep_tap    = NONE;
    gap_run          = NONE;
    starts_left      = 0;
    run_entry        = -1;
    run_entries      = 0;
    probe_entry      = -1;
    align_entry      = -1;
    sweep_entry      = -1;
    for (int k = 0; k < MAX_CYCLES; k++) trace[k] = '0;
  endtask

  task automatic release_reset();
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
  endtask

  // until the link has entered S_RUN the given number of times and run
  // for 60 cycles there
  task automatic run_settle(int runs);
    while (!(run_entries >= runs && state_code == 4'(S_RUN) && cycle > run_entry + 60) && cycle < MAX_CYCLES - 2)
      @(posedge clk);
  endtask

  // the states passed from the first S_FILL on, one entry per visit
  function automatic string states_seen();
    string text;
    int    from;
    text = "";
    from = -1;
    for (int k = 0; k < cycle && from < 0; k++)
      if (trace[k].state == 4'(S_FILL)) from = k;
    if (from < 0) return "none";
    for (int k = from; k < cycle; k++)
      if (k == from || trace[k].state != trace[k-1].state)
        text = {text, (k == from) ? "" : " ", $sformatf("%0d", trace[k].state)};
    return text;
  endfunction

  task automatic expect_states(string expected);
    string seen;
    seen = states_seen();
    expect_true(seen == expected, $sformatf("states from S_FILL on: %s, expected %s", seen, expected));
  endtask

  function automatic int count_of(string name);
    int count;
    count = 0;
    for (int k = 0; k < cycle; k++)
      case (name)
        "slip":         count += int'(trace[k].slip);
        "window_error": count += int'(trace[k].window_error);
        "clock_lost":   count += int'(trace[k].clock_lost);
        "returned":     count += int'(trace[k].returned);
        default:        count = NONE;
      endcase
    return count;
  endfunction

  task automatic expect_events(int slips, int window_errors);
    expect_true(count_of("slip") == slips, $sformatf("%0d slips, expected %0d", count_of("slip"), slips));
    expect_true(count_of("window_error") == window_errors,
                $sformatf("%0d window errors, expected %0d", count_of("window_error"), window_errors));
    expect_true(count_of("clock_lost") == 0 && count_of("returned") == 0, "a clock loss or return");
  endtask

  function automatic int stepped(int from_tap);
    return (from_tap < 64) ? from_tap + HALF_BIT : from_tap - HALF_BIT;
  endfunction

  // FCO and data lane taps, as shown and as set in the DELAYF models
  task automatic expect_taps(int fco, int data);
    for (int l = 0; l < 9; l++) begin
      int want;
      want = (l == 8) ? fco : data;
      expect_true(lane_tap[l] == 7'(want), $sformatf("lane_tap[%0d] is %0d, expected %0d", l, lane_tap[l], want));
      expect_true(tap[l] == want, $sformatf("DELAYF of lane %0d at tap %0d, expected %0d", l, tap[l], want));
    end
  endtask

  task automatic expect_position(int position);
    expect_true(frame_position == 4'(position),
                $sformatf("frame_position %0d, expected %0d", frame_position, position));
  endtask

  task automatic expect_training(bit done, bit good, bit error);
    expect_true(train_done == done && trained == good && train_error == error,
                $sformatf("train_done %0d trained %0d train_error %0d, expected %0d %0d %0d",
                          train_done, trained, train_error, done, good, error));
  endtask

  // Rules for every visit of S_PROBE. Its first slot end is skipped, the
  // second takes FCO's word, and every later one compares FCO's word with
  // the slot before. The second change among compares 1 to 64 (slot ends 3
  // to 66) goes to S_CENTER, 64 compares with at most one change go to
  // S_ALIGN, and a FIFO gap goes to S_CHECK two cycles after it is seen.
  // The taps stand still, no event comes, and the training results and
  // offsets are kept. A step goes on through S_CENTER (522 cycles) to
  // S_ALIGN, with every data lane at tap 0 and FCO half a bit from its probe
  // tap.
  int visits;
  int visit_from [8];
  int visit_fco_tap [8];
  int visit_data_tap [8];
  int visit_changes [8];
  bit visit_step [8];
  bit visit_first_whole [8];

  task automatic check_probes();
    int k;
    k = 1;
    visits = 0;
    while (k < cycle) begin
      if (trace[k].state == 4'(S_PROBE) && trace[k-1].state != 4'(S_PROBE)) begin
        int          e;
        int          x;
        int          y;
        int          ends;
        int          end_at [80];
        logic [11:0] word_at [80];
        int          gap;
        int          second;
        int          changes;
        bit          first_whole;
        string       first_read;
        int          decide;
        int          want;
        string       why;

        e = k;
        x = k;
        while (x < cycle && trace[x].state == 4'(S_PROBE)) x++;
        if (x >= cycle) begin
          fail($sformatf("S_PROBE from cycle %0d not left by the end of the run", e));
          break;
        end
        ends    = 0;
        gap     = -1;
        second  = -1;
        changes = 0;
        first_whole = 1'b0;
        // a gap in the move cycle into S_PROBE counts in its first cycle
        if (trace[e-1].gap) gap = e;
        for (int c = e; c < x; c++) begin
          if (trace[c].gap && gap < 0) gap = c;
          if (trace[c].slot_end && ends < 80) begin
            if (ends == 0) first_whole = trace[c-1].read && trace[c-2].read && trace[c-3].read;
            end_at[ends]  = c;
            word_at[ends] = trace[c].fco_word;
            if (ends >= 2 && ends < PROBE_ENDS && word_at[ends] != word_at[ends-1]) begin
              changes++;
              if (changes == 2) second = ends;
            end
            ends++;
          end
        end

        if (gap >= 0 && (second < 0 || gap <= end_at[second]) && (ends < PROBE_ENDS || gap <= end_at[PROBE_ENDS-1])) begin
          want   = S_CHECK;
          decide = gap;
          why    = "FIFO gap";
        end else if (second >= 0) begin
          want   = S_CENTER;
          decide = end_at[second];
          why    = $sformatf("second change at compare %0d", second - 1);
        end else begin
          want   = S_ALIGN;
          decide = (ends >= PROBE_ENDS) ? end_at[PROBE_ENDS-1] : NONE;
          why    = $sformatf("%0d compares, %0d change(s)", (ends < 2) ? 0 : (ends < PROBE_ENDS) ? ends - 2 : PROBE_COMPARES, changes);
        end
        if (ends == 0)        first_read = "";
        else if (first_whole) first_read = ", the first read whole";
        else                  first_read = ", the first read in part";
        $display("%s: S_PROBE from %0d to %0d at FCO tap %0d, data taps %0d to %0d, %0d slot ends%s, %s, then state %0d %s",
                 case_name, e, x - 1, trace[e].fco_tap, trace[e].data_tap_low, trace[e].data_tap_high, ends,
                 first_read, why,
                 trace[x].state, (decide == NONE) ? "before its decision" : $sformatf("at decision + %0d", x - decide));

        expect_true(trace[x].state == 4'(want),
                    $sformatf("S_PROBE from cycle %0d left for state %0d, expected %0d (%s)", e, trace[x].state, want, why));
        if (want == S_CHECK)
          expect_true(x == gap + 2, $sformatf("S_CHECK from cycle %0d, expected %0d, two cycles after the gap", x, gap + 2));
        else
          expect_true(decide != NONE && x >= decide + DECIDE_EARLIEST && x <= decide + DECIDE_SLACK,
                      $sformatf("S_PROBE from cycle %0d left in cycle %0d, %s", e, x,
                                (decide == NONE) ? "before its 64th compare" :
                                $sformatf("%0d cycles after its deciding slot end", x - decide)));

        for (int c = e; c <= x; c++) begin
          if (trace[c].slip || trace[c].window_error || trace[c].clock_lost || trace[c].returned) begin
            fail($sformatf("event in cycle %0d of S_PROBE", c));
            break;
          end
          if (c < x && (trace[c].fco_tap != trace[e].fco_tap || trace[c].data_tap_low != trace[e].data_tap_low ||
                        trace[c].data_tap_high != trace[e].data_tap_high)) begin
            fail($sformatf("a tap moved in cycle %0d of S_PROBE", c));
            break;
          end
        end

        // after a step, S_CENTER and then S_ALIGN without a second probe
        y = x;
        if (want == S_CENTER && trace[x].state == 4'(S_CENTER)) begin
          while (y < cycle && trace[y].state == 4'(S_CENTER)) y++;
          expect_true(y < cycle && trace[y].state == 4'(S_ALIGN),
                      $sformatf("S_CENTER after the probe left for state %0d, expected S_ALIGN", trace[y].state));
          expect_true(y - x == CENTER_CYCLES,
                      $sformatf("S_CENTER after the probe took %0d cycles, expected %0d", y - x, CENTER_CYCLES));
          expect_true(trace[y].fco_tap == 7'(stepped(trace[e].fco_tap)) && trace[y].fco_shown == trace[y].fco_tap,
                      $sformatf("FCO at tap %0d, shown %0d, after the step from tap %0d, expected %0d",
                                trace[y].fco_tap, trace[y].fco_shown, trace[e].fco_tap, stepped(trace[e].fco_tap)));
          expect_true(trace[y].data_tap_high == 0 && trace[y].data_shown_high == 0,
                      $sformatf("data lanes up to tap %0d, shown up to %0d, after the step, expected 0",
                                trace[y].data_tap_high, trace[y].data_shown_high));
        end
        for (int c = e; c <= y; c++)
          if (trace[c].train_done != trace[e-1].train_done || trace[c].trained != trace[e-1].trained ||
              trace[c].train_error != trace[e-1].train_error || trace[c].offset != trace[e-1].offset) begin
            fail($sformatf("training result or offsets changed in cycle %0d of the probe or its step", c));
            break;
          end

        if (visits < 8) begin
          visit_from[visits]        = e;
          visit_fco_tap[visits]     = trace[e].fco_tap;
          visit_data_tap[visits]    = trace[e].data_tap_high;
          visit_changes[visits]     = changes;
          visit_step[visits]        = trace[x].state == 4'(S_CENTER);
          visit_first_whole[visits] = first_whole;
        end
        visits++;
        k = x;
      end
      k++;
    end
    if (visits > 8) fail($sformatf("%0d probes", visits));
  endtask

  task automatic expect_visits(int count);
    expect_true(visits == count, $sformatf("%0d visits of S_PROBE, expected %0d", visits, count));
  endtask

  task automatic end_case();
    if (case_failures == 0) $display("CASE PASS %s", case_name);
    else                    $display("CASE FAIL %s with %0d failures: %s", case_name, case_failures, states_seen());
  endtask

  // every lane's edge at tap 42 and its second edge at 125, as on the simulated board
  int board [9] = '{42, 42, 42, 42, 42, 42, 42, 42, 42};

  // (a) FCO's edge at tap 0, where it flickers after reset. The probe steps
  // it to tap 42 through S_CENTER, and the link aligns there one bit later.
  task automatic case_flicker();
    int edges [9] = '{42, 42, 42, 42, 42, 42, 42, 42, 0};
    start_run("flicker_tap0", edges, 9'h1FF);
    release_reset();
    run_settle(1);
    check_probes();
    expect_visits(1);
    expect_true(visits >= 1 && visit_fco_tap[0] == 0 && visit_data_tap[0] == 0, "the probe is not at tap 0");
    expect_true(visits >= 1 && visit_step[0], "no step");
`ifdef PROBE_CASES_FAULT
    // bad expectation on purpose: a second probe after the step
    expect_visits(2);
`endif
    expect_states("5 14 12 6 7 8");
    expect_events(0, 0);
    expect_taps(HALF_BIT, 0);
    expect_position(8);
    expect_training(0, 0, 0);
    end_case();
  endtask

  // (b) a real move of the frame, one bit later: in the probe it changes the
  // word once, so the alignment finds the new boundary; timed into the
  // alignment it gives a window error, and the retry probes again
  task automatic case_move();
    start_run("move_in_probe", board, 9'h1FF);
    move_compare = 20;
    release_reset();
    run_settle(1);
    check_probes();
    expect_visits(1);
    expect_true(visits >= 1 && visit_changes[0] == 1 && !visit_step[0],
                "the probe did not see exactly one change and go to S_ALIGN");
    expect_states("5 14 6 7 8");
    expect_events(0, 0);
    expect_taps(0, 0);
    expect_position(8);
    end_case();

    start_run("move_in_align", board, 9'h1FF);
    move_align_after = 14 * 3;
    release_reset();
    run_settle(1);
    check_probes();
    expect_visits(2);
    expect_true(visits >= 2 && visit_changes[0] == 0 && visit_changes[1] == 0 && visit_fco_tap[1] == 0,
                "the probes saw a change or the second is not at tap 0");
    expect_states("5 14 6 10 2 3 5 14 6 7 8");
    expect_events(0, 1);
    expect_taps(0, 0);
    expect_position(8);
    end_case();
  endtask

  // (c) a data lane without an edge fails the sweep, with FCO's edge at
  // tap 0. The probe after S_CENTER finds FCO flickering at tap 0 and steps
  // it, the training goes on through S_OFFSETS and ends in error, and a slip
  // after it probes again at the taps it left, keeping the result.
  task automatic case_missed_edge();
    int edges [9] = '{42, 42, 42, NO_EDGE, 42, 42, 42, 42, 0};
    start_run("missed_edge", edges, 9'h1FF);
    starts_left = 1;
    gap_run     = 2;
    release_reset();
    run_settle(3);
    check_probes();
    expect_visits(3);
    expect_true(visits >= 3 && visit_step[0] && visit_step[1] && !visit_step[2],
                "not a step in the first two probes and none in the third");
    expect_true(visits >= 3 && visit_fco_tap[1] == 0 && visit_data_tap[1] == 0,
                "the probe after the sweep is not at tap 0");
    expect_true(visits >= 3 && visit_fco_tap[2] == HALF_BIT && visit_data_tap[2] == 0,
                "the probe after the slip is not at the taps of the step");
    expect_states("5 14 12 6 7 8 11 12 14 12 6 13 7 8 9 2 3 5 14 6 7 8");
    expect_events(1, 0);
    expect_training(1, 0, 1);
    expect_true(lane_offset == '0, "offsets not 0 after the failed training");
    expect_taps(HALF_BIT, 0);
    expect_position(8);
    end_case();
  endtask

  // (d) a training that a FIFO gap ends in the sweep at tap t, FCO's edge
  // at t. The restart probes at tap t, where FCO flickers, and steps it half
  // a bit, up below tap 64 and down from there. An edge at 100 comes with
  // one a bit before it, at 17.
  task automatic case_sweep_end();
    int edges [9] = '{42, 42, 42, 42, 42, 42, 42, 42, 0};
    int at [2] = '{30, 100};
    foreach (at[n]) begin
      edges[8] = at[n] % BIT_TAPS;
      start_run($sformatf("sweep_end_at_%0d", at[n]), edges, 9'h1FF);
      starts_left   = 1;
      gap_sweep_tap = at[n];
      release_reset();
      run_settle(2);
      check_probes();
      expect_visits(2);
      expect_true(visits >= 2 && !visit_step[0] && visit_step[1], "not a step in the second probe only");
      expect_true(visits >= 2 && visit_fco_tap[1] == at[n] && visit_data_tap[1] == at[n],
                  $sformatf("the probe after the sweep is not at tap %0d", at[n]));
      expect_true(sweep_entry >= 0 && gap_cycle > sweep_entry && trace[gap_cycle].fco_tap == 7'(at[n]) &&
                  trace[gap_cycle].state == 4'(S_SWEEP),
                  $sformatf("the gap in cycle %0d is not in the sweep at tap %0d", gap_cycle, at[n]));
      expect_states("5 14 6 7 8 11 9 2 3 5 14 12 6 7 8");
      expect_events(1, 0);
      expect_training(0, 0, 0);
      expect_taps(stepped(at[n]), 0);
      expect_position(8);
      end_case();
    end
  endtask

  // (e) a FIFO gap in the probe gives S_CHECK two cycles after it and a
  // slip in its last cycle, as in S_ALIGN; a gap in the move cycle into
  // S_PROBE is carried into its first cycle
  task automatic case_gap();
    int entry;
    int gaps [2];
    string names [2] = '{"gap_in_probe", "gap_entering_probe"};
    for (int n = 0; n < 2; n++) begin
      start_run(names[n], board, 9'h1FF);
      if (n == 0) gap_probe_after = 61;
      else        gap_cycle = entry - 1;
      release_reset();
      run_settle(1);
      if (n == 0) entry = probe_entry;
      gaps[n] = (n == 0) ? gap_cycle : gap_cycle + 1;
      check_probes();
      expect_visits(2);
      expect_true(visits >= 2 && visit_from[0] == entry && !visit_step[1], "the first probe moved, or a step");
      for (int k = gaps[n] + 2; k <= gaps[n] + 19; k++)
        if (trace[k].state != 4'(S_CHECK)) begin
          fail($sformatf("state %0d in cycle %0d, gap seen + %0d, expected S_CHECK", trace[k].state, k, k - gaps[n]));
          break;
        end
      expect_true(trace[gaps[n] + 20].state == 4'(S_RESTART), "no S_RESTART after S_CHECK");
      expect_true(trace[gaps[n] + 19].slip, "no slip in the last cycle of S_CHECK");
      expect_states("5 14 9 2 3 5 14 6 7 8");
      expect_events(1, 0);
      expect_taps(0, 0);
      expect_position(7);
      end_case();
    end
  endtask

  // (f) after a training that found every edge a slip restarts the link
  // without a probe, while the power-up alignment probed
  task automatic case_trained();
    start_run("trained_restart", board, 9'h1FF);
    starts_left = 1;
    gap_run     = 2;
    release_reset();
    run_settle(3);
    check_probes();
    expect_visits(1);
    expect_true(visits >= 1 && visit_from[0] < sweep_entry, "the probe is not the one before the training");
    expect_states("5 14 6 7 8 11 12 6 13 7 8 9 2 3 5 6 7 8");
    expect_events(1, 0);
    expect_training(1, 1, 0);
    expect_taps(stepped(42), stepped(42));
    expect_position(8);
    end_case();
  endtask

  // (g) FCO's edge just below tap 0, where its boundary comes a bit late in
  // one frame only. That frame changes FCO's word twice and steps, while a
  // change that stays does not. A late frame at compare 63 changes compares
  // 63 and 64 and still steps, while at compare 64, the last, it is left to
  // the alignment.
  task automatic case_one_frame();
    int edges [9] = '{42, 42, 42, 42, 42, 42, 42, 42, 0};
    int at [3] = '{20, 63, 64};
    foreach (at[n]) begin
      start_run($sformatf("one_frame_at_%0d", at[n]), edges, 9'h0FF);
      flip_compare = at[n];
      release_reset();
      run_settle(1);
      check_probes();
      expect_true(flips == 1, $sformatf("%0d flipped bits", flips));
      expect_visits(1);
      expect_true(visits >= 1 && visit_changes[0] == ((at[n] < PROBE_COMPARES) ? 2 : 1),
                  "the probe did not see the changes of the late frame");
      expect_states((at[n] < PROBE_COMPARES) ? "5 14 12 6 7 8" : "5 14 6 7 8");
      expect_events(0, 0);
      expect_taps((at[n] < PROBE_COMPARES) ? HALF_BIT : 0, 0);
      expect_position(8);
      end_case();
    end

    start_run("one_change_at_63", edges, 9'h0FF);
    move_compare = 63;
    release_reset();
    run_settle(1);
    check_probes();
    expect_visits(1);
    expect_true(visits >= 1 && visit_changes[0] == 1, "the probe did not see exactly one change");
    expect_states("5 14 6 7 8");
    expect_events(0, 0);
    expect_taps(0, 0);
    expect_position(9);
    end_case();
  endtask

  // The FIFO's first word may come in any phase of the slot, and in some
  // the first slot end of S_PROBE holds part of a slot. That slot end is
  // skipped, so a stable FCO with one real move still goes to S_ALIGN after
  // 64 compares in every phase. The case must meet both kinds of first slot
  // end.
  task automatic case_fill_phase();
    bit [1:0] first_seen;
    first_seen = '0;
    for (int phase = 0; phase < 3; phase++) begin
      start_run($sformatf("stable_phase_%0d", phase), board, 9'h1FF);
      fill_phase = phase;
      release_reset();
      run_settle(1);
      check_probes();
      expect_visits(1);
      expect_states("5 14 6 7 8");
      expect_events(0, 0);
      expect_position(7);
      end_case();

      start_run($sformatf("move_in_probe_phase_%0d", phase), board, 9'h1FF);
      fill_phase   = phase;
      move_compare = 20;
      release_reset();
      run_settle(1);
      check_probes();
      expect_visits(1);
      expect_true(visits >= 1 && visit_changes[0] == 1 && !visit_step[0],
                  "the probe did not see exactly one change and go to S_ALIGN");
      expect_states("5 14 6 7 8");
      expect_events(0, 0);
      expect_taps(0, 0);
      expect_position(8);
      if (visits >= 1) first_seen[visit_first_whole[0]] = 1'b1;
      end_case();
    end
    fill_phase = 1;
    case_name  = "fill_phase";
    expect_true(first_seen == 2'b11, $sformatf("first slot ends of S_PROBE read in part and whole: %b, expected 11", first_seen));
  endtask

  string which;

  initial begin
    if (!$value$plusargs("case=%s", which)) which = "all";
    if (which == "flicker" || which == "all")         case_flicker();
    if (which == "move" || which == "all")            case_move();
    if (which == "missed_edge" || which == "all")     case_missed_edge();
    if (which == "sweep_end" || which == "all")       case_sweep_end();
    if (which == "gap" || which == "all")             case_gap();
    if (which == "trained" || which == "all")         case_trained();
    if (which == "one_frame" || which == "all")       case_one_frame();
    if (which == "fill_phase" || which == "all")      case_fill_phase();
    if (checks == 0) $display("RESULT FAIL no case named %s", which);
    else if (failures == 0) $display("RESULT PASS checks=%0d", checks);
    else                    $display("RESULT FAIL checks=%0d failures=%0d", checks, failures);
    $finish;
  end

endmodule
