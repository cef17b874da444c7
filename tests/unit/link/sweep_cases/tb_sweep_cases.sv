// Frame check of the training sweep: directed cases with lane skew, edge flicker and frame moves.
`timescale 1ns/1ps

module tb_sweep_cases;
  import rx_pkg::*;

  localparam int RETURN_CYCLES = 64;
  localparam int RETRY_CYCLES  = 200;
  localparam int MAX_CYCLES    = 40000;
  localparam int FRAME_START   = -1;
  localparam int BIT_TAPS      = 83;
  localparam int FLICKER_TAPS  = 4;
  localparam int HALF_BIT      = 42;
  localparam logic [11:0] PATTERN = 12'hB38;

  localparam int S_RESTART = 2;
  localparam int S_ALIGN   = 6;
  localparam int S_CONFIG  = 7;
  localparam int S_RUN     = 8;
  localparam int S_CHECK   = 9;
  localparam int S_SWEEP   = 11;
  localparam int S_CENTER  = 12;
  localparam int S_OFFSETS = 13;

  localparam int NONE = -100000;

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

  // Converter and DELAYF models. A lane's data moves one bit later at each
  // of its edges, every BIT_TAPS taps from its first edge. With flicker, for
  // FLICKER_TAPS taps from each edge, and for flicker_before taps before it,
  // every bit takes either of its two places, drawn afresh for each bit of
  // the stream. No edge lies above tap 79, so the edge a bit before it,
  // which the model leaves out, would not flicker at tap 0. A frame move
  // makes the converter repeat one bit in every lane, so every later bit
  // comes one bit later.
  int       edge_at [9];
  bit       flicker;
  int       flicker_before;
  longint   move_from;
  longint   bit_count;
  int       tap [9];
  logic [8:0] move_seen;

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
    for (int k = 0; edge_at[lane] + k * BIT_TAPS - flicker_before <= tap[lane]; k++) begin
      at = edge_at[lane] + k * BIT_TAPS;
      if (flicker && tap[lane] >= at - flicker_before && tap[lane] < at + FLICKER_TAPS)
        shift += int'(!flicker_bit(lane, position));
      else if (tap[lane] >= at)
        shift++;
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

  // Slot words of every lane as read, to count the mixed words of the sweep
  // in slots without a tap step
  logic [8:0][11:0] word_read;

  always @(posedge clk)
    if (!rst && fifo_read)
      for (int l = 0; l < 9; l++) word_read[l] <= {word_read[l][7:0], fifo_data[4*l +: 4]};

  function automatic bit is_rotation(logic [11:0] word, logic [11:0] value);
    for (int k = 0; k < 12; k++)
      if (word == ((value >> k) | (value << (12 - k)))) return 1'b1;
    return 1'b0;
  endfunction

  // Cycle k runs from one rising edge to the next; outputs are sampled and
  // inputs driven at the falling edge inside it.
  typedef struct packed {
    logic [3:0]      state;
    logic            train_done;
    logic            trained;
    logic            train_error;
    logic            slip;
    logic            clock_lost;
    logic            window_error;
    logic            read;
    logic            slot_end;
    logic [6:0]      tap;
  } trace_t;

  trace_t trace [MAX_CYCLES];
  int     cycle = -1;

  always @(posedge clk) cycle <= rst ? -1 : cycle + 1;

  // run settings
  int move_tap;
  int move_cycle;
  int starts_left;

  // what the run has seen
  int run_entry;
  int sweep_entry;
  int center_entry;
  int check_entry;
  int mixed_words;
  int start_mixed;
  int slips;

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

      now              = '0;
      now.state        = state_code;
      now.train_done   = train_done;
      now.trained      = trained;
      now.train_error  = train_error;
      now.slip         = slip;
      now.clock_lost   = clock_lost;
      now.window_error = window_error;
      now.read         = fifo_read;
      now.tap          = 7'(tap[0]);
      now.slot_end     = cycle > 0 && trace[cycle-1].read && cycle % 3 == 0;

      if (state_code == 4'(S_RUN) && (cycle == 0 || trace[cycle-1].state != 4'(S_RUN))) run_entry = cycle;
      if (state_code == 4'(S_SWEEP) && trace[cycle-1].state != 4'(S_SWEEP) && sweep_entry < 0)
        sweep_entry = cycle;
      if (state_code == 4'(S_CENTER) && trace[cycle-1].state != 4'(S_CENTER) && center_entry < 0)
        center_entry = cycle;
      if (state_code == 4'(S_CHECK) && trace[cycle-1].state != 4'(S_CHECK) && sweep_entry >= 0 &&
          check_entry < 0)
        check_entry = cycle;
      if (state_code == 4'(S_SWEEP) && now.slot_end && trace[cycle-3].tap == 7'(tap[0])) begin
        for (int l = 0; l < 9; l++)
          if (!is_rotation(word_read[l], (l == 8) ? 12'hFC0 : PATTERN)) begin
            mixed_words++;
            if (tap[0] == 0) start_mixed++;
          end
      end
      slips += int'(slip);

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
      word_toggle = !word_toggle;
      fifo_valid_next = 1'b1;

      // A move at a tap comes a few bits into that tap's first slots, which
      // only settle, so every compare at the tap sees it. A move at a cycle
      // starts with the word read in that cycle.
      if (move_from < 0 && state_code == 4'(S_SWEEP) &&
          ((move_tap != NONE && tap[0] == move_tap) || cycle == move_cycle))
        move_from = bit_count + ((cycle == move_cycle) ? 0 : 5);

      for (int l = 0; l < 9; l++)
        for (int b = 0; b < 4; b++) fifo_data[4*l + 3 - b] = stream_bit(l, bit_count + b);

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

  task automatic start_run(string name, int edges [9], bit with_flicker, int lead_taps, int at_tap, int at_cycle);
    case_name     = name;
    case_failures = 0;
    @(posedge clk);
    #1;
    rst            = 1'b1;
    edge_at        = edges;
    flicker        = with_flicker;
    flicker_before = lead_taps;
    move_tap      = at_tap;
    move_cycle    = at_cycle;
    move_from     = -1;
    starts_left   = 1;
    run_entry     = -1;
    sweep_entry   = -1;
    center_entry  = -1;
    check_entry   = -1;
    mixed_words   = 0;
    start_mixed   = 0;
    slips         = 0;
    for (int k = 0; k < MAX_CYCLES; k++) trace[k] = '0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
  endtask

  task automatic run_to(int last);
    while (cycle < last && cycle < MAX_CYCLES - 2) @(posedge clk);
  endtask

  // until the training has ended and the link has run for 60 cycles
  task automatic run_training();
    while (!(sweep_entry >= 0 && (center_entry >= 0 || check_entry >= 0) && state_code == 4'(S_RUN) &&
             cycle > run_entry + 60) && cycle < MAX_CYCLES - 2)
      @(posedge clk);
    $display("%s: sweep from %0d, S_CENTER from %0d, S_CHECK from %0d, run from %0d, move from bit %0d, %0d mixed words at sweep slot ends",
             case_name, sweep_entry, center_entry, check_entry, run_entry, move_from, mixed_words);
    expect_true(state_code == 4'(S_RUN), $sformatf("state_code %0d in cycle %0d, expected the link back in S_RUN",
                                                   state_code, cycle));
  endtask

  function automatic int centre(int edge_tap);
    return (edge_tap < 64) ? edge_tap + HALF_BIT : edge_tap - HALF_BIT;
  endfunction

  // A training that ends done: S_CENTER four cycles after the sweep's last
  // compare, no S_CHECK, no slip, the taps given and every offset found
  task automatic expect_done(int taps [9], int offsets [8]);
    expect_true(center_entry >= 0 && check_entry < 0, "the training did not go to S_CENTER without S_CHECK");
    expect_true(center_entry >= 0 && trace[center_entry - 4].slot_end && trace[center_entry - 4].state == 4'(S_SWEEP),
                "S_CENTER not entered four cycles after a slot end of the sweep");
    expect_true(slips == 0, $sformatf("%0d slips", slips));
    expect_true(train_done && trained && !train_error,
                $sformatf("train_done %0d trained %0d train_error %0d, expected 1 1 0", train_done, trained, train_error));
    for (int l = 0; l < 9; l++)
      expect_true(lane_tap[l] == 7'(taps[l]), $sformatf("lane_tap[%0d] is %0d, expected %0d", l, lane_tap[l], taps[l]));
    for (int d = 0; d < 8; d++)
      expect_true(lane_offset[d] == 4'(offsets[d]),
                  $sformatf("lane_offset[%0d] is %0d, expected %0d", d, signed'(lane_offset[d]), offsets[d]));
  endtask

  // A training that the sweep's frame check ends: the moved frame seen two
  // cycles after the compare slot end at origin, S_CHECK from origin + 4 to
  // origin + 21, one slip in origin + 21, then a restart and S_RUN with the
  // training neither done nor in error
  task automatic expect_slip(int origin);
    expect_true(center_entry < 0, $sformatf("S_CENTER entered in cycle %0d", center_entry));
    expect_true(check_entry == origin + 4,
                $sformatf("S_CHECK entered in cycle %0d, expected %0d, four cycles after the compare", check_entry,
                          origin + 4));
    if (check_entry >= 0) begin
      for (int k = 0; k < 18; k++)
        expect_true(trace[check_entry + k].state == 4'(S_CHECK),
                    $sformatf("state_code %0d in S_CHECK entry + %0d", trace[check_entry + k].state, k));
      expect_true(trace[check_entry + 18].state == 4'(S_RESTART), "no S_RESTART after S_CHECK");
      expect_true(trace[check_entry + 17].slip, "no slip in the last cycle of S_CHECK");
    end
    expect_true(slips == 1, $sformatf("%0d slips, expected 1", slips));
    expect_true(!train_done && !trained && !train_error,
                $sformatf("train_done %0d trained %0d train_error %0d, expected 0 0 0", train_done, trained, train_error));
  endtask

  task automatic end_case();
    if (case_failures == 0) $display("CASE PASS %s", case_name);
    else                    $display("CASE FAIL %s with %0d failures", case_name, case_failures);
  endtask

  // every lane's edge at tap 42 and its second edge at 125, as on the simulated board
  int board [9] = '{42, 42, 42, 42, 42, 42, 42, 42, 42};
  int board_last_compare;

  // The last compare is the last slot end of the sweep two or more cycles
  // before S_CENTER, so it is found from the training without a move.
  task automatic locate();
    start_run("locate", board, 1'b0, 0, NONE, NONE);
    run_training();
    board_last_compare = -1;
    for (int k = center_entry - 2; k > sweep_entry && board_last_compare < 0; k--)
      if (trace[k].slot_end && trace[k].state == 4'(S_SWEEP)) board_last_compare = k;
    $display("located: sweep's last compare at cycle %0d, S_CENTER from %0d", board_last_compare, center_entry);
    expect_true(center_entry >= 0 && board_last_compare > 0, "locate: no training that reached S_CENTER");
  endtask

  // (a) skewed lanes that flicker at their edges, some with a second edge
  task automatic case_flicker();
    int edges [9] = '{30, 36, 41, 44, 50, 58, 66, 79, 42};
    int taps [9];
    int offsets [8];
    start_run("flicker", edges, 1'b1, 0, NONE, NONE);
    run_training();
    foreach (edges[l]) taps[l] = centre(edges[l]);
    foreach (offsets[d]) offsets[d] = BASE_OFFSET[d] - ((edges[d] < 64) ? 0 : 1);
    expect_done(taps, offsets);
    expect_true(frame_position == 4'd8, $sformatf("frame_position %0d, expected 8", frame_position));
    expect_true(mixed_words > 0, "no mixed word at a slot end of the sweep");
    end_case();
  endtask

  // (b) every edge between taps 70 and 79 and a move one bit later at tap 5
  // or 6, 65 or 64 taps before the lowest edge. No lane's words show it, so
  // every lane takes the move's tap m as its edge and is set at m + 42, and
  // the frame position is one higher than without the move.
  task automatic case_unseen();
    int edges [9] = '{70, 72, 74, 75, 76, 78, 79, 79, 78};
    int taps [9];
    int offsets [8];
    foreach (offsets[d]) offsets[d] = BASE_OFFSET[d];

    start_run("unseen_without_move", edges, 1'b1, 0, NONE, NONE);
    run_training();
    foreach (edges[l]) taps[l] = centre(edges[l]);
    expect_done(taps, offsets);
    expect_true(frame_position == 4'd7, $sformatf("frame_position %0d, expected 7", frame_position));
    end_case();

    for (int m = 5; m <= 6; m++) begin
      start_run($sformatf("unseen_at_tap_%0d", m), edges, 1'b1, 0, m, NONE);
      run_training();
      foreach (edges[l]) taps[l] = m + HALF_BIT;
      expect_done(taps, offsets);
      expect_true(frame_position == 4'd8, $sformatf("frame_position %0d, expected 8", frame_position));
      expect_true(mixed_words > 0, "no mixed word at a slot end of the sweep");
      end_case();
    end

    // 63 taps before the lowest edge the move is found at that edge
    start_run("unseen_limit", edges, 1'b1, 0, 7, NONE);
    run_training();
    expect_true(check_entry >= 4 && trace[check_entry - 4].state == 4'(S_SWEEP) && trace[check_entry - 4].tap == 7'd70,
                $sformatf("S_CHECK in cycle %0d is not four cycles after a sweep slot end at tap 70", check_entry));
    expect_slip(check_entry - 4);
    end_case();
  endtask

  // (c) FCO's edge at tap 78 and the data lanes' at 42, a move one bit later
  // at tap 5. FCO gives the tap 0 word one bit later from tap 5 and two bits
  // later from 78, both accepted there, while the data lanes give the word
  // two bits later at 42, 37 taps after their edge at the move.
  task automatic case_data_move();
    int edges [9] = '{42, 42, 42, 42, 42, 42, 42, 42, 78};
    start_run("data_move", edges, 1'b0, 0, 5, NONE);
    run_training();
    expect_true(check_entry >= 4 && trace[check_entry - 4].slot_end && trace[check_entry - 4].state == 4'(S_SWEEP) &&
                trace[check_entry - 4].tap == 7'd42,
                $sformatf("S_CHECK in cycle %0d is not four cycles after a sweep slot end at tap 42", check_entry));
    expect_slip(check_entry - 4);
    end_case();
  endtask

  // (d) the board of the locate run and a move one bit later with the words
  // of the sweep's last slot, at tap 127, past every lane's second edge
  task automatic case_last_compare();
    start_run("last_compare", board, 1'b0, 0, NONE, board_last_compare - 3);
    run_training();
`ifdef SWEEP_CASES_FAULT
    // bad expectation on purpose: the sweep ends in S_CENTER
    expect_true(center_entry == board_last_compare + 4, "S_CENTER not entered after the last compare");
`endif
    expect_slip(board_last_compare);
    expect_true(trace[board_last_compare].tap == 7'd127, "the last compare is not at tap 127");
    end_case();
  endtask

  // (e) data lane edges at or just below tap 0 and in the first taps, every
  // bit flickering for four taps before and after each edge, so several
  // tap 0 words are mixes. Each lane finds its edge four taps before it, or
  // at tap 0, and the words of the first 12 taps go unchecked. FCO must not
  // flicker at tap 0, where the link aligns before the training.
  task automatic case_start_flicker();
    int edges [9] = '{-2, 0, 1, 2, 3, 5, 7, 30, 5};
    int taps [9];
    int offsets [8];
    start_run("start_flicker", edges, 1'b1, FLICKER_TAPS, NONE, NONE);
    run_training();
    foreach (edges[l]) taps[l] = centre((edges[l] > FLICKER_TAPS) ? edges[l] - FLICKER_TAPS : 0);
    foreach (offsets[d]) offsets[d] = BASE_OFFSET[d];
    expect_done(taps, offsets);
    expect_true(frame_position == 4'd8, $sformatf("frame_position %0d, expected 8", frame_position));
    expect_true(start_mixed > 0, "no mixed word at a slot end of tap 0");
    end_case();
  endtask

  // (f) a move one bit later at tap 8. With every edge found in the first
  // four taps no lane's words show it: the edges stay, the taps follow from
  // them and the frame position is one higher. With five lanes' edges at
  // tap 30 instead, those lanes take the move as their edge and show the
  // word two bits later at tap 30, which ends the training there.
  task automatic case_start_move();
    int early [9] = '{-2, 0, 1, 2, 3, 5, 6, 7, 6};
    int later [9] = '{1, 2, 3, 30, 30, 30, 30, 30, 2};
    int taps [9];
    int offsets [8];
    start_run("start_move_unseen", early, 1'b1, FLICKER_TAPS, 8, NONE);
    run_training();
    foreach (early[l]) taps[l] = centre((early[l] > FLICKER_TAPS) ? early[l] - FLICKER_TAPS : 0);
    foreach (offsets[d]) offsets[d] = BASE_OFFSET[d];
    expect_done(taps, offsets);
    expect_true(frame_position == 4'd9, $sformatf("frame_position %0d, expected 9", frame_position));
    end_case();

    start_run("start_move_found", later, 1'b0, 0, 8, NONE);
    run_training();
    expect_true(check_entry >= 4 && trace[check_entry - 4].slot_end && trace[check_entry - 4].state == 4'(S_SWEEP) &&
                trace[check_entry - 4].tap == 7'd30,
                $sformatf("S_CHECK in cycle %0d is not four cycles after a sweep slot end at tap 30", check_entry));
    expect_slip(check_entry - 4);
    end_case();
  endtask

  string which;

  initial begin
    if (!$value$plusargs("case=%s", which)) which = "all";
    if (which == "last_compare" || which == "all") locate();
    if (failures != 0) begin
      $display("RESULT FAIL checks=%0d failures=%0d, the cases could not be located", checks, failures);
      $finish;
    end
    if (which == "flicker" || which == "all")      case_flicker();
    if (which == "unseen" || which == "all")       case_unseen();
    if (which == "data_move" || which == "all")    case_data_move();
    if (which == "last_compare" || which == "all") case_last_compare();
    if (which == "start_flicker" || which == "all") case_start_flicker();
    if (which == "start_move" || which == "all")    case_start_move();
    if (checks == 0) $display("RESULT FAIL no case named %s", which);
    else if (failures == 0) $display("RESULT PASS checks=%0d", checks);
    else                    $display("RESULT FAIL checks=%0d failures=%0d", checks, failures);
    $finish;
  end

endmodule
