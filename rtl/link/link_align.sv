// Link clock side of one converter link: FIFO start, frame alignment, lane
// deskew training, slot placement and the restart sequence. Raw 4-bit lane
// words come from the link FIFO, the FCO lane gives the frame boundary in the
// slot grid, and every lane is cut into 12-bit samples at its trained bit
// offset. Each frame is written into a small ring at the slot in which it must
// be presented, so the output latency is fixed by the slot grid and not by the
// FIFO, and the link is accepted only when its frame boundary lies inside the
// acceptance window, which is set by the cut taken at each restart and
// training.
module link_align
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
  input  logic                 rst_train,   // copy of rst for the training registers
  input  logic                 slot_first,
  input  logic [1:0]           slot_phase,
  input  logic                 line_start,
  input  logic                 enable,
  input  logic                 train_start,
  input  logic [6:0]           cut_bits,

  // link FIFO and word domain
  input  logic [35:0]          fifo_data,
  input  logic                 fifo_valid,
  input  logic                 fifo_valid_next,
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
  output logic [7:0][11:0]     sample_raw,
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
  localparam int PROBE_SLOTS  = 64;
  localparam logic [11:0] FCO_FRAME = 12'hFC0;

  typedef enum logic [3:0] {
    S_OFF, S_WAIT_CLOCK, S_RESTART, S_PHASE, S_SLIP, S_FILL, S_ALIGN,
    S_CONFIG, S_RUN, S_CHECK, S_RETRY, S_SWEEP, S_CENTER, S_OFFSETS, S_PROBE
  } state_e;

  // The state is kept one-hot by hand, so every state test reads one register
  // bit and each bit's next value is a small sum of its own. The binary state
  // put eight LUT levels in front of its own clock enable. S_OFF's bit is
  // held inverted, so the all-zero register that a simulator starts from
  // before the first reset is S_OFF, as it was for the binary state.
  localparam int                STATES   = int'(S_PROBE) + 1;
  localparam logic [STATES-1:0] OFF_FLIP = STATES'(1) << S_OFF;

  (* fsm_encoding = "none" *) logic [STATES-1:0] state_held;
  logic [STATES-1:0] in_state;

  assign in_state = state_held ^ OFF_FLIP;

  logic [8:0]  timer;
  logic        timer_zero;
  logic [3:0]  position;
  logic        clock_quiet;

  // Timer compares, worked out a cycle ahead from timer + 1 so that no carry
  // chain sits in front of the state decisions. The timer only counts up or
  // clears, so a nonzero timer always matches the marks taken from timer + 1,
  // and a zero timer takes the marks of zero. The marks never depend on the
  // clear, which would put the whole state decision in front of them. A zero
  // timer is flagged by a register loaded with the clear (or the wrap), so the
  // choice costs no OR over the nine timer bits.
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
    logic from_15_below_511;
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
    mark.from_15_below_511 = value >= 9'd15 && value != 9'd511;
    return mark;
  endfunction

  timer_mark_t at;
  timer_mark_t at_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) at_next <= timer_marks(9'd1);
    else     at_next <= timer_marks(timer + 1'b1);

  assign at = timer_zero ? timer_marks(9'd0) : at_next;

  // quasi-static controls, registered to keep them off the state paths
  logic enabled;
  logic train_request;

  // The branch flags take their own copy, because the one register also
  // drives the control and FIFO reading and its fanout cost up to 1.3 ns.
  (* keep *) logic enabled_branch;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      enabled        <= 1'b0;
      enabled_branch <= 1'b0;
      train_request  <= 1'b0;
    end else begin
      enabled        <= enable;
      enabled_branch <= enable;
      train_request  <= train_start;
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
      if ((!in_state[S_WAIT_CLOCK] && !in_state[S_RETRY]) || (in_state[S_WAIT_CLOCK] && clock_quiet))
        long_count <= '0;
      else
        long_count <= long_count + 1'b1;
      return_done <= in_state[S_WAIT_CLOCK] && long_count == 17'(RETURN_CYCLES);
      retry_done  <= in_state[S_RETRY] && long_count == 17'(RETRY_CYCLES);
    end

  // slot number, constant through the slot
  logic [3:0] slot_number;

  always_ff @(posedge clk or posedge rst)
    if (rst)                     slot_number <= '0;
    else if (slot_phase == 2'd2) slot_number <= slot_number + 1'b1;

  // clock presence
  logic       toggle_seen;
  logic [3:0] quiet;
  logic       steady;

  // steady is enabled_branch && !clock_quiet, loaded from their inputs,
  // so each branch term has one input less
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      toggle_seen <= 1'b0;
      quiet       <= '0;
      clock_quiet <= 1'b0;
      steady      <= 1'b0;
    end else begin
      toggle_seen <= word_toggle;
      if (word_toggle != toggle_seen) quiet <= '0;
      else if (quiet != '1)           quiet <= quiet + 1'b1;
      clock_quiet <= quiet >= 4'(LOST_CYCLES);
      steady      <= enable && quiet < 4'(LOST_CYCLES);
    end

  // lane history
  logic [LANES-1:0][14:0] hist;
  logic [1:0]             h_phase;
  logic [3:0]             h_slot;
  logic                   h_valid;
  logic                   reading;
  logic                   reading_next;
  logic                   valid_copy;
  logic                   taking;
  logic                   underflow;
  logic                   slot_end;

  // The control reads its own copy of the FIFO's valid flag, loaded from the
  // FIFO's next value, because the FIFO's flag sits by its block RAM. The
  // FIFO's flag also clears asynchronously in a word-side reset, which the
  // copy sees a cycle late. The control asserts that reset only while it is
  // not reading, and rst_link resets the control too.
  // A FIFO gap in a move cycle is carried into the new state's first
  // cycle, where the old control would have seen it. Dropped, a gap just
  // before S_OFFSETS shifted every lane by a word and trained wrong offsets.
  logic gap_carried;

  assign fifo_read = reading && fifo_valid;
  assign taking    = reading && valid_copy;
  assign underflow = (reading && !valid_copy) || gap_carried;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_copy <= 1'b0;
      slot_end   <= 1'b0;
    end else begin
      valid_copy <= fifo_valid_next;
      slot_end   <= taking && slot_phase == 2'd2;
    end

  always_ff @(posedge clk) begin
    if (taking)
      for (int l = 0; l < LANES; l++) hist[l] <= {hist[l][10:0], fifo_data[4*l +: 4]};
    h_phase <= slot_phase;
    h_slot  <= slot_number;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) h_valid <= 1'b0;
    else     h_valid <= taking;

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
    end else if ((in_state[S_RESTART] || in_state[S_SWEEP]) && at.zero) begin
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
    if (!in_state[S_CONFIG])            plan_lane <= '0;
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

  // Window position measured from the cut, registered in two steps. Both
  // inputs stand still for more than 16 cycles before S_CONFIG reads it.
  logic [3:0] window_position;
  logic       in_window;

  always_ff @(posedge clk) begin
    window_position <= (position >= cut_rest[3:0]) ? position - cut_rest[3:0]
                                                   : position + 4'd12 - cut_rest[3:0];
    in_window       <= window_position >= 4'(WINDOW_GUARD) && window_position <= 4'(11 - WINDOW_GUARD);
  end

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

  // Ring slot a cycle ahead from the slot number, which h_slot follows a
  // cycle late. write_offset moves only in S_CONFIG, where plan_ok keeps
  // every transfer off; the adder in front of the ring's write address
  // missed by 0.38 ns at grade 7.
  always_ff @(posedge clk) write_slot <= slot_number + write_offset;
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

  // The ring is read in the last cycle of each slot, and the slot number
  // holds through the slot, so the read address is registered a cycle ahead.
  always_ff @(posedge clk or posedge rst)
    if (rst) next_slot <= 4'd1;
    else     next_slot <= slot_number + 1'b1;

  assign entry = ring[next_slot[2:0]];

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
  assign join_now = candidate && !joined && slot_first && line_start && in_state[S_RUN] && !blank;
  assign live     = candidate && (joined || join_now);
  assign sample     = live ? sample_held : '0;
  assign sample_raw = sample_held;

  always_ff @(posedge clk or posedge rst)
    if (rst)                          joined <= 1'b0;
    else if (join_now)                joined <= 1'b1;
    else if (slot_phase == 2'd2 && blank) joined <= 1'b0;

  // training captures: the slot-aligned 12 bits of every lane
  logic [LANES-1:0][11:0] reference;
  logic [LANES-1:0]       moved;
  logic [LANES-1:0]       edge_found;
  logic [LANES-1:0][6:0]  edge_tap;
  logic [6:0]             tap;
  logic [7:0]             offset_found;
  logic signed [3:0]      try_offset;
  logic [11:0]            expected;
  logic                   train_pending;
  logic                   training;
  logic                   sweep_failed;
  logic                   train_clear;
  logic                   lost_seen;
  // Set from the clock_lost of a stop until the DCO toggles again, and while
  // off, where the divider is held. Only the wait reads it: no other state
  // is reached with a quiet DCO that was reported.
  logic                   loss_reported;

  // p + r for r in -4..4, taken modulo 12
  function automatic logic [3:0] position_mod12(input logic [4:0] value);
    if (value > 5'd27)  return 4'(value + 5'd12);
    if (value >= 5'd12) return 4'(value - 5'd12);
    return value[3:0];
  endfunction

  // Rotation, then the rotated pattern, in two registered steps.
  // try_offset holds for four slots before each compare and p through
  // training, so the two cycles are never seen.
  logic [3:0] expected_rotation;

  always_ff @(posedge clk) begin
    expected_rotation <= position_mod12(5'(position) + 5'(signed'(try_offset)));
    expected          <= rotate_right(TRAIN_PATTERN, expected_rotation);
  end


  // Step counters, one for each state that counts. Each is cleared outside
  // its state, as every entry into that state did before, so its next value
  // needs none of the other states' decisions.
  logic [8:0] phase_count;
  logic [4:0] align_count;
  logic [4:0] sweep_count;
  logic [7:0] center_count;
  logic [1:0] offset_count;
  logic       align_step;
  logic       align_first;
  logic       align_last;
  logic       sweep_step;
  logic       sweep_zero;
  logic       sweep_settle;
  logic       sweep_compare;
  logic       sweep_last;
  logic       tap_zero;
  logic       tap_last;

  // S_ALIGN takes a step on every frame boundary, which may come on
  // consecutive cycles, so its compares are loaded with the step.
  assign align_step = in_state[S_ALIGN] && !underflow && at.from_24 && rise_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      align_first  <= 1'b1;
      align_last   <= 1'b0;
    end else if (!in_state[S_ALIGN]) begin
      align_first  <= 1'b1;
      align_last   <= 1'b0;
    end else if (align_step) begin
      align_first  <= align_count == 5'd31;
      align_last   <= align_count == 5'd15;
    end

  // S_SWEEP's compares are loaded with its step in the same way
  assign sweep_step = in_state[S_SWEEP] && !underflow && slot_end;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep_zero    <= 1'b1;
      sweep_settle  <= 1'b0;
      sweep_compare <= 1'b0;
      sweep_last    <= 1'b0;
    end else if (!in_state[S_SWEEP]) begin
      sweep_zero    <= 1'b1;
      sweep_settle  <= 1'b0;
      sweep_compare <= 1'b0;
      sweep_last    <= 1'b0;
    end else if (sweep_step) begin
      sweep_zero    <= sweep_count == 5'(SETTLE_SLOTS + COMPARE_SLOTS);
      sweep_settle  <= sweep_count == 5'(SETTLE_SLOTS - 1);
      sweep_compare <= sweep_count >= 5'(SETTLE_SLOTS) && sweep_count != 5'(SETTLE_SLOTS + COMPARE_SLOTS);
      sweep_last    <= sweep_count == 5'(SETTLE_SLOTS + COMPARE_SLOTS - 1);
    end

  // S_CENTER steps every fourth cycle at most, so its compares may be a
  // cycle old: the count and the taps stand still for three cycles first.
  logic                   center_started;
  logic                   center_end;
  logic [LANES-1:0]       center_below;

  always_ff @(posedge clk) begin
    center_started <= center_count != '0;
    center_end     <= center_count == 8'd128;
    for (int l = 0; l < LANES; l++) center_below[l] <= center_count < {1'b0, lane_tap[l]};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase_count  <= '0;
      align_count  <= '0;
      sweep_count  <= '0;
      center_count <= '0;
      offset_count <= '0;
    end else begin
      if (!in_state[S_PHASE])               phase_count <= '0;
      else if (at.from_64 && phase_safe)    phase_count <= phase_count + 1'b1;

      if (!in_state[S_ALIGN]) align_count <= '0;
      else if (align_step)    align_count <= align_count + 1'b1;

      if (!in_state[S_SWEEP]) sweep_count <= '0;
      else if (sweep_step)    sweep_count <= sweep_last ? '0 : sweep_count + 1'b1;

      if (!in_state[S_CENTER]) center_count <= '0;
      else if (timer[1:0] == 2'd0 && (at.from_8 || center_started))
        center_count <= center_count + 1'b1;

      if (!in_state[S_OFFSETS] || at.zero)  offset_count <= '0;
      else if (!underflow && slot_end)      offset_count <= offset_count + 1'b1;
    end

  // ring distance check, registered; it settles by cycle 13 of S_CONFIG
  logic distance_ok;

  always_ff @(posedge clk)
    distance_ok <= ring_distance >= 5'd2 && ring_distance <= 5'd7;

  // window and distance, registered once more; settled by cycle 14
  logic config_pass;

  always_ff @(posedge clk)
    config_pass <= in_window && distance_ok;

  // Lane compares of the training steps. At a slot end the upper eight bits
  // of each lane are the lower eight of the cycle before, and the reference
  // and expected words stand still for more than a slot before a compare,
  // so the upper halves are compared a cycle early.
  logic [LANES-1:0] upper_moved;
  logic [7:0]       upper_match;
  logic [LANES-1:0] lane_moved;
  logic [7:0]       lane_match;

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) begin
      upper_moved[l] <= hist[l][7:0] != reference[l][11:4];
      if (l < 8) upper_match[l] <= hist[l][7:0] == expected[11:4];
    end

  always_comb
    for (int l = 0; l < LANES; l++) begin
      lane_moved[l] = upper_moved[l] || hist[l][3:0] != reference[l][3:0];
      if (l < 8) lane_match[l] = upper_match[l] && hist[l][3:0] == expected[3:0];
    end

  // Frame check of the sweep, on every lane. A lane's word may move one bit
  // later at its own edge and once more about a bit (83 taps) after it. At
  // an edge each bit may show either of its two places for a few taps, so
  // the guard accepts any mix of them. Any other word at a compare is a
  // moved frame. The check is registered twice: the lanes in the compare
  // cycle, their AND in the next, so the control sees it two cycles later.
  // A lane flickering at tap 0 may give a mixed tap 0 word, so the first
  // twelve taps go unchecked, and a lane whose edge lies in the first four
  // takes its word at tap 12, one bit earlier, as its tap 0 word.
  localparam int GUARD_TAPS  = 8;
  localparam int SECOND_TAPS = 64;
  localparam int START_TAPS  = 12;
  localparam int EARLY_TAPS  = 4;

  logic [LANES-1:0][11:0] lane_later;
  logic [LANES-1:0][11:0] lane_second;
  logic [LANES-1:0]       first_open;
  logic [LANES-1:0]       second_open;
  logic [LANES-1:0]       upper_first;
  logic [LANES-1:0]       upper_later;
  logic [LANES-1:0]       upper_second;
  logic [LANES-1:0]       lane_ok;
  logic                   check_pending;
  logic                   tap_checked;
  logic                   tap_retake;
  logic [LANES-1:0]       early_edge;
  logic                   sweep_moved;
  logic [1:0]             sweep_over;

  always_comb
    for (int l = 0; l < LANES; l++) begin
      lane_later[l]  = rotate_right(reference[l], 4'd1);
      lane_second[l] = rotate_right(reference[l], 4'd2);
    end

  always_ff @(posedge clk) begin
    tap_checked <= tap >= 7'(START_TAPS);
    tap_retake  <= tap == 7'(START_TAPS);
    for (int l = 0; l < LANES; l++) early_edge[l] <= edge_found[l] && edge_tap[l] < 7'(EARLY_TAPS);
  end

  // upper eight bits a cycle early, with the tap windows folded in
  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) begin
      first_open[l]   <= !edge_found[l] || 8'(tap) < 8'(edge_tap[l]) + 8'(GUARD_TAPS);
      second_open[l]  <= edge_found[l] && 8'(tap) >= 8'(edge_tap[l]) + 8'(SECOND_TAPS);
      upper_first[l]  <= first_open[l] &&
                         ((hist[l][7:0] ^ reference[l][11:4]) & (hist[l][7:0] ^ lane_later[l][11:4])) == '0;
      upper_later[l]  <= hist[l][7:0] == lane_later[l][11:4];
      upper_second[l] <= second_open[l] &&
                         ((hist[l][7:0] ^ lane_later[l][11:4]) & (hist[l][7:0] ^ lane_second[l][11:4])) == '0;
    end

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      lane_ok[l] <= (upper_first[l] &&
                     ((hist[l][3:0] ^ reference[l][3:0]) & (hist[l][3:0] ^ lane_later[l][3:0])) == '0) ||
                    (upper_later[l] && hist[l][3:0] == lane_later[l][3:0]) ||
                    (upper_second[l] &&
                     ((hist[l][3:0] ^ lane_later[l][3:0]) & (hist[l][3:0] ^ lane_second[l][3:0])) == '0);

  // Held from the failed compare to the next training's clear, so the
  // sweep's last compare still stops the move to S_CENTER.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      check_pending <= 1'b0;
      sweep_moved   <= 1'b0;
      sweep_over    <= '0;
    end else begin
      check_pending <= in_state[S_SWEEP] && slot_end && sweep_compare && tap_checked;
      if (train_clear)                         sweep_moved <= 1'b0;
      else if (check_pending && lane_ok != '1) sweep_moved <= 1'b1;
      sweep_over <= {in_state[S_SWEEP] && sweep_over[0], in_state[S_SWEEP] && !underflow && slot_end && sweep_last && tap_last};
    end

  // FCO probe at an untrained tap. Until a sweep has set the taps, FCO's
  // bit edge may lie at its tap, and with the converter's jitter its bits
  // then flicker from frame to frame, which fails every alignment and
  // frame check. Before aligning on untrained taps the link watches FCO's
  // word for 64 slots, and a second change of it moves FCO half a bit
  // through S_CENTER. One real move changes the word once and is left to
  // the alignment. The first slot end may hold bits from before reading
  // started, so it is skipped.
  logic                   untrained;
  logic [6:0]             fco_tap;
  logic [6:0]             flip_tap;
  logic                   flipping;
  logic [11:0]            probe_word;
  logic                   probe_diff;
  logic [6:0]             probe_count;
  logic [1:0]             probe_changes;
  logic                   probe_flip;
  logic                   probe_pass;

  always_ff @(posedge clk) begin
    flip_tap <= (fco_tap < 7'd64) ? fco_tap + 7'(HALF_BIT) : fco_tap - 7'(HALF_BIT);
    if (slot_end) probe_word <= hist[FCO][11:0];
  end

  // entered from S_PROBE or from the sweep, held through S_CENTER
  always_ff @(posedge clk or posedge rst)
    if (rst)                    flipping <= 1'b0;
    else if (!in_state[S_CENTER]) flipping <= in_state[S_PROBE];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      probe_diff    <= 1'b0;
      probe_count   <= '0;
      probe_changes <= '0;
      probe_flip    <= 1'b0;
      probe_pass    <= 1'b0;
    end else if (!in_state[S_PROBE]) begin
      probe_diff    <= 1'b0;
      probe_count   <= '0;
      probe_changes <= '0;
      probe_flip    <= 1'b0;
      probe_pass    <= 1'b0;
    end else begin
      probe_diff <= slot_end && probe_count >= 7'd2 && hist[FCO][11:0] != probe_word;
      if (slot_end && probe_count != 7'(PROBE_SLOTS + 2)) probe_count <= probe_count + 1'b1;
      if (probe_diff && probe_changes != 2'd2)            probe_changes <= probe_changes + 1'b1;
      probe_flip <= probe_changes == 2'd2;
      probe_pass <= probe_count == 7'(PROBE_SLOTS + 2) && !probe_diff && probe_changes != 2'd2;
    end

  // branch decisions
  logic phase_pass;
  logic fill_go;
  logic align_seen;
  logic align_done;
  logic align_retry;
  logic run_check;
  logic sweep_check;
  logic offsets_check;
  logic sweep_end;
  logic center_move;
  logic center_go;
  logic lost;
  logic offsets_step;
  logic offsets_final;
  logic [7:0] offsets_match;

  assign phase_pass   = phase_count >= 9'd128 || word_slipped;
  assign fill_go      = valid_copy && at.fill_done;
  assign align_seen   = at.from_24 && rise_seen;
  assign align_done   = !underflow && align_seen && align_last && !rise_moved;
  assign align_retry  = !underflow && (align_seen ? !align_first && rise_moved : at.at_200);
  assign run_check    = underflow || frame_moved;
  assign sweep_check  = underflow || sweep_moved;
  assign offsets_check = underflow || rise_moved;
  assign sweep_end    = !underflow && slot_end && sweep_last;
  assign center_move  = timer[1:0] == 2'd0 && (at.from_8 || center_started);
  assign center_go    = center_move && center_end;

  // Branches in two cycles. In cycle n every branch that the present state
  // takes is worked out from registers and loaded into its target's flag; in
  // cycle n + 1 (the move cycle) the control moves there and clears its
  // timer. Flags loaded in the first cycle of a state belong to the state
  // just left and are ignored. At grade 7 a decision and its use took up to
  // seven LUT levels in one cycle. A disable still moves to S_OFF at once.
  logic [STATES-1:0] branch_next;
  logic [STATES-1:0] branch;
  logic              branch_any;
  logic              entered;
  logic              moving;

  always_comb begin
    branch_next[S_OFF] = 1'b0;

    branch_next[S_WAIT_CLOCK] = enabled_branch && ((in_state[S_OFF]) || lost ||
                                                   (in_state[S_CHECK] && at.at_16 && clock_quiet));

    branch_next[S_RESTART] = steady && ((in_state[S_WAIT_CLOCK] && return_done) ||
                                        (in_state[S_CHECK] && at.at_16) ||
                                        (in_state[S_RETRY] && retry_done));

    branch_next[S_PHASE] = enabled_branch && ((in_state[S_RESTART] && at.at_24) || (in_state[S_SLIP] && at.at_31));

    branch_next[S_SLIP] = enabled_branch && in_state[S_PHASE] && at.at_319 && !phase_pass && !clock_quiet;

    branch_next[S_FILL] = steady && in_state[S_PHASE] && at.at_319 && phase_pass;

    branch_next[S_ALIGN] = steady && ((in_state[S_FILL] && fill_go && !untrained) ||
                                      (in_state[S_CENTER] && center_go && (flipping || !untrained)) ||
                                      (in_state[S_PROBE] && !underflow && probe_pass));

    branch_next[S_PROBE] = steady && ((in_state[S_FILL] && fill_go && untrained) ||
                                      (in_state[S_CENTER] && center_go && !flipping && untrained));

    branch_next[S_CONFIG] = steady && ((in_state[S_ALIGN] && align_done && !training) ||
                                       (in_state[S_OFFSETS] && offsets_final));

    branch_next[S_RUN] = steady && in_state[S_CONFIG] && at.at_16 && config_pass;

    branch_next[S_CHECK] = steady && ((in_state[S_ALIGN] && underflow) ||
                                      (in_state[S_PROBE] && underflow) ||
                                      (in_state[S_SWEEP] && sweep_check) ||
                                      (in_state[S_OFFSETS] && offsets_check && !offsets_final) ||
                                      (in_state[S_RUN] && run_check));

    branch_next[S_RETRY] = steady && ((in_state[S_ALIGN] && align_retry) ||
                                      (in_state[S_CONFIG] && at.at_16 && !config_pass));

    branch_next[S_SWEEP] = steady && in_state[S_RUN] && !run_check && train_pending;

    branch_next[S_CENTER] = steady && ((in_state[S_SWEEP] && sweep_over[1] && !sweep_check) ||
                                       (in_state[S_PROBE] && !underflow && probe_flip));

    branch_next[S_OFFSETS] = steady && in_state[S_ALIGN] && align_done && training;
  end

  // The flag OR is a register of its own, so a move is one LUT level from
  // registers.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      branch     <= '0;
      branch_any <= 1'b0;
    end else begin
      branch     <= branch_next;
      branch_any <= branch_next != '0;
    end

  assign moving = !entered && branch_any;

  // Lost clock in any running state and in the retry pause, loaded with the
  // next cycle's terms: the clock check, the state after this cycle's move
  // or disable, and S_PHASE's timer mark (timer + 1 from 16, no clear). It
  // keeps the state OR out of the branch and the control's enables.
  localparam logic [STATES-1:0] RUNNING =
    (STATES'(1) << S_FILL) | (STATES'(1) << S_ALIGN) | (STATES'(1) << S_CONFIG) | (STATES'(1) << S_RUN) |
    (STATES'(1) << S_SWEEP) | (STATES'(1) << S_CENTER) | (STATES'(1) << S_OFFSETS) | (STATES'(1) << S_RETRY) |
    (STATES'(1) << S_PROBE);

  always_ff @(posedge clk or posedge rst)
    if (rst) lost <= 1'b0;
    else     lost <= quiet >= 4'(LOST_CYCLES) && enabled &&
                     (((moving ? branch : in_state) & RUNNING) != '0 ||
                      (!moving && in_state[S_PHASE] && at.from_15_below_511));

  always_ff @(posedge clk or posedge rst)
    if (rst) gap_carried <= 1'b0;
    else     gap_carried <= moving && reading && !valid_copy;

  // Move-cycle holds of the states whose actions could fire again in it,
  // each from its own targets' flags only. The other states' actions either
  // cannot fire in a move cycle or load the values already held.
  logic hold_align;
  logic hold_run;
  logic hold_sweep;
  logic hold_offsets;
  logic hold_lost;

  assign hold_align   = !entered && (branch[S_CONFIG] || branch[S_OFFSETS] || branch[S_RETRY] ||
                                     branch[S_CHECK] || branch[S_WAIT_CLOCK]);
  assign hold_run     = !entered && (branch[S_CHECK] || branch[S_SWEEP] || branch[S_WAIT_CLOCK]);
  assign hold_sweep   = !entered && (branch[S_CENTER] || branch[S_CHECK] || branch[S_WAIT_CLOCK]);
  assign hold_offsets = !entered && (branch[S_CONFIG] || branch[S_CHECK] || branch[S_WAIT_CLOCK]);
  assign hold_lost    = moving;

  // The timer clears on every move. S_FILL also restarts its count while
  // the FIFO shows no word, and S_SWEEP at every tap step, which times the
  // DELAYF MOVE pulse after it.
  logic clear_timer;

  assign clear_timer = moving || (in_state[S_FILL] && !valid_copy) || (in_state[S_SWEEP] && sweep_end && !tap_last);

  // FIFO reading: starts with S_FILL's branch, ends with the move into
  // S_WAIT_CLOCK or S_RESTART, in S_RETRY or on a disable
  logic reading_start;
  logic reading_stop;

  assign reading_start = in_state[S_FILL] && fill_go && !clock_quiet && !moving;
  assign reading_stop  = moving && (branch[S_WAIT_CLOCK] || branch[S_RESTART]);
  assign reading_next  = enabled && !in_state[S_RETRY] && !reading_stop && (reading || reading_start);

  always_ff @(posedge clk or posedge rst)
    if (rst) reading <= 1'b0;
    else     reading <= reading_next;

  // Training steps, each register with its own enable. A training begins
  // when S_RUN takes the request, sweeps at S_SWEEP's slot ends, centres in
  // S_CENTER's first cycle and finds the offsets at S_OFFSETS's slot ends.
  // A sweep step does not wait for the FIFO: a gap in its cycle still sends
  // the link to S_CHECK, which ends the training, and the next training
  // clears every sweep register that a step loads before reading it.
  logic sweep_tick;
  logic sweep_load;
  logic center_load;
  logic train_take;
  logic offsets_init;
  logic offsets_tick;

  // The sweep tick is a register loaded with the next cycle's state and
  // slot end, and the clear-or-tick enable of the edge flags one of its
  // own, because their enable nets reach about 200 registers. From the
  // state decode they missed clk_link at grade 7 (spread of f0a4524).
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep_tick <= 1'b0;
      sweep_load <= 1'b0;
    end else begin
      sweep_tick <= enabled && (moving ? branch[S_SWEEP] : in_state[S_SWEEP]) && taking && slot_phase == 2'd2;
      sweep_load <= (enabled && (moving ? branch[S_SWEEP] : in_state[S_SWEEP]) && taking && slot_phase == 2'd2) ||
                    (in_state[S_RUN] && train_pending);
    end

  // Sweep clear, a cycle after S_RUN holds a pending training. S_RUN takes
  // the training two cycles before S_SWEEP is entered at the earliest, so
  // the clear still lands first. An extra clear while the training waits is
  // harmless, since only S_SWEEP and S_CENTER read these registers. It keeps
  // the FIFO check and the branch holds off their enables
  // (runs/release-g7-1.md, seed 2).
  always_ff @(posedge clk or posedge rst)
    if (rst) train_clear <= 1'b0;
    else     train_clear <= in_state[S_RUN] && train_pending;

  assign center_load  = in_state[S_CENTER] && entered;
  assign train_take   = in_state[S_RUN] && !hold_run && !run_check && train_pending;
  // The offsets start in S_OFFSETS's first cycle even with a FIFO gap in
  // it, which ends the training in S_CHECK before any step reads them.
  assign offsets_init = in_state[S_OFFSETS] && entered;
  assign offsets_tick = in_state[S_OFFSETS] && enabled && !offsets_check && !hold_offsets && !at.zero &&
                        slot_end && offset_count == 2'd3;

  // The offsets step is taken in the cycle after its compare, from these
  // registers alone, and nothing in that cycle cancels it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      offsets_step  <= 1'b0;
      offsets_final <= 1'b0;
    end else begin
      offsets_step  <= offsets_tick;
      offsets_final <= offsets_tick && try_offset == 4'sd5;
    end

  always_ff @(posedge clk) offsets_match <= lane_match;

  // The sweep registers are split by enable, so the 108 reference bits and
  // the edge taps load on the sweep tick alone and not behind the start.
  always_ff @(posedge clk or posedge rst_train)
    if (rst_train) begin
      tap      <= '0;
      tap_zero <= 1'b1;
      tap_last <= 1'b0;
    end else if (train_clear) begin
      tap      <= '0;
      tap_zero <= 1'b1;
      tap_last <= 1'b0;
    end else if (sweep_tick && sweep_last && !tap_last) begin
      tap      <= tap + 1'b1;
      tap_zero <= 1'b0;
      tap_last <= tap == 7'd126;
    end

  always_ff @(posedge clk or posedge rst_train)
    if (rst_train) begin
      edge_found <= '0;
      moved      <= '0;
    end else if (sweep_load) begin
      if (train_clear) begin
        edge_found <= '0;
        moved      <= '0;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          if (sweep_compare && lane_moved[l])           moved[l]      <= 1'b1;
          if (sweep_last && moved[l] && !edge_found[l]) edge_found[l] <= 1'b1;
        end
      end
    end

  always_ff @(posedge clk or posedge rst_train)
    if (rst_train) begin
      edge_tap  <= '0;
      reference <= '0;
    end else if (sweep_tick) begin
      for (int l = 0; l < LANES; l++) begin
        if (sweep_settle && tap_zero)                 reference[l] <= hist[l][11:0];
        if (sweep_settle && tap_retake && early_edge[l]) reference[l] <= rotate_right(hist[l][11:0], 4'd11);
        if (sweep_last && moved[l] && !edge_found[l]) edge_tap[l]  <= tap;
      end
    end

  // Half a bit from the edge, towards the middle of the delay range. The
  // centre taps and the all-found flag follow the edges a cycle late; the
  // edges stand still from the last sweep step, four cycles before S_CENTER.
  logic [LANES-1:0][6:0] center_tap;
  logic                  all_found;

  always_ff @(posedge clk) begin
    all_found <= edge_found == '1;
    for (int l = 0; l < LANES; l++)
      center_tap[l] <= (edge_tap[l] < 7'd64) ? edge_tap[l] + 7'(HALF_BIT)
                                             : edge_tap[l] - 7'(HALF_BIT);
  end

  // A probe's centring loads every lane with tap 0 and FCO half a bit from
  // where it was, and keeps the sweep's result.
  always_ff @(posedge clk or posedge rst_train)
    if (rst_train) begin
      sweep_failed <= 1'b0;
      lane_tap     <= '0;
      untrained    <= 1'b1;
    end else if (center_load && flipping) begin
      lane_tap      <= '0;
      lane_tap[FCO] <= flip_tap;
    end else if (center_load) begin
      sweep_failed <= !all_found;
      lane_tap     <= all_found ? center_tap : '0;
      untrained    <= !all_found;
    end else if (train_take) begin
      untrained    <= 1'b1;
    end

  // FCO's DELAYF tap, counted from the control's own LOADN and MOVE
  // outputs, so a centring cut short by a lost clock or a disable leaves
  // the tap the delay really has. DELAYF steps on MOVE's falling edge.
  logic fco_move_seen;

  always_ff @(posedge clk or posedge rst_train)
    if (rst_train) begin
      fco_tap       <= '0;
      fco_move_seen <= 1'b0;
    end else begin
      fco_move_seen <= delay_move[FCO];
      if (!delay_loadn)                                              fco_tap <= '0;
      else if (fco_move_seen && !delay_move[FCO] && fco_tap != 7'd127) fco_tap <= fco_tap + 1'b1;
    end

  // each data lane's bit offset against the FCO boundary
  always_ff @(posedge clk or posedge rst_train)
    if (rst_train) begin
      try_offset   <= '0;
      offset_found <= '0;
      lane_offset  <= '0;
      trained      <= 1'b0;
      train_error  <= 1'b0;
    end else if (offsets_init) begin
      try_offset   <= -4'sd4;
      offset_found <= '0;
    end else if (offsets_final) begin
      if (sweep_failed || offset_found != '1) lane_offset <= '0;
      train_error <= sweep_failed || offset_found != '1;
      trained     <= !(sweep_failed || offset_found != '1);
    end else if (offsets_step) begin
      for (int d = 0; d < 8; d++)
        if (offsets_match[d] && !offset_found[d]) begin
          offset_found[d] <= 1'b1;
          lane_offset[d]  <= try_offset;
        end
      try_offset <= try_offset + 4'sd1;
    end

  // control
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state_held     <= '0;
      entered        <= 1'b0;
      timer          <= '0;
      timer_zero     <= 1'b1;
      eclk_stop      <= 1'b1;
      div_reset      <= 1'b1;
      word_slip      <= 1'b0;
      word_reset     <= 1'b1;
      delay_loadn    <= 1'b0;  // taps to 0 in reset, as the count says
      delay_move     <= '0;
      blank          <= 1'b1;
      position       <= '0;
      plan_ok        <= 1'b0;
      capture_phase  <= '0;
      capture_bit    <= '0;
      transfer_phase <= '0;
      write_offset   <= '0;
      word_slipped   <= 1'b0;
      train_done     <= 1'b0;
      train_pending  <= 1'b0;
      training       <= 1'b0;
      lost_seen      <= 1'b0;
      loss_reported  <= 1'b1;
      clock_lost     <= 1'b0;
      returned       <= 1'b0;
      slip           <= 1'b0;
      window_error   <= 1'b0;
      frame_position <= '0;
    end else begin
      if (!enabled)    state_held <= '0;  // S_OFF, held inverted
      else if (moving) state_held <= branch ^ OFF_FLIP;
      entered    <= moving || (!enabled && !in_state[S_OFF]);
      timer      <= clear_timer ? '0 : timer + 1'b1;
      timer_zero <= clear_timer || timer == '1;

      clock_lost   <= 1'b0;
      returned     <= 1'b0;
      slip         <= 1'b0;
      window_error <= 1'b0;
      word_slip    <= 1'b0;
      delay_loadn  <= 1'b1;
      delay_move   <= '0;
      if (!clock_quiet) loss_reported <= 1'b0;

      // Last offsets step, before a request of the same cycle. A request
      // held during the training keeps train_done low for the next one.
      if (offsets_final) begin
        training   <= 1'b0;
        train_done <= !train_pending;
      end

      if (train_request) begin
        train_pending <= 1'b1;
        train_done    <= 1'b0;
      end

      unique case (1'b1)
        in_state[S_OFF]: begin
          eclk_stop     <= 1'b1;
          div_reset     <= 1'b1;
          word_reset    <= 1'b1;
          loss_reported <= 1'b1;
        end

        // Divider running, wait for a steady word clock. A clock that came
        // back and stops again in the wait is a loss of its own.
        in_state[S_WAIT_CLOCK]: begin
          eclk_stop  <= 1'b0;
          div_reset  <= 1'b0;
          word_reset <= 1'b1;
          if (return_done && !clock_quiet) begin
            returned  <= lost_seen;
            lost_seen <= 1'b0;
          end
          if (clock_quiet && !loss_reported && !moving) begin
            clock_lost    <= 1'b1;
            lost_seen     <= 1'b1;
            loss_reported <= 1'b1;
          end
        end

        // stop ECLK, reset the divider, restart ECLK, then release the word side
        in_state[S_RESTART]: begin
          eclk_stop    <= at.below_16;
          div_reset    <= at.from_4 && at.below_12;
          word_reset   <= 1'b1;
          word_slipped <= 1'b0;
        end

        // guard band: is the word clock edge in the middle half of the link cycle
        in_state[S_PHASE]: word_reset <= 1'b1;

        in_state[S_SLIP]: begin
          word_reset   <= 1'b1;
          word_slip    <= at.below_4;
          word_slipped <= 1'b1;
        end

        // start reading a fixed number of words after the first one arrives
        in_state[S_FILL]: word_reset <= 1'b0;

        // frame boundary from FCO, steady for 16 slots
        in_state[S_ALIGN]:
          if (hold_align) ;
          else if (!underflow && align_seen) begin
            if (align_first)     position     <= rise_position;
            else if (rise_moved) window_error <= 1'b1;
          end else if (!underflow && at.at_200) window_error <= 1'b1;

        in_state[S_CONFIG]: if (!moving) begin
          plan_ok        <= 1'b0;
          frame_position <= position;
          if (at.at_16) begin
            for (int l = 0; l < LANES; l++) begin
              capture_phase[l] <= mod3(3'(q_end[l] >> 2));
              capture_bit[l]   <= q_end[l][1:0];
            end
            transfer_phase <= mod3(transfer_cycle);
            write_offset   <= ring_distance[3:0];
            if (!config_pass) window_error <= 1'b1;
          end
        end

        // The held lane samples follow the new plan after one slot, so the
        // ring and the FCO check start two slots after the plan is set.
        in_state[S_RUN]: if (!hold_run) begin
          if (at.at_6) begin
            plan_ok <= 1'b1;
            blank   <= 1'b0;
          end
          if (run_check) blank <= 1'b1;
          else if (train_pending) begin
            train_pending <= 1'b0;
            training      <= 1'b1;
            blank         <= 1'b1;
            plan_ok       <= 1'b0;
            delay_loadn   <= 1'b0;
          end
        end

        // blank, then tell a lost clock from a slip
        in_state[S_CHECK]: begin
          blank   <= 1'b1;
          plan_ok <= 1'b0;
          if (at.at_16) begin
            training <= 1'b0;
            if (clock_quiet) begin
              clock_lost    <= 1'b1;
              lost_seen     <= 1'b1;
              loss_reported <= 1'b1;
            end else slip <= 1'b1;
          end
        end

        in_state[S_RETRY]: begin
          blank   <= 1'b1;
          plan_ok <= 1'b0;
        end

        // Sweep every lane delay over all taps and note the first tap at which
        // the lane's slot-aligned bits change, which is a bit edge.
        // one MOVE pulse right after each step
        in_state[S_SWEEP]:
          if (!hold_sweep && sweep_zero && !tap_zero && at.below_2) delay_move <= '1;

        // half a bit from the edge, towards the middle of the delay range
        in_state[S_CENTER]:
          if (moving) ;
          else if (entered)              delay_loadn <= 1'b0;
          else if (center_move)          delay_move  <= center_below;

        // lane bit offsets, stepped outside the case
        in_state[S_OFFSETS]: ;

        // FCO watched outside the case
        in_state[S_PROBE]: ;

      endcase

      if (lost && !hold_lost) begin
        blank         <= 1'b1;
        plan_ok       <= 1'b0;
        training      <= 1'b0;
        clock_lost    <= 1'b1;
        lost_seen     <= 1'b1;
        loss_reported <= 1'b1;
        window_error  <= 1'b0;  // the loss wins, one event per cycle
      end

      if (!enabled) begin
        blank    <= 1'b1;
        plan_ok  <= 1'b0;
        training <= 1'b0;
      end
    end

`ifndef SYNTHESIS
  // registered move, loss and centring terms against their one-cycle forms
  logic [LANES-1:0][6:0] center_tap_now;

  always_comb
    for (int l = 0; l < LANES; l++)
      center_tap_now[l] = (edge_tap[l] < 7'd64) ? edge_tap[l] + 7'(HALF_BIT) : edge_tap[l] - 7'(HALF_BIT);

  always @(posedge clk or posedge rst)
    if (!rst) begin
      if (moving != (!entered && branch != '0))
        $error("link_align: move differs from the branch flags");
      if (lost != (clock_quiet && ((in_state[S_PHASE] && at.from_16) || (in_state & RUNNING) != '0)))
        $error("link_align: lost differs from the clock check of the running states");
      if (lost && !moving && loss_reported)
        $error("link_align: a stop reported in the wait reached a running state");
      if (center_load != (in_state[S_CENTER] && at.zero && !center_started))
        $error("link_align: centring load differs from the first cycle of S_CENTER");
      if (sweep_tick != (in_state[S_SWEEP] && slot_end) || sweep_load != (sweep_tick || train_clear))
        $error("link_align: sweep tick differs from the state and slot end");
      if (center_load && (all_found != (edge_found == '1) || center_tap != center_tap_now))
        $error("link_align: centre taps differ from the edge taps");
      if (transfer && write_slot != h_slot + write_offset)
        $error("link_align: ring slot differs from the slot and its offset");
      if (steady != (enabled_branch && !clock_quiet))
        $error("link_align: steady differs from the enable and the clock check");
      if (in_state[S_CONFIG] && at.at_16 && config_pass != (in_window && distance_ok))
        $error("link_align: window check differs from its inputs at the decision");
    end
`endif

  // binary code of the one-hot state
  always_comb begin
    state_code = '0;
    for (int s = 0; s < STATES; s++)
      if (in_state[s]) state_code = state_code | 4'(s);
  end

endmodule
