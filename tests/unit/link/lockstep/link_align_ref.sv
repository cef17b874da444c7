// Link control as of release run 2 with branches made a cycle after their decision, the offsets
// step a cycle after its compare, the chapter's rules for clock losses and moved frames, and the
// FCO probe on untrained taps, the lockstep reference.
// Link clock side of one converter link: FIFO start, frame alignment, lane
// deskew training, slot placement and the restart sequence. Raw 4-bit lane
// words come from the link FIFO, the FCO lane gives the frame boundary in the
// slot grid, and every lane is cut into 12-bit samples at its trained bit
// offset. Each frame is written into a small ring at the slot in which it must
// be presented, so the output latency is fixed by the slot grid and not by the
// FIFO, and the link is accepted only when its frame boundary lies inside the
// acceptance window, which is set by the cut taken at each restart and
// training.
module link_align_ref
  import rx_pkg::*;
#(
  parameter int          WINDOW_GUARD  = 3,
  parameter logic [11:0] TRAIN_PATTERN = 12'hB38,
  parameter int          LOST_CYCLES   = 8,
  parameter int          RETURN_CYCLES = 4096,
  parameter int          RETRY_CYCLES  = 65536,
  parameter int          FILL_SLACK    = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 slot_first,
  input  logic [1:0]           slot_phase,
  input  logic                 line_start,
  input  logic                 enable,
  input  logic                 train_start,
  input  logic [6:0]           cut_bits,

  // link FIFO and word domain
  input  logic [35:0]          fifo_data,
  input  logic                 fifo_valid,
  output logic                 fifo_read,
  input  logic                 phase_safe,
  input  logic                 word_toggle,
  output logic                 eclk_stop,
  output logic                 div_reset,
  output logic                 word_slip,
  output logic                 word_reset,
  output logic                 delay_loadn,
  output logic [8:0]           delay_move,

  // samples and status
  output logic [7:0][11:0]     sample,
  output logic                 live,
  output logic                 train_done,
  output logic                 clock_lost,
  output logic                 returned,
  output logic                 slip,
  output logic                 window_error,
  output logic [3:0]           state_code,
  output logic [3:0]           frame_position,
  output logic                 word_slipped,
  output logic                 trained,
  output logic                 train_error,
  output logic [8:0][6:0]      lane_tap,
  output logic [7:0][3:0]      lane_offset
);

  localparam int LANES       = 9;
  localparam int FCO         = 8;
  localparam int HALF_BIT    = 42;
  localparam int SETTLE_SLOTS = 4;
  localparam int COMPARE_SLOTS = 16;
  localparam logic [11:0] FCO_FRAME = 12'hFC0;

  typedef enum logic [3:0] {
    S_OFF, S_WAIT_CLOCK, S_RESTART, S_PHASE, S_SLIP, S_FILL, S_ALIGN,
    S_CONFIG, S_RUN, S_CHECK, S_RETRY, S_SWEEP, S_CENTER, S_OFFSETS, S_PROBE
  } state_e;

  state_e      state;
  state_e      move_to;
  logic        moving;
  logic [8:0]  timer;
  logic [8:0]  count;
  logic [3:0]  position;
  logic        clock_quiet;

  // Timer compares, worked out a cycle ahead from timer + 1 so that no carry
  // chain sits in front of the state decisions. The timer only counts up or
  // clears, so a nonzero timer always matches the marks taken from timer + 1,
  // and a zero timer takes the marks of zero. The marks never depend on the
  // clear, which would put the whole state decision in front of them.
  typedef struct packed {
    logic zero;
    logic below_2;
    logic below_4;
    logic fill_done;
    logic from_4;
    logic at_6;
    logic from_8;
    logic below_12;
    logic below_16;
    logic at_16;
    logic from_16;
    logic at_24;
    logic from_24;
    logic at_31;
    logic from_64;
    logic at_200;
    logic at_319;
  } timer_mark_t;

  function automatic timer_mark_t timer_marks(input logic [8:0] value);
    timer_mark_t mark;
    mark.zero      = value == 9'd0;
    mark.below_2   = value < 9'd2;
    mark.below_4   = value < 9'd4;
    mark.fill_done = value == 9'(FILL_SLACK);
    mark.from_4    = value >= 9'd4;
    mark.at_6      = value == 9'd6;
    mark.from_8    = value >= 9'd8;
    mark.below_12  = value < 9'd12;
    mark.below_16  = value < 9'd16;
    mark.at_16     = value == 9'd16;
    mark.from_16   = value >= 9'd16;
    mark.at_24     = value == 9'd24;
    mark.from_24   = value >= 9'd24;
    mark.at_31     = value == 9'd31;
    mark.from_64   = value >= 9'd64;
    mark.at_200    = value == 9'd200;
    mark.at_319    = value == 9'd319;
    return mark;
  endfunction

  timer_mark_t at;
  timer_mark_t at_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) at_next <= timer_marks(9'd1);
    else     at_next <= timer_marks(timer + 1'b1);

  assign at = (timer != '0) ? at_next : timer_marks(9'd0);

  // quasi-static controls, registered to keep them off the state paths
  logic enabled;
  logic train_request;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      enabled       <= 1'b0;
      train_request <= 1'b0;
    end else begin
      enabled       <= enable;
      train_request <= train_start;
    end

  // long waits: DCO steady before a restart, pause before a retry
  logic [16:0] long_count;
  logic        return_done;
  logic        retry_done;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      long_count  <= '0;
      return_done <= 1'b0;
      retry_done  <= 1'b0;
    end else begin
      if ((state != S_WAIT_CLOCK && state != S_RETRY) || (state == S_WAIT_CLOCK && clock_quiet))
        long_count <= '0;
      else
        long_count <= long_count + 1'b1;
      return_done <= state == S_WAIT_CLOCK && long_count == 17'(RETURN_CYCLES);
      retry_done  <= state == S_RETRY && long_count == 17'(RETRY_CYCLES);
    end

  // slot number, constant through the slot
  logic [3:0] slot_number;

  always_ff @(posedge clk or posedge rst)
    if (rst)                     slot_number <= '0;
    else if (slot_phase == 2'd2) slot_number <= slot_number + 1'b1;

  // clock presence
  logic       toggle_seen;
  logic [3:0] quiet;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      toggle_seen <= 1'b0;
      quiet       <= '0;
      clock_quiet <= 1'b0;
    end else begin
      toggle_seen <= word_toggle;
      if (word_toggle != toggle_seen) quiet <= '0;
      else if (quiet != '1)           quiet <= quiet + 1'b1;
      clock_quiet <= quiet >= 4'(LOST_CYCLES);
    end

  // lane history
  logic [LANES-1:0][14:0] hist;
  logic [1:0]             h_phase;
  logic [3:0]             h_slot;
  logic                   h_valid;
  logic                   reading;

  assign fifo_read = reading && fifo_valid;

  always_ff @(posedge clk) begin
    if (fifo_read)
      for (int l = 0; l < LANES; l++) hist[l] <= {hist[l][10:0], fifo_data[4*l +: 4]};
    h_phase <= slot_phase;
    h_slot  <= slot_number;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) h_valid <= 1'b0;
    else     h_valid <= fifo_read;

  // frame boundary in the newest four FCO bits, registered
  logic [3:0] rise_at;
  logic       rise_seen;
  logic [3:0] rise_position;

  always_comb
    for (int k = 0; k < 4; k++) rise_at[k] = hist[FCO][3-k] && !hist[FCO][4-k];

  logic [3:0] rise_next;
  logic       rise_moved;

  always_comb begin
    rise_next = rise_position;
    for (int k = 3; k >= 0; k--)
      if (rise_at[k]) rise_next = {h_phase, 2'(k)};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rise_seen     <= 1'b0;
      rise_position <= '0;
      rise_moved    <= 1'b0;
    end else begin
      rise_seen     <= h_valid && rise_at != '0;
      rise_position <= rise_next;
      rise_moved    <= rise_next != position;
    end

  // Cut of the slot grid, taken from the register only when a restart or a
  // training sweep step begins, so every alignment after them uses one value.
  // It is split into whole slots and the rest by subtracting 12 once a cycle,
  // six steps at most, because a divider by 12 took 8.8 ns.
  logic [2:0] cut_slots;
  logic [6:0] cut_rest;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cut_slots <= 3'(LINK_CUT_RESET / 12);
      cut_rest  <= 7'(LINK_CUT_RESET % 12);
    end else if ((state == S_RESTART || state == S_SWEEP) && at.zero && !moving) begin
      cut_slots <= '0;
      cut_rest  <= cut_bits;
    end else if (cut_rest >= 7'd12) begin
      cut_slots <= cut_slots + 1'b1;
      cut_rest  <= cut_rest - 7'd12;
    end

  // capture plan
  logic signed [LANES-1:0][3:0] offset;
  logic [LANES-1:0][1:0]        capture_phase;
  logic [LANES-1:0][1:0]        capture_bit;
  logic [1:0]                   transfer_phase;
  logic [3:0]                   write_offset;
  logic                         plan_ok;

  always_comb
    for (int l = 0; l < LANES; l++)
      offset[l] = (l == FCO) ? 4'sd0 : lane_offset[l];

  // Derived from the boundary position p and the lane offsets r. A lane's
  // sample ends at bit q = p + r + 11 of the grid, the frame moves to the
  // ring one cycle after the last lane, and the ring slot follows from the
  // cut. The plan is worked out over several cycles of S_CONFIG,
  // one lane per cycle, because its inputs stay still while it runs.
  logic [4:0] q_end [LANES];
  logic [4:0] q_pick;
  logic [4:0] q_last;
  logic [2:0] transfer_cycle;
  logic [2:0] transfer_slots;
  logic [4:0] ring_distance;
  logic [3:0] plan_lane;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      q_end[l] <= 5'(position) + 5'(signed'(offset[l])) + 5'd11;
    if (state != S_CONFIG)             plan_lane <= '0;
    else if (plan_lane != 4'(LANES + 1)) plan_lane <= plan_lane + 1'b1;
    q_pick    <= (plan_lane < 4'(LANES)) ? q_end[plan_lane] : '0;
    if (plan_lane == '0)      q_last <= '0;
    else if (q_pick > q_last) q_last <= q_pick;
    transfer_cycle <= 3'(q_last >> 2) + 3'd1;
    transfer_slots <= (transfer_cycle >= 3'd6) ? 3'd2 : (transfer_cycle >= 3'd3) ? 3'd1 : 3'd0;
    ring_distance  <= 5'(LINK_LATENCY_SLOTS) - 5'(cut_slots) - 5'(transfer_slots)
                    - ((position < cut_rest[3:0]) ? 5'd1 : 5'd0);
  end

  function automatic logic [1:0] mod3(input logic [2:0] value);
    return (value >= 3'd6) ? 2'(value - 3'd6) : (value >= 3'd3) ? 2'(value - 3'd3) : 2'(value);
  endfunction

  function automatic logic [11:0] rotate_right(input logic [11:0] value, input logic [3:0] amount);
    return (value >> amount) | (value << (4'd12 - amount));
  endfunction

  // window position measured from the cut
  logic [3:0] window_position;
  logic       in_window;

  assign window_position = (position >= cut_rest[3:0]) ? position - cut_rest[3:0]
                                                     : position + 4'd12 - cut_rest[3:0];
  assign in_window = window_position >= 4'(WINDOW_GUARD) && window_position <= 4'(11 - WINDOW_GUARD);

  // lane capture and transfer
  logic [LANES-1:0][11:0] held;
  logic                   transfer;

  function automatic logic [11:0] cut_sample(input logic [14:0] lane, input logic [1:0] last_bit);
    case (last_bit)
      2'd0:    return lane[14:3];
      2'd1:    return lane[13:2];
      2'd2:    return lane[12:1];
      default: return lane[11:0];
    endcase
  endfunction

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      if (h_valid && h_phase == capture_phase[l]) held[l] <= cut_sample(hist[l], capture_bit[l]);

  assign transfer = h_valid && h_phase == transfer_phase && plan_ok;

  // placement ring, written at the slot of presentation
  localparam int ENTRY_W = 8 * 12 + 1 + 4;

  logic [ENTRY_W-1:0] ring [8];
  logic [3:0]         write_slot;
  logic               frame_ok;
  logic [ENTRY_W-1:0] entry;
  logic [3:0]         next_slot;

  assign write_slot = h_slot + write_offset;
  assign frame_ok   = held[FCO] == FCO_FRAME;

  // a frame whose FCO bits moved, seen by the control one cycle later
  logic frame_moved;

  always_ff @(posedge clk or posedge rst)
    if (rst) frame_moved <= 1'b0;
    else     frame_moved <= transfer && !frame_ok;

  logic [7:0] ring_valid;

  always_ff @(posedge clk)
    if (transfer)
      ring[write_slot[2:0]] <= {held[7], held[6], held[5], held[4], held[3], held[2], held[1], held[0],
                                frame_ok, write_slot};

  // entries of an earlier alignment never reach the output
  always_ff @(posedge clk or posedge rst)
    if (rst)           ring_valid <= '0;
    else if (!plan_ok) ring_valid <= '0;
    else if (transfer) ring_valid[write_slot[2:0]] <= 1'b1;

  assign next_slot = slot_number + 1'b1;
  assign entry     = ring[next_slot[2:0]];

  // output, loaded in the last cycle of the previous slot
  logic [7:0][11:0] sample_held;
  logic             candidate;
  logic             joined;
  logic             blank;
  logic             join_now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sample_held <= '0;
      candidate   <= 1'b0;
    end else if (slot_phase == 2'd2) begin
      sample_held <= entry[ENTRY_W-1 -: 96];
      candidate   <= !blank && ring_valid[next_slot[2:0]] && entry[4] && entry[3:0] == next_slot;
    end

  // Live rises only in the slot_first cycle of a line start, so line_start
  // reaches the outputs through gates here.
  assign join_now = candidate && !joined && slot_first && line_start && state == S_RUN && !blank;
  assign live     = candidate && (joined || join_now);
  assign sample   = live ? sample_held : '0;

  always_ff @(posedge clk or posedge rst)
    if (rst)                          joined <= 1'b0;
    else if (join_now)                joined <= 1'b1;
    else if (slot_phase == 2'd2 && blank) joined <= 1'b0;

  // training captures: the slot-aligned 12 bits of every lane
  logic [LANES-1:0][11:0] reference;
  logic [LANES-1:0][11:0] check_word;
  logic [LANES-1:0]       moved;
  logic [LANES-1:0]       edge_found;
  logic [LANES-1:0][6:0]  edge_tap;
  logic [6:0]             tap;
  logic [7:0]             offset_found;
  logic signed [3:0]      try_offset;
  logic [11:0]            expected;
  logic                   slot_end;
  logic                   train_pending;
  logic                   training;
  logic                   sweep_failed;
  logic                   lost_seen;
  logic                   loss_reported;
  logic                   sweep_moved;
  logic                   frame_broken;
  logic [1:0]             sweep_wait;
  logic                   underflow;

  // FCO probe on untrained taps
  logic                   untrained;
  logic [11:0]            probe_word;
  logic [1:0]             probe_lead;
  logic                   probe_diff;
  logic [1:0]             probe_changes;
  logic                   probe_two;
  logic                   probe_done;
  logic                   probe_step;

  // FCO's DELAYF tap as the load and move outputs leave it. The delay
  // steps up on the falling edge of MOVE, stops at 127, and LOADN low loads
  // tap 0, so a centring cut short leaves the tap of its last pulse.
  logic [6:0]             fco_tap;
  logic                   fco_move_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fco_tap       <= '0;
      fco_move_seen <= 1'b0;
    end else begin
      fco_move_seen <= delay_move[FCO];
      if (!delay_loadn) fco_tap <= '0;
      else if (fco_move_seen && !delay_move[FCO] && fco_tap != 7'd127) fco_tap <= fco_tap + 1'b1;
    end

  // offsets step loaded at its compare, taken in the next cycle
  logic                   offsets_step;
  logic                   offsets_step_last;
  logic [7:0]             offsets_step_match;

  // p + r for r in -4..4, taken modulo 12
  function automatic logic [3:0] position_mod12(input logic [4:0] value);
    if (value > 5'd27)  return 4'(value + 5'd12);
    if (value >= 5'd12) return 4'(value - 5'd12);
    return value[3:0];
  endfunction

  // A lane's word at a sweep compare may be any mix of the tap 0 word and
  // that word one bit later while the guard is open, the word one bit later
  // at any tap, and any mix of one and two bits later from 64 taps past the
  // lane's edge.
  function automatic bit sweep_word_ok(input logic [11:0] word, input logic [11:0] first,
                                       input logic found, input logic [6:0] edge_at, input logic [6:0] at_tap);
    logic [11:0] later;
    logic [11:0] second;
    later  = rotate_right(first, 4'd1);
    second = rotate_right(first, 4'd2);
    if (word == later) return 1'b1;
    if ((!found || int'(at_tap) < int'(edge_at) + 8) && ((word ^ first) & (word ^ later)) == '0) return 1'b1;
    if (found && int'(at_tap) >= int'(edge_at) + 64 && ((word ^ later) & (word ^ second)) == '0) return 1'b1;
    return 1'b0;
  endfunction

  assign slot_end  = h_valid && h_phase == 2'd2;
  // registered; try_offset holds for four slots before each compare
  always_ff @(posedge clk)
    expected <= rotate_right(TRAIN_PATTERN, position_mod12(5'(position) + 5'(signed'(try_offset))));

  // a gap in a move cycle counts in the first cycle of the next state
  logic gap_carried;

  always_ff @(posedge clk or posedge rst)
    if (rst) gap_carried <= 1'b0;
    else     gap_carried <= moving && reading && !fifo_valid;

  assign underflow = (reading && !fifo_valid) || gap_carried;

  // control
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= S_OFF;
      move_to        <= S_OFF;
      moving         <= 1'b0;
      timer          <= '0;
      count          <= '0;
      eclk_stop      <= 1'b1;
      div_reset      <= 1'b1;
      word_slip      <= 1'b0;
      word_reset     <= 1'b1;
      reading        <= 1'b0;
      delay_loadn    <= 1'b0;
      delay_move     <= '0;
      blank          <= 1'b1;
      position       <= '0;
      plan_ok        <= 1'b0;
      capture_phase  <= '0;
      capture_bit    <= '0;
      transfer_phase <= '0;
      write_offset   <= '0;
      word_slipped   <= 1'b0;
      trained        <= 1'b0;
      train_error    <= 1'b0;
      train_done     <= 1'b0;
      train_pending  <= 1'b0;
      training       <= 1'b0;
      sweep_failed   <= 1'b0;
      lost_seen      <= 1'b0;
      loss_reported  <= 1'b1;
      sweep_moved    <= 1'b0;
      frame_broken   <= 1'b0;
      sweep_wait     <= '0;
      lane_tap       <= '0;
      lane_offset    <= '0;
      reference      <= '0;
      check_word     <= '0;
      moved          <= '0;
      edge_found     <= '0;
      edge_tap       <= '0;
      tap            <= '0;
      offset_found   <= '0;
      try_offset     <= '0;
      offsets_step   <= 1'b0;
      offsets_step_last  <= 1'b0;
      offsets_step_match <= '0;
      clock_lost     <= 1'b0;
      returned       <= 1'b0;
      slip           <= 1'b0;
      window_error   <= 1'b0;
      frame_position <= '0;
      untrained      <= 1'b1;
      probe_word     <= '0;
      probe_lead     <= '0;
      probe_diff     <= 1'b0;
      probe_changes  <= '0;
      probe_two      <= 1'b0;
      probe_done     <= 1'b0;
      probe_step     <= 1'b0;
    end else begin : control
      logic   clear_timer;
      state_e next;

      clear_timer = 1'b0;
      next        = state;

      clock_lost   <= 1'b0;
      returned     <= 1'b0;
      slip         <= 1'b0;
      window_error <= 1'b0;
      word_slip    <= 1'b0;
      delay_loadn  <= 1'b1;
      delay_move   <= '0;
      offsets_step <= 1'b0;

      // A broken compare reaches the control two cycles later, and the moved
      // frame holds until the next training starts.
      frame_broken <= 1'b0;
      if (frame_broken) sweep_moved <= 1'b1;

      // a probe step lasts until S_CENTER is left
      if (state != S_PROBE && state != S_CENTER) probe_step <= 1'b0;

      // one clock_lost for each stop; the divider is held while off
      if (state == S_OFF)    loss_reported <= 1'b1;
      else if (!clock_quiet) loss_reported <= 1'b0;

      // The step cycle carries out what its compare loaded, in a move cycle
      // or on a disable too. The last step leaves train_done low under a
      // pending request, and a request in this cycle clears it after the
      // step, so the request comes second.
      if (offsets_step) begin
        if (!offsets_step_last) begin
          for (int d = 0; d < 8; d++)
            if (offsets_step_match[d] && !offset_found[d]) begin
              offset_found[d] <= 1'b1;
              lane_offset[d]  <= try_offset;
            end
          try_offset <= try_offset + 4'sd1;
        end else begin
          if (sweep_failed || offset_found != '1) lane_offset <= '0;
          train_error <= sweep_failed || offset_found != '1;
          trained     <= !(sweep_failed || offset_found != '1);
          training    <= 1'b0;
          if (!train_pending) train_done <= 1'b1;
        end
      end

      if (train_request) begin
        train_pending <= 1'b1;
        train_done    <= 1'b0;
      end

      // decisions and actions, none in a move cycle
      if (!moving) begin
        case (state)
          S_OFF: begin
            eclk_stop  <= 1'b1;
            div_reset  <= 1'b1;
            word_reset <= 1'b1;
            if (enabled) begin
              next  = S_WAIT_CLOCK;
              clear_timer = 1'b1;
            end
          end

          // divider running, wait for a steady word clock
          S_WAIT_CLOCK: begin
            eclk_stop  <= 1'b0;
            div_reset  <= 1'b0;
            word_reset <= 1'b1;
            if (clock_quiet) begin
              if (!loss_reported) begin
                clock_lost    <= 1'b1;
                lost_seen     <= 1'b1;
                loss_reported <= 1'b1;
              end
            end else if (return_done) begin
              returned  <= lost_seen;
              lost_seen <= 1'b0;
              next      = S_RESTART;
              clear_timer = 1'b1;
            end
          end

          // stop ECLK, reset the divider, restart ECLK, then release the word side
          S_RESTART: begin
            eclk_stop    <= at.below_16;
            div_reset    <= at.from_4 && at.below_12;
            word_reset   <= 1'b1;
            word_slipped <= 1'b0;
            if (at.at_24) begin
              next  = S_PHASE;
              clear_timer = 1'b1;
              count <= '0;
            end
          end

          // guard band: is the word clock edge in the middle half of the link cycle
          S_PHASE: begin
            word_reset <= 1'b1;
            if (at.from_64 && phase_safe) count <= count + 1'b1;
            if (at.at_319) begin
              clear_timer = 1'b1;
              if (count >= 9'd128 || word_slipped) next  = S_FILL;
              else                                 next  = S_SLIP;
            end
          end

          S_SLIP: begin
            word_reset   <= 1'b1;
            word_slip    <= at.below_4;
            word_slipped <= 1'b1;
            if (at.at_31) begin
              next  = S_PHASE;
              clear_timer = 1'b1;
              count <= '0;
            end
          end

          // start reading a fixed number of words after the first one arrives
          S_FILL: begin
            word_reset <= 1'b0;
            if (!fifo_valid) clear_timer = 1'b1;
            else if (at.fill_done) begin
              reading <= 1'b1;
              next    = untrained ? S_PROBE : S_ALIGN;
              clear_timer = 1'b1;
              count   <= '0;
              probe_lead    <= '0;
              probe_diff    <= 1'b0;
              probe_changes <= '0;
              probe_two     <= 1'b0;
              probe_done    <= 1'b0;
            end
          end

          // frame boundary from FCO, steady for 16 slots
          S_ALIGN: begin
            if (underflow) begin
              next  = S_CHECK;
              clear_timer = 1'b1;
            end else if (at.from_24 && rise_seen) begin
              count <= count + 1'b1;
              if (count == 9'd0) position <= rise_position;
              else if (rise_moved) begin
                window_error <= 1'b1;
                next         = S_RETRY;
                clear_timer = 1'b1;
              end
  `ifdef LOCKSTEP_FAULT
              else if (count == 9'd15) begin
  `else
              else if (count == 9'd16) begin
  `endif
                next  = training ? S_OFFSETS : S_CONFIG;
                clear_timer = 1'b1;
                count <= '0;
              end
            end else if (at.at_200) begin
              window_error <= 1'b1;
              next         = S_RETRY;
              clear_timer = 1'b1;
            end
          end

          S_CONFIG: begin
            plan_ok        <= 1'b0;
            frame_position <= position;
            if (at.at_16) begin
              for (int l = 0; l < LANES; l++) begin
                capture_phase[l] <= mod3(3'(q_end[l] >> 2));
                capture_bit[l]   <= q_end[l][1:0];
              end
              transfer_phase <= mod3(transfer_cycle);
              write_offset   <= ring_distance[3:0];
              if (in_window && ring_distance >= 5'd2 && ring_distance <= 5'd7) begin
                next  = S_RUN;
              end else begin
                window_error <= 1'b1;
                next         = S_RETRY;
              end
              clear_timer = 1'b1;
            end
          end

          // The held lane samples follow the new plan after one slot, so the
          // ring and the FCO check start two slots after the plan is set.
          S_RUN: begin
            if (at.at_6) begin
              plan_ok <= 1'b1;
              blank   <= 1'b0;
            end
            if (underflow || frame_moved) begin
              blank <= 1'b1;
              next  = S_CHECK;
              clear_timer = 1'b1;
            end else if (train_pending) begin
              train_pending <= 1'b0;
              training      <= 1'b1;
              blank         <= 1'b1;
              plan_ok       <= 1'b0;
              delay_loadn   <= 1'b0;
              untrained     <= 1'b1;
              tap           <= '0;
              edge_found    <= '0;
              moved         <= '0;
              sweep_moved   <= 1'b0;
              sweep_wait    <= '0;
              next          = S_SWEEP;
              clear_timer = 1'b1;
              count         <= '0;
            end
          end

          // blank, then tell a lost clock from a slip
          S_CHECK: begin
            blank   <= 1'b1;
            plan_ok <= 1'b0;
            if (at.at_16) begin
              training <= 1'b0;
              clear_timer = 1'b1;
              if (clock_quiet) begin
                clock_lost    <= 1'b1;
                lost_seen     <= 1'b1;
                loss_reported <= 1'b1;
                next          = S_WAIT_CLOCK;
              end else begin
                slip  <= 1'b1;
                next  = S_RESTART;
              end
            end
          end

          S_RETRY: begin
            blank   <= 1'b1;
            plan_ok <= 1'b0;
            reading <= 1'b0;
            if (retry_done) begin
              next  = S_RESTART;
              clear_timer = 1'b1;
            end
          end

          // Sweep every lane delay over all taps and note the first tap at which
          // the lane's slot-aligned bits change, which is a bit edge.
          S_SWEEP: begin
            if (underflow || sweep_moved) begin
              next  = S_CHECK;
              clear_timer = 1'b1;
            end else if (sweep_wait == 2'd2) begin
              next  = S_CENTER;
            end else if (sweep_wait != '0) begin
              sweep_wait <= sweep_wait + 1'b1;
            end else if (slot_end) begin
              count <= count + 1'b1;
              if (count == 9'(SETTLE_SLOTS) && tap == '0)
                for (int l = 0; l < LANES; l++) begin
                  reference[l]  <= hist[l][11:0];
                  check_word[l] <= hist[l][11:0];
                end

              // A tap 0 word may be a mix when the lane flickers there, so
              // the frame check starts at tap 12, and a lane whose edge came
              // in the first four taps takes its tap 12 word one bit earlier
              // as its tap 0 word from then on.
              if (count == 9'(SETTLE_SLOTS) && tap == 7'd12)
                for (int l = 0; l < LANES; l++)
                  if (edge_found[l] && edge_tap[l] < 7'd4) check_word[l] <= rotate_right(hist[l][11:0], 4'd11);
              if (count > 9'(SETTLE_SLOTS)) begin
                for (int l = 0; l < LANES; l++)
                  if (hist[l][11:0] != reference[l]) moved[l] <= 1'b1;
                for (int l = 0; l < LANES; l++)
                  if (tap >= 7'd12 && !sweep_word_ok(hist[l][11:0], check_word[l], edge_found[l], edge_tap[l], tap))
                    frame_broken <= 1'b1;
              end
              if (count == 9'(SETTLE_SLOTS + COMPARE_SLOTS)) begin
                for (int l = 0; l < LANES; l++)
                  if (moved[l] && !edge_found[l]) begin
                    edge_found[l] <= 1'b1;
                    edge_tap[l]   <= tap;
                  end
                // after the last compare the sweep waits for its check
                count <= '0;
                if (tap == 7'd127) sweep_wait <= 2'd1;
                else begin
                  tap <= tap + 1'b1;
                  clear_timer = 1'b1;
                end
              end
            end
            // one MOVE pulse right after each step
            if (count == '0 && tap != '0 && at.below_2) delay_move <= '1;
          end

          // half a bit from the edge, towards the middle of the delay range
          S_CENTER: begin
            if (at.zero && count == '0) begin
              delay_loadn <= 1'b0;
              count       <= '0;
              if (probe_step) begin
                lane_tap      <= '0;
                lane_tap[FCO] <= (fco_tap < 7'd64) ? fco_tap + 7'(HALF_BIT) : fco_tap - 7'(HALF_BIT);
              end else if (edge_found != '1) begin
                sweep_failed <= 1'b1;
                lane_tap     <= '0;
              end else begin
                sweep_failed <= 1'b0;
                untrained    <= 1'b0;
                for (int l = 0; l < LANES; l++)
                  lane_tap[l] <= (edge_tap[l] < 7'd64) ? edge_tap[l] + 7'(HALF_BIT)
                                                       : edge_tap[l] - 7'(HALF_BIT);
              end
            end else if (timer[1:0] == 2'd0 && (at.from_8 || count != '0)) begin
              for (int l = 0; l < LANES; l++) delay_move[l] <= count < {2'b00, lane_tap[l]};
              count <= count + 1'b1;
              if (count == 9'd128) begin
                next  = (sweep_failed && !probe_step) ? S_PROBE : S_ALIGN;
                clear_timer = 1'b1;
                count <= '0;
                probe_lead    <= '0;
                probe_diff    <= 1'b0;
                probe_changes <= '0;
                probe_two     <= 1'b0;
                probe_done    <= 1'b0;
              end
            end
          end

          // Each data lane's bit offset against the FCO boundary. The compare
          // at every fourth slot end only loads the step, unless a disable
          // meets it. The last step branches in its own cycle, ahead of a
          // FIFO gap there, which is not counted.
          S_OFFSETS: begin
            if (offsets_step && offsets_step_last) begin
              next  = S_CONFIG;
              clear_timer = 1'b1;
              count <= '0;
            end else if (underflow || rise_moved) begin
              next  = S_CHECK;
              clear_timer = 1'b1;
            end else if (at.zero) begin
              try_offset   <= -4'sd4;
              offset_found <= '0;
              count        <= '0;
            end else if (slot_end) begin
              count <= count + 1'b1;
              if (count[1:0] == 2'd3 && enabled) begin
                offsets_step      <= 1'b1;
                offsets_step_last <= try_offset == 4'sd5;
                for (int d = 0; d < 8; d++) offsets_step_match[d] <= hist[d][11:0] == expected;
              end
            end
          end

          // FCO's word against the slot before. The first slot end is
          // skipped and the second only takes the word. The compare is
          // registered and counted a cycle later, and a second change steps
          // FCO half a bit through S_CENTER from the cycle after it is
          // counted.
          S_PROBE: begin
            probe_diff <= slot_end && probe_lead == 2'd2 && hist[FCO][11:0] != probe_word;
            if (slot_end) begin
              if (probe_lead != 2'd0) probe_word <= hist[FCO][11:0];
              if (probe_lead != 2'd2) probe_lead <= probe_lead + 1'b1;
              else                    count      <= count + 1'b1;
            end
            if (probe_diff && probe_changes != 2'd2) probe_changes <= probe_changes + 1'b1;
  `ifdef LOCKSTEP_PROBE_FAULT
            probe_two  <= probe_changes != 2'd0;
  `else
            probe_two  <= probe_changes == 2'd2;
  `endif
            probe_done <= count == 9'd64 && !probe_diff && probe_changes != 2'd2;

            if (underflow) begin
              next  = S_CHECK;
              clear_timer = 1'b1;
            end else if (probe_two) begin
              probe_step <= 1'b1;
              next  = S_CENTER;
              clear_timer = 1'b1;
              count <= '0;
            end else if (probe_done) begin
              next  = S_ALIGN;
              clear_timer = 1'b1;
              count <= '0;
            end
          end

          default: next  = S_OFF;
        endcase

        // lost clock in any running state and in the retry pause
        if (clock_quiet && ((state == S_PHASE && at.from_16) || state == S_FILL ||
                            state == S_ALIGN || state == S_CONFIG || state == S_RUN ||
                            state == S_SWEEP || state == S_CENTER || state == S_OFFSETS ||
                            state == S_PROBE || state == S_RETRY)) begin
          blank         <= 1'b1;
          plan_ok       <= 1'b0;
          training      <= 1'b0;
          clock_lost    <= 1'b1;
          window_error  <= 1'b0;
          lost_seen     <= 1'b1;
          loss_reported <= 1'b1;
          if (state == S_FILL) reading <= 1'b0;
          next         = S_WAIT_CLOCK;
          clear_timer = 1'b1;
        end
      end

      // A change of state is made at the end of the move cycle, the cycle
      // after its decision. Clears that keep the state act at once.
      if (moving) begin
        state  <= move_to;
        moving <= 1'b0;
        timer  <= '0;
        if (move_to == S_WAIT_CLOCK || move_to == S_RESTART) reading <= 1'b0;
      end else if (next != state) begin
        move_to <= next;
        moving  <= 1'b1;
        timer   <= timer + 1'b1;
      end else begin
        timer <= clear_timer ? '0 : timer + 1'b1;
      end

      // a disable acts at once, in a move cycle too
      if (!enabled) begin
        blank    <= 1'b1;
        plan_ok  <= 1'b0;
        reading  <= 1'b0;
        training <= 1'b0;
        state    <= S_OFF;
        moving   <= 1'b0;
      end
    end

  assign state_code = state;

endmodule
