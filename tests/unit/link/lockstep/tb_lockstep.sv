// Link control against its reference copy, both on the same random stimulus, every output every cycle.
`timescale 1ns/1ps

module tb_lockstep;
  import rx_pkg::*;

  parameter int RETURN_CYCLES = 64;
  parameter int RETRY_CYCLES  = 200;
  parameter int FILL_SLACK    = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   reset_left = 3;

  always #4 clk = !clk;

  // stimulus
  logic        slot_first;
  logic [1:0]  slot_phase;
  logic        line_start;
  logic        enable;
  logic        train_start;
  logic [6:0]  cut_bits;
  logic [35:0] fifo_data;
  logic        fifo_valid;
  logic        fifo_valid_next;
  logic        phase_safe;
  logic        word_toggle;

  // outputs of both copies
  typedef struct packed {
    logic             fifo_read;
    logic             eclk_stop;
    logic             div_reset;
    logic             word_slip;
    logic             word_reset;
    logic             delay_loadn;
    logic [8:0]       delay_move;
    logic [7:0][11:0] sample;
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
  } outputs_t;

  outputs_t got;
  outputs_t want;

  link_align #(.RETURN_CYCLES(RETURN_CYCLES), .RETRY_CYCLES(RETRY_CYCLES), .FILL_SLACK(FILL_SLACK)) u_new (
    .clk, .rst, .rst_train(rst), .slot_first, .slot_phase, .line_start, .enable, .train_start, .cut_bits,
    .fifo_data, .fifo_valid, .fifo_valid_next, .fifo_read(got.fifo_read), .phase_safe, .word_toggle,
    .eclk_stop(got.eclk_stop), .div_reset(got.div_reset), .word_slip(got.word_slip),
    .word_reset(got.word_reset), .delay_loadn(got.delay_loadn), .delay_move(got.delay_move),
    .sample(got.sample), .live(got.live), .train_done(got.train_done), .clock_lost(got.clock_lost),
    .returned(got.returned), .slip(got.slip), .window_error(got.window_error),
    .state_code(got.state_code), .frame_position(got.frame_position),
    .word_slipped(got.word_slipped), .trained(got.trained), .train_error(got.train_error),
    .lane_tap(got.lane_tap), .lane_offset(got.lane_offset));

  link_align_ref #(.RETURN_CYCLES(RETURN_CYCLES), .RETRY_CYCLES(RETRY_CYCLES), .FILL_SLACK(FILL_SLACK)) u_ref (
    .clk, .rst, .slot_first, .slot_phase, .line_start, .enable, .train_start, .cut_bits,
    .fifo_data, .fifo_valid, .fifo_read(want.fifo_read), .phase_safe, .word_toggle,
    .eclk_stop(want.eclk_stop), .div_reset(want.div_reset), .word_slip(want.word_slip),
    .word_reset(want.word_reset), .delay_loadn(want.delay_loadn), .delay_move(want.delay_move),
    .sample(want.sample), .live(want.live), .train_done(want.train_done), .clock_lost(want.clock_lost),
    .returned(want.returned), .slip(want.slip), .window_error(want.window_error),
    .state_code(want.state_code), .frame_position(want.frame_position),
    .word_slipped(want.word_slipped), .trained(want.trained), .train_error(want.train_error),
    .lane_tap(want.lane_tap), .lane_offset(want.lane_offset));

  // Episodes of random length, each with its own gap, clock, FCO and data
  // behaviour. Most are clean and long, so training and the run state are
  // reached between the disturbances.
  int unsigned seed;
  longint      cycles;
  longint      cycle = 0;
  longint      checks = 0;
  int          failures = 0;
  int          episode_left = 0;
  int          gap_per_mille;
  int          outage_per_mille;
  int          fco_move_per_mille;
  int          noise_per_mille;
  int          safe_per_mille;
  bit          fco_dead;
  int          quiet_left = 0;
  bit          enable_blip = 1'b0;
  int          forced_quiet = 0;
  int          fco_shift = 0;
  int          fco_nudge_left = 0;
  bit          fco_swept = 1'b0;
  int          fco_edge_tap = 30;
  int          lane_shift [8];
  int          lane_edge_tap [8];
  bit          lane_swept [8];
  bit          lane_flicker [8];
  int          frame_shift = 0;
  bit          sweep_clean = 1'b0;
  int          frame_nudge_left = 0;
  longint      bit_count = 0;
  int          slot_count = 0;
  longint      visits [16];
  longint      live_cycles = 0;
  longint      trained_cycles = 0;
  longint      train_errors = 0;
  longint      move_cycles = 0;
  longint      move_gaps = 0;
  longint      move_quiet = 0;
  longint      move_requests = 0;
  longint      move_disables = 0;
  longint      step_cycles = 0;
  longint      step_moves = 0;
  longint      step_requests = 0;
  longint      last_step_gaps = 0;
  longint      last_compare_disables = 0;
  longint      last_step_disables = 0;
  longint      align_last_moves = 0;
  longint      sweep_moves = 0;
  longint      last_compare_moves = 0;
  longint      mixes_accepted = 0;
  longint      mixed_starts = 0;
  logic [3:0]  ref_state_before = '0;
  longint      offsets_moves = 0;
  longint      wait_losses = 0;
  longint      retry_losses = 0;
  int          fco_tap_now = 0;
  bit          fco_move_before = 1'b0;
  int          fco_jitter_tap = -1;
  int          fco_jitter_rate = 0;
  bit          fco_flicker = 1'b0;
  longint      failed_sweeps = 0;
  longint      probe_steps = 0;
  longint      flicker_steps = 0;
  longint      failed_sweep_steps = 0;
  longint      one_change_passes = 0;
  longint      probe_gaps = 0;
  longint      probe_losses = 0;
  longint      probe_step_losses = 0;
  int          cut_at = -1;
  bit          cut_by_disable = 1'b0;
  bit          cut_pending = 1'b0;
  bit          cut_probed = 1'b0;
  longint      cut_steps = 0;
  longint      cut_then_steps = 0;
  longint      resets [2] = '{0, 0};

  function automatic bit chance(int per_mille);
    return int'($urandom_range(999)) < per_mille;
  endfunction

  function automatic bit stream_bit(int lane, longint position);
    int phase;
    int shift;
    if (lane == 8) begin
      if (fco_dead) return 1'b0;
      shift = fco_shift + ((fco_flicker && fco_flicker_bit(position)) ? 11 : 0);
      phase = int'((position + frame_shift + shift) % 12);
      return phase < 6;
    end
    shift = lane_shift[lane];
    if (lane_flicker[lane] && flicker_bit(lane, position)) shift += lane_swept[lane] ? 1 : -1;
    phase = int'((position + frame_shift + shift) % 12);
    return 12'hB38 >> (11 - phase);
  endfunction

  // the reference decides a timed branch in this cycle
  function automatic bit timed_decision();
    if (u_ref.moving) return 1'b0;
    case (u_ref.state)
      4'd2:       return u_ref.timer == 9'd24;
      4'd3:       return u_ref.timer == 9'd319;
      4'd4:       return u_ref.timer == 9'd31;
      4'd7, 4'd9: return u_ref.timer == 9'd16;
      default:    return 1'b0;
    endcase
  endfunction

  // the reference compares for an offsets step in this cycle, the last one if asked
  function automatic bit offsets_compare(bit last);
    return u_ref.state == 4'd13 && !u_ref.moving && !u_ref.underflow && u_ref.timer != '0 &&
           u_ref.slot_end && u_ref.count[1:0] == 2'd3 && !(u_ref.offsets_step && u_ref.offsets_step_last) &&
           (!last || u_ref.try_offset == 4'sd5);
  endfunction

  // the last compare comes in the next cycle, unless a gap or a branch meets it
  function automatic bit offsets_last_next();
    return u_ref.state == 4'd13 && !u_ref.moving && !u_ref.underflow && u_ref.count[1:0] == 2'd3 &&
           u_ref.try_offset == 4'sd5 && want.fifo_read && slot_phase == 2'd2;
  endfunction

  // nine cycles before the last compare, on a clean stream
  function automatic bit offsets_last_ahead();
    return u_ref.state == 4'd13 && !u_ref.moving && !u_ref.underflow && u_ref.timer != '0 &&
           u_ref.slot_end && u_ref.count[1:0] == 2'd0 && u_ref.try_offset == 4'sd5;
  endfunction

  // the reference's probe compares for the n-th time in this cycle
  function automatic bit probe_compare(int n);
    return u_ref.state == 4'd14 && !u_ref.moving && u_ref.slot_end && u_ref.probe_lead == 2'd2 &&
           int'(u_ref.count) == n - 1;
  endfunction

  task automatic new_episode();
    bit clean;
    clean = chance(700);
    episode_left       = clean ? int'($urandom_range(60000, 15000)) : int'($urandom_range(8000, 200));
    gap_per_mille      = clean ? 0 : (chance(500) ? int'($urandom_range(40)) : 0);
    outage_per_mille   = clean ? 0 : (chance(400) ? int'($urandom_range(5)) : 0);
    fco_move_per_mille = clean ? 0 : (chance(400) ? int'($urandom_range(3)) : 0);
    noise_per_mille    = clean ? int'($urandom_range(20)) : int'($urandom_range(300));
    safe_per_mille     = chance(800) ? 1000 : int'($urandom_range(1000));
    fco_dead           = !clean && chance(100);
    if (chance(300)) fco_shift = int'($urandom_range(11));
    if (chance(300))
      for (int l = 0; l < 8; l++) lane_shift[l] = int'($urandom_range(8)) - 4 + 12;
    if (chance(300)) cut_bits = 7'($urandom_range(95));

    // Now and then FCO's edge lies at tap 0 or at the untrained tap it has,
    // where it flickers often or, at the rim of the jitter, seldom. These
    // draws come from a hash, so the episodes stay those of the seed.
    if (hashed_chance(150, 60)) begin
      fco_jitter_tap  = hashed_chance(500, 61) ? 0 : u_ref.untrained ? fco_tap_now : -1;
      fco_jitter_rate = hashed_chance(700, 62) ? 5000 : 10 + int'(hashed_value(30, 63));
    end else if (hashed_chance(300, 64)) fco_jitter_tap = -1;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000000;
    void'($urandom(seed));
    slot_first  = 1'b0;
    slot_phase  = 2'd0;
    line_start  = 1'b0;
    enable      = 1'b0;
    train_start = 1'b0;
    cut_bits    = 7'(LINK_CUT_RESET);
    fifo_data   = '0;
    fifo_valid_next = 1'b0;
    phase_safe  = 1'b1;
    word_toggle = 1'b0;
    for (int l = 0; l < 8; l++) lane_shift[l] = 12;
    for (int s = 0; s < 16; s++) visits[s] = 0;
  end

  // every reset ends on a rising edge, the third after the start or the fourth in the run
  always @(posedge clk) if (reset_left > 0) begin
    reset_left <= reset_left - 1;
    if (reset_left == 1) rst <= 1'b0;
  end

  // drive on the falling edge, so both copies see settled inputs
  always @(negedge clk) if (!rst) begin
    // FCO's tap as the reference's load and move outputs leave the delay,
    // which steps on MOVE's falling edge
    if (!want.delay_loadn) fco_tap_now = 0;
    else if (fco_move_before && !want.delay_move[8] && fco_tap_now != 127) fco_tap_now++;
    fco_move_before = want.delay_move[8];

    // now and then a reset as the run state starts on trained taps or after a probe's step
    if (u_ref.moving && u_ref.move_to == 4'd8 &&
        (u_ref.untrained ? u_ref.lane_tap[8] != '0 && hashed_chance(100, 75) : hashed_chance(50, 76))) begin
      resets[u_ref.untrained]++;
      rst        <= 1'b1;
      reset_left  = 4;
    end

    if (episode_left == 0) new_episode();
    episode_left--;

    slot_phase = (slot_phase == 2'd2) ? 2'd0 : slot_phase + 2'd1;
    if (slot_phase == 2'd0) slot_count = (slot_count + 1) % 96;
    slot_first = slot_phase == 2'd0 && slot_count == 0;
    line_start = slot_first && chance(700);

    if (enable && chance(1) && chance(20)) enable = 1'b0;
    if (!enable && chance(50)) enable = 1'b1;
    train_start = chance(1) && chance(100);
    phase_safe  = chance(safe_per_mille);

    // Now and then a one-cycle disable or a training request meets the
    // move cycle of a timed branch, which random timing almost never does,
    // and a one-cycle disable the compare or step cycle of the last
    // offsets step.
    // The draw comes from a hash, so the episodes stay those of the seed.
    if (enable_blip) begin
      enable      = 1'b1;
      enable_blip = 1'b0;
    end else if ((offsets_last_next() || offsets_compare(1'b1)) && hashed_chance(100, 8)) begin
      enable      = 1'b0;
      enable_blip = 1'b1;
    end else if (timed_decision() && hashed_chance(30, 1)) begin
      if (hashed_chance(500, 2)) begin
        enable      = 1'b0;
        enable_blip = 1'b1;
      end else train_start = 1'b1;
    end else if (cut_by_disable && u_ref.state == 4'd12 && !u_ref.moving && int'(u_ref.timer) == cut_at) begin
      enable      = 1'b0;
      enable_blip = 1'b1;
    end

    // Now and then a lost clock or a disable cuts a probe's step short
    // while FCO moves, at a cycle drawn at its start.
    if (u_ref.state == 4'd12 && !u_ref.moving && u_ref.timer == 9'd1) begin
      cut_at         = (u_ref.probe_step && hashed_chance(300, 71)) ? 12 + int'(hashed_value(140, 72)) : -1;
      cut_by_disable = cut_at >= 0 && hashed_chance(500, 73);
    end

    // A training request now and then in the step cycle of an offsets step.
    if (offsets_compare(1'b0) && hashed_chance(50, 5)) train_start = 1'b1;

    // The DCO also stops now and then early in S_CONFIG and in S_CENTER, so
    // that the loss is decided near their timed steps. In S_CENTER only a
    // training that has already failed and a probe's step are cut short. A
    // stop nine cycles before the last offsets compare is decided in that
    // compare on a clean stream. This outage has its own count, which leaves
    // the seed's own draws as they were.
    if (forced_quiet > 0) forced_quiet--;
    else if (!u_ref.moving &&
             ((u_ref.state == 4'd7 && u_ref.timer <= 9'd8 && hashed_chance(2, 3)) ||
              (u_ref.state == 4'd12 && u_ref.sweep_failed && u_ref.timer >= 9'd100 && u_ref.timer <= 9'd103 &&
               hashed_chance(30, 4)) ||
              (offsets_last_ahead() && hashed_chance(150, 6)) ||
              (probe_compare(40) && hashed_chance(30, 70)) ||
              (!cut_by_disable && u_ref.state == 4'd12 && int'(u_ref.timer) == cut_at)))
      forced_quiet = 40;

    if (quiet_left > 0) quiet_left--;
    else if (chance(outage_per_mille)) quiet_left = int'($urandom_range(40, 2));
    if (quiet_left == 0 && forced_quiet == 0) word_toggle = !word_toggle;

    if (chance(fco_move_per_mille)) fco_shift = int'($urandom_range(11));

    // now and then a single move of FCO in the probe, which it must pass
    if (probe_compare(20) && hashed_chance(100, 68)) fco_shift = (fco_shift + 1) % 12;

    // FCO's delay as the sweep sets it: one bit later (a lower shift) from a
    // tap between 8 and 60, and back with the next tap 0 load of a training
    // or a reset. The data lanes do the same from taps of their own
    // between 4 and 70, and for four taps from there each of their bits
    // takes either of its two places, as the converter's jitter gives. Now
    // and then a data lane's edge lies in the first four taps instead, and
    // it flickers from tap 0, so its tap 0 word is a mix.
    if ((u_ref.state == 4'd8 || u_ref.state == 4'd0) && !want.delay_loadn) begin
      fco_edge_tap = 8 + int'(cycle % 53);
      if (fco_swept) fco_shift = (fco_shift + 1) % 12;
      fco_swept = 1'b0;
      sweep_clean = hashed_chance(500, 20);
      for (int l = 0; l < 8; l++) begin
        lane_edge_tap[l] = 4 + int'(hashed_value(67, 12 + l));
        if (hashed_chance(150, 30 + l)) lane_edge_tap[l] = int'(hashed_value(4, 40 + l));
        if (hashed_chance(100, 66) && hashed_value(8, 67) == l) lane_edge_tap[l] = 1000;
        if (lane_swept[l]) lane_shift[l]++;
        lane_swept[l] = 1'b0;
        if (lane_edge_tap[l] == 0) begin
          lane_shift[l]--;
          lane_swept[l] = 1'b1;
        end
      end
    end else if (u_ref.state == 4'd11 && want.delay_move != '0) begin
      if (!fco_swept && int'(u_ref.tap) == fco_edge_tap) begin
        fco_shift = (fco_shift + 11) % 12;
        fco_swept = 1'b1;
      end
      for (int l = 0; l < 8; l++)
        if (!lane_swept[l] && int'(u_ref.tap) == lane_edge_tap[l]) begin
          lane_shift[l]--;
          lane_swept[l] = 1'b1;
        end
    end
    // A sweep that missed an edge now and then leaves FCO at tap 0 on its
    // edge, so the probe that follows steps. FCO flickers at its edge tap
    // outside the sweep, where its move is modelled as above.
    if (u_ref.state == 4'd12 && !u_ref.probe_step && u_ref.sweep_failed && u_ref.timer == 9'd1 &&
        hashed_chance(500, 65)) begin
      fco_jitter_tap  = 0;
      fco_jitter_rate = 5000;
    end

    // A probe's step cut short while FCO moves leaves FCO between its taps.
    // Half the time FCO's edge lies at that tap, so the next probe steps
    // from there, unless a load comes first.
    if (u_ref.state == 4'd12 && !u_ref.moving && u_ref.probe_step && u_ref.count != '0 &&
        u_ref.count < {2'b00, u_ref.lane_tap[8]} && (u_ref.clock_quiet || !u_ref.enabled)) begin
      cut_pending = 1'b1;
      cut_probed  = 1'b0;
      cut_steps++;
    end
    if (cut_pending && u_ref.state == 4'd14 && u_ref.moving && u_ref.move_to == 4'd12) begin
      cut_pending = 1'b0;
      cut_then_steps++;
    end
    if (!want.delay_loadn && u_ref.state != 4'd12) cut_pending = 1'b0;
    if (cut_pending && !cut_probed && u_ref.state == 4'd14) begin
      cut_probed = 1'b1;
      if (hashed_chance(500, 74)) begin
        fco_jitter_tap  = fco_tap_now;
        fco_jitter_rate = 5000;
      end
    end
    fco_flicker = fco_jitter_tap == fco_tap_now && u_ref.state != 4'd11;

    for (int l = 0; l < 8; l++)
      lane_flicker[l] = u_ref.state == 4'd11 && int'(u_ref.tap) < lane_edge_tap[l] + 4 &&
                        (lane_swept[l] || lane_edge_tap[l] < 4);

    // Now and then every lane moves a bit earlier in the last slot of the
    // sweep, which its last compare must find. It moves back 300 cycles
    // later, in the restart that follows.
    if (frame_nudge_left > 0) begin
      frame_nudge_left--;
      if (frame_nudge_left == 0) frame_shift = 0;
    end else if (u_ref.state == 4'd11 && !u_ref.moving && u_ref.slot_end && u_ref.count == 9'd19 &&
                 u_ref.tap == 7'd127 && hashed_chance(300, 11)) begin
      frame_shift      = 1;
      frame_nudge_left = 300;
    end

    // Now and then FCO moves a bit just before the last align step or in
    // the offsets, which random moves rarely meet. It moves back 300 cycles
    // later, while the link restarts, so the lanes keep their offsets
    // against FCO and later trainings can still pass.
    if (fco_nudge_left > 0) begin
      fco_nudge_left--;
      if (fco_nudge_left == 0) fco_shift = (fco_shift + 11) % 12;
    end else if (!u_ref.moving &&
                 ((u_ref.state == 4'd6 && u_ref.count == 9'd16 && hashed_chance(30, 9)) ||
                  (u_ref.state == 4'd13 && u_ref.slot_end && hashed_chance(3, 10)))) begin
      fco_shift      = (fco_shift + 1) % 12;
      fco_nudge_left = 300;
    end
    fifo_valid_next = !chance(gap_per_mille);

    // and a FIFO gap in the step cycle of the last step
    if (offsets_compare(1'b1) && hashed_chance(150, 7)) fifo_valid_next = 1'b0;

    // and now and then in the probe
    if (probe_compare(30) && hashed_chance(30, 69)) fifo_valid_next = 1'b0;
  end

  // valid is a register, as in the FIFO, whose next value the control takes too
  always @(posedge clk or posedge rst)
    if (rst) fifo_valid <= 1'b0;
    else     fifo_valid <= fifo_valid_next;

  // words advance only when read
  always @(posedge clk) if (!rst) begin
    if (want.fifo_read) bit_count <= bit_count + 4;
  end

  // Bit noise breaks the frame check of the sweep, so half the trainings
  // sweep without it.
  bit quiet_sweep;

  assign quiet_sweep = sweep_clean && u_ref.state == 4'd11;

  always_comb
    for (int l = 0; l < 9; l++)
      for (int b = 0; b < 4; b++)
        fifo_data[4*l + 3 - b] = stream_bit(l, bit_count + b) ^ (l < 8 && !quiet_sweep && noise_bit(l, b));

  function automatic int unsigned hashed_value(int range, int salt);
    int unsigned h;
    h = seed * 32'h85EBCA6B ^ 32'(cycle) * 32'h9E3779B1 ^ 32'(salt) * 32'hC2B2AE35;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h % 32'(range);
  endfunction

  function automatic bit hashed_chance(int per_mille, int salt);
    return hashed_value(1000, salt) < 32'(per_mille);
  endfunction

  // which place a flickering bit takes, fixed for each bit of the stream
  function automatic bit flicker_bit(int lane, longint position);
    int unsigned h;
    h = seed * 32'hC2B2AE35 ^ 32'(position) * 32'h9E3779B1 ^ 32'(lane) * 32'h85EBCA6B;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB352D;
    h = h ^ (h >> 15);
    return h[0];
  endfunction

  function automatic logic [11:0] rotate_right(logic [11:0] value, int amount);
    return (value >> amount) | (value << (12 - amount));
  endfunction

  // a data lane word at a checked sweep compare that is a mix of the tap 0
  // word and that word one bit later, neither of them, and in the guard
  function automatic bit mixed_word(int lane);
    logic [11:0] word;
    logic [11:0] first;
    logic [11:0] later;
    word  = u_ref.hist[lane][11:0];
    first = u_ref.check_word[lane];
    later = rotate_right(first, 1);
    return word != first && word != later && ((word ^ first) & (word ^ later)) == '0 && u_ref.tap >= 7'd12 &&
           (!u_ref.edge_found[lane] || int'(u_ref.tap) < int'(u_ref.edge_tap[lane]) + 8);
  endfunction

  // a data lane whose edge came in the first four taps and whose tap 0 word
  // is no rotation of the pattern
  function automatic bit mixed_start(int lane);
    for (int k = 0; k < 12; k++)
      if (u_ref.reference[lane] == rotate_right(12'hB38, k)) return 1'b0;
    return u_ref.edge_found[lane] && u_ref.edge_tap[lane] < 7'd4;
  endfunction

  // whether a bit of a flickering FCO comes a bit late
  function automatic bit fco_flicker_bit(longint position);
    int unsigned h;
    h = seed * 32'h27D4EB2F ^ 32'(position) * 32'h165667B1 ^ 32'h61C88647;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 13);
    return (h % 10000) < 32'(fco_jitter_rate);
  endfunction

  // noise flips taken from a hash, so both copies and every sample agree
  function automatic bit noise_bit(int lane, int b);
    int unsigned h;
    h = seed * 32'h9E3779B1 ^ 32'(bit_count) * 32'h85EBCA6B ^ 32'(lane * 4 + b) * 32'hC2B2AE35;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return (h % 1000) < 32'(noise_per_mille);
  endfunction

  // compare
  always @(posedge clk) if (!rst) begin
    cycle <= cycle + 1;
    checks <= checks + 1;
    visits[got.state_code] <= visits[got.state_code] + 1;
    live_cycles    <= live_cycles + longint'(want.live);
    trained_cycles <= trained_cycles + longint'(want.trained);
    train_errors   <= train_errors + longint'(want.train_done && want.train_error && want.state_code == 4'd7);

    // what meets the reference in its move cycles
    if (u_ref.moving) begin
      move_cycles   <= move_cycles + 1;
      move_gaps     <= move_gaps + longint'(u_ref.underflow);
      move_quiet    <= move_quiet + longint'(u_ref.clock_quiet);
      move_requests <= move_requests + longint'(u_ref.train_request);
      move_disables <= move_disables + longint'(!u_ref.enabled);
    end

    // and in the step cycles of the offsets steps
    if (u_ref.offsets_step) begin
      step_cycles    <= step_cycles + 1;
      step_moves     <= step_moves + longint'(u_ref.moving && u_ref.move_to == 4'd1);
      step_requests  <= step_requests + longint'(u_ref.train_request);
      last_step_gaps <= last_step_gaps + longint'(u_ref.offsets_step_last && u_ref.underflow);
      last_step_disables <= last_step_disables + longint'(u_ref.offsets_step_last && !u_ref.enabled);
    end
    if (u_ref.state == 4'd13 && !u_ref.moving && !u_ref.underflow && u_ref.timer != '0 && u_ref.slot_end &&
        u_ref.count[1:0] == 2'd3 && u_ref.try_offset == 4'sd5 && !u_ref.enabled)
      last_compare_disables <= last_compare_disables + 1;

    // moved frames and clock losses that the later rules decide
    if (!u_ref.moving && !u_ref.underflow) begin
      if (u_ref.state == 4'd6 && u_ref.at.from_24 && u_ref.rise_seen && u_ref.count == 9'd16 && u_ref.rise_moved)
        align_last_moves <= align_last_moves + 1;
      if (u_ref.state == 4'd11 && u_ref.sweep_moved) sweep_moves <= sweep_moves + 1;
      if (u_ref.state == 4'd11 && u_ref.sweep_moved && u_ref.sweep_wait == 2'd2)
        last_compare_moves <= last_compare_moves + 1;
      if (u_ref.state == 4'd11 && !u_ref.sweep_moved && u_ref.slot_end && u_ref.sweep_wait == '0 &&
          u_ref.count > 9'd4)
        for (int l = 0; l < 8; l++) mixes_accepted += longint'(mixed_word(l));
      if (u_ref.state == 4'd13 && u_ref.rise_moved && !(u_ref.offsets_step && u_ref.offsets_step_last))
        offsets_moves <= offsets_moves + 1;
    end

    // clean sweeps that pass with a lane's tap 0 word mixed by flicker
    ref_state_before <= u_ref.state;
    if (u_ref.state == 4'd12 && ref_state_before == 4'd11 && sweep_clean) begin
      bit mixed;
      mixed = 1'b0;
      for (int l = 0; l < 8; l++) mixed |= mixed_start(l);
      mixed_starts <= mixed_starts + longint'(mixed);
    end
    // the probe's outcomes
    if (u_ref.state == 4'd12 && !u_ref.moving && u_ref.timer == 9'd1 && u_ref.sweep_failed && !u_ref.probe_step)
      failed_sweeps <= failed_sweeps + 1;
    if (u_ref.state == 4'd14 && u_ref.moving && u_ref.move_to == 4'd12) begin
      probe_steps        <= probe_steps + 1;
      flicker_steps      <= flicker_steps + longint'(fco_flicker);
      failed_sweep_steps <= failed_sweep_steps + longint'(u_ref.training && u_ref.sweep_failed);
    end
    if (u_ref.state == 4'd14 && u_ref.moving && u_ref.move_to == 4'd6 && u_ref.probe_changes == 2'd1)
      one_change_passes <= one_change_passes + 1;
    if (u_ref.state == 4'd14 && !u_ref.moving && u_ref.underflow) probe_gaps <= probe_gaps + 1;
    probe_losses      <= probe_losses + longint'(want.clock_lost && want.state_code == 4'd14);
    probe_step_losses <= probe_step_losses + longint'(want.clock_lost && want.state_code == 4'd12 && u_ref.probe_step);
    wait_losses  <= wait_losses + longint'(want.clock_lost && want.state_code == 4'd1);
    retry_losses <= retry_losses + longint'(want.clock_lost && want.state_code == 4'd10);

    if (got !== want) begin
      failures <= failures + 1;
      if (failures < 10)
        $display("CHECK FAIL cycle %0d state %0d/%0d: got %h want %h", cycle, got.state_code,
                 want.state_code, got, want);
    end
    if (cycle == cycles) begin
      int missing;
      missing = 0;
      for (int s = 0; s < 15; s++) begin
        $display("state %0d visited %0d cycles", s, visits[s]);
        if (visits[s] == 0) missing++;
      end
      $display("live %0d cycles, trained %0d cycles, failed training %0d cycles", live_cycles,
               trained_cycles, train_errors);
      $display("move cycles %0d, with a FIFO gap %0d, a quiet DCO %0d, a training request %0d, a disable %0d",
               move_cycles, move_gaps, move_quiet, move_requests, move_disables);
      $display("offsets step cycles %0d, in a move to wait clock %0d, with a training request %0d, last step with a FIFO gap %0d",
               step_cycles, step_moves, step_requests, last_step_gaps);
      $display("last offsets compare with a disable %0d, last step with a disable %0d", last_compare_disables,
               last_step_disables);
      if (missing != 0) $display("CHECK FAIL %0d states never visited", missing);
      if (live_cycles == 0 || trained_cycles == 0) begin
        $display("CHECK FAIL no live output or no successful training");
        missing++;
      end
      if (move_gaps == 0 || move_requests == 0 || move_disables == 0) begin
        $display("CHECK FAIL no FIFO gap, training request or disable met in a move cycle");
        missing++;
      end
      if (step_moves == 0 || step_requests == 0 || last_step_gaps == 0) begin
        $display("CHECK FAIL no offsets step cycle in a lost clock's move, with a training request, or with a gap at the last step");
        missing++;
      end
      if (last_compare_disables == 0 || last_step_disables == 0) begin
        $display("CHECK FAIL no disable in the compare or step cycle of a last offsets step");
        missing++;
      end
      $display("moved frame at the last align step %0d, in the sweep %0d, in the offsets %0d",
               align_last_moves, sweep_moves, offsets_moves);
      $display("moved frame at the sweep's last compare %0d, mixed data lane words in the guard %0d",
               last_compare_moves, mixes_accepted);
      if (last_compare_moves == 0 || mixes_accepted == 0) begin
        $display("CHECK FAIL no moved frame at the sweep's last compare or no mixed word in a guard");
        missing++;
      end
      $display("clean sweeps passed with a mixed tap 0 word of an early edge %0d", mixed_starts);
      if (mixed_starts == 0) begin
        $display("CHECK FAIL no clean sweep passed with a mixed tap 0 word");
        missing++;
      end
      $display("clock losses in the wait %0d, in the retry pause %0d", wait_losses, retry_losses);
      if (align_last_moves == 0 || sweep_moves == 0 || offsets_moves == 0) begin
        $display("CHECK FAIL no moved frame at the last align step, in the sweep or in the offsets");
        missing++;
      end
      if (wait_losses == 0 || retry_losses == 0) begin
        $display("CHECK FAIL no clock loss in the wait or in the retry pause");
        missing++;
      end
      $display("sweeps that missed an edge %0d, probe steps %0d, on a flickering FCO %0d, after a sweep that missed an edge %0d",
               failed_sweeps, probe_steps, flicker_steps, failed_sweep_steps);
      $display("probes passed with one change %0d, FIFO gaps in the probe %0d, clock losses in the probe %0d, in a probe's step %0d",
               one_change_passes, probe_gaps, probe_losses, probe_step_losses);
      if (flicker_steps == 0 || failed_sweep_steps == 0 || one_change_passes == 0) begin
        $display("CHECK FAIL no probe step on a flickering FCO or after a sweep that missed an edge, or no probe passed with one change");
        missing++;
      end
      if (probe_gaps == 0 || probe_losses == 0) begin
        $display("CHECK FAIL no FIFO gap or no clock loss in the probe");
        missing++;
      end
      $display("probe steps cut short while FCO moves %0d, followed by a probe step from the tap left %0d",
               cut_steps, cut_then_steps);
      if (cut_then_steps == 0) begin
        $display("CHECK FAIL no probe step cut short and followed by a later probe step");
        missing++;
      end
      $display("resets on trained taps %0d, after a probe step %0d", resets[0], resets[1]);
      if (resets[0] == 0 || resets[1] == 0) begin
        $display("CHECK FAIL no reset on trained taps or after a probe step");
        missing++;
      end
      if (failures == 0 && missing == 0) $display("RESULT PASS checks=%0d", checks);
      else                               $display("RESULT FAIL checks=%0d failures=%0d", checks, failures);
      $finish;
    end
  end

endmodule
