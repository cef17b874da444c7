// Transmit sequencer in clk_dp. The sync pins are sampled once per slot in
// its last cycle, and every rising line sync travels down a slot-wide delay
// line until the slot in which its sample 0 reaches the datapath. There it is
// accepted or rejected by the outcome table, and accepted lines are counted
// into frames. Freeze and scan disable act at frame boundaries only, and a
// frame ends once the datapath is idle after its last line. The frozen state
// follows the frame store's, so a datapath reset cannot make the two differ.
module sequencer
  import rx_pkg::cfg_t;
  import rx_pkg::LINK_LATENCY_SLOTS;
  import host_pkg::*;
#(
  parameter int FOLD        = 3,
  parameter int GUARD_SLOTS = 4
) (
  input  logic       clk_dp,
  input  logic       rst_dp,

  input  logic       line_sync,
  input  logic       frame_sync,

  input  logic [1:0] slot_phase,
  // Every unit gets the whole configuration and reads a few fields of it.
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t       cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       cfg_valid,
  input  logic       pipe_busy,
  input  logic [3:0] live,
  input  logic       delay_clamp,

  // frame store state, from clk_sram
  input  logic       store_frozen,
  input  logic       rst_sram,

  output logic       line_start,
  output logic       line_start_next,
  output logic       line_armed,
  output logic [5:0] line_tx,
  output logic       frame_start,
  output logic       frame_first,
  output logic       frame_done,
  output logic [3:0]  frame_blanked,
  output logic [31:0] frame_errors,
  output logic       frame_cut,
  output logic       freeze,
  output logic       unfreeze,
  output logic       scanning,
  output logic       frozen,
  output logic       early_line,
  output logic       extra_line,
  output logic       short_frame
);

  localparam logic [1:0] LAST_PHASE = 2'(FOLD - 1);

  // The grade 7 gearbox hands the datapath each link slot one slot later.
  localparam int GEARBOX_SLOTS = (FOLD == 2) ? 1 : 0;
  localparam int DELAY_DEPTH   = 31 + LINK_LATENCY_SLOTS + GEARBOX_SLOTS - 1;

  // pin capture
  (* syn_useioff = 1 *) logic line_pad;
  (* syn_useioff = 1 *) logic frame_pad;

  always_ff @(posedge clk_dp) begin
    line_pad  <= line_sync;
    frame_pad <= frame_sync;
  end

  // The pad flops sample every edge, and we keep the sample taken at the
  // edge that starts the last phase, a whole phase after the launching encode
  // edge and at least one before the next.
  wire slot_end = (slot_phase == LAST_PHASE);

  logic                   line_level;
  logic [DELAY_DEPTH-1:0] line_delay;
  logic [DELAY_DEPTH-1:0] frame_delay;
  logic [5:0]             tap;

  // The last slot's level is kept out of the reset and sampled through it,
  // since the slot phase runs on. A sync whose own slot sample fell inside a
  // reset is then ignored, where a level reset to 0 would take it a slot late.
  always_ff @(posedge clk_dp)
    if (slot_end) line_level <= line_pad;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      line_delay  <= '0;
      frame_delay <= '0;
    end else if (slot_end) begin
      line_delay  <= {line_delay[DELAY_DEPTH-2:0], line_pad && !line_level};
      frame_delay <= {frame_delay[DELAY_DEPTH-2:0], frame_pad};
    end

  // The sample of slot s sits in tap j during the last phase of slot s+j+1,
  // and line_start is registered from that cycle, so a latency of L slots
  // reads tap L-2.
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) tap <= '0;
    else        tap <= 6'(cfg.conv_latency) + 6'(LINK_LATENCY_SLOTS + GEARBOX_SLOTS - 2);

  // The taps as they will read in the next cycle, so the decision a cycle
  // ahead starts from registers. At a slot end the delay line shifts, and the
  // next value of tap j is the present value of tap j - 1.
  logic [5:0] tap_before;
  logic       line_tap, frame_tap;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) tap_before <= '0;
    else        tap_before <= 6'(cfg.conv_latency) + 6'(LINK_LATENCY_SLOTS + GEARBOX_SLOTS - 3);

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      line_tap  <= 1'b0;
      frame_tap <= 1'b0;
    end else if (slot_end) begin
      line_tap  <= line_delay[tap_before];
      frame_tap <= frame_delay[tap_before];
    end else begin
      line_tap  <= line_delay[tap];
      frame_tap <= frame_delay[tap];
    end

  // state
  logic       enabled;
  logic       in_frame;
  logic       wait_frame;
  logic [6:0] tx_next;
  logic       done_pending;
  logic       cut_pending;
  logic       first;
  logic [4:0] guard;
  logic [3:0] blanked;
  logic [31:0] flags;
  logic [31:0] flags_between;

  logic freeze_pending;
  logic unfreeze_sent;
  logic store_frozen_s;
  logic store_in_reset;
  logic store_lost;

  cdc_sync u_store_frozen (.clk(clk_dp), .rst(rst_dp), .d(store_frozen), .q(store_frozen_s));
  reset_sync u_store_rst (.clk(clk_dp), .arst(rst_sram), .rst(store_in_reset));

  // The busy OR of the datapath units crosses the die, so it is registered
  // here and the frame ends one cycle later.
  logic pipe_busy_q;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) pipe_busy_q <= 1'b0;
    else        pipe_busy_q <= pipe_busy;

  // Input window of a line: the N + D slots from its line_start in which the
  // datapath takes samples. The pipeline drains after it.
  logic [13:0] window_last;
  logic [13:0] window_left;
  logic        taking, taking_seen;

  always_ff @(posedge clk_dp)
    window_last <= 14'(cfg.samples_per_line) + 14'(cfg.lag_d) - 14'd1;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      taking      <= 1'b0;
      taking_seen <= 1'b0;
      window_left <= '0;
    end else begin
      taking_seen <= taking;
      if (line_start_next) begin
        taking      <= 1'b1;
        window_left <= window_last;
      end else if (slot_end && taking) begin
        if (window_left == '0) taking <= 1'b0;
        window_left <= window_left - 1'b1;
      end
    end

  // After a reset the store's frozen level needs two cycles through its
  // synchronizer and the configuration a whole crossing; freeze and unfreeze
  // wait for both, so neither acts on a reset value.
  logic [1:0] settle;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp)              settle <= '0;
    else if (settle != 2'd3) settle <= settle + 1'b1;

  wire known          = (settle == 2'd3) && cfg_valid;
  wire scan_request   = cfg_valid && cfg.scan_enable;
  wire freeze_request = known && cfg.freeze;
  wire thaw_request   = known && !cfg.freeze;

  logic guard_live, guard_more;
  logic early, start, cut, next, extra;

  wire line_busy = pipe_busy_q || guard_live;
  wire all_sent  = (tx_next == cfg.transmits_per_frame);

  // The outcome of a line sync is decided a cycle ahead from the state that
  // the registers will hold in the slot's last cycle, and only the slot end
  // and the datapath's busy level are left for that cycle. The decision fed
  // every link's line start copy and our own enables across the die. The
  // prediction assumes no line decision in the cycle before a slot end,
  // which holds while the slot phase runs, because slot ends are then FOLD
  // cycles apart. The tap index is taken to be the same in both cycles,
  // since CONV_LATENCY is refused while scanning.
  logic ahead_gated, ahead_line, ahead_start, ahead_cut, ahead_next, ahead_extra;

  wire finish      = done_pending && !line_busy;
  wire abort       = cut_pending && !line_busy;
  wire release_now = unfreeze_sent && !unfreeze && !store_frozen_s;

  wire enabled_ahead  = scan_request;
  wire in_frame_ahead = in_frame && !finish && !abort;
  wire frozen_ahead   = !release_now && (frozen || (freeze_pending && !in_frame) || store_frozen_s);
  wire wait_ahead     = wait_frame || (scan_request && !enabled) || release_now || abort;
  wire pending_ahead  = !(freeze_pending && !in_frame) && (freeze_pending || (freeze_request && !frozen));
  wire cut_ahead      = !abort && (cut_pending || (!scan_request && enabled && in_frame && !all_sent));
  wire gated_ahead    = line_tap && enabled_ahead && !frozen_ahead && !(wait_ahead && !frame_tap);
  wire ok_ahead       = gated_ahead && !guard_more;
  wire more_ahead     = in_frame_ahead && !all_sent;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      guard_live  <= 1'b0;
      guard_more  <= 1'b0;
      ahead_gated <= 1'b0;
      ahead_line  <= 1'b0;
      ahead_start <= 1'b0;
      ahead_cut   <= 1'b0;
      ahead_next  <= 1'b0;
      ahead_extra <= 1'b0;
    end else begin
      guard_live  <= start || next || guard > 5'd1;
      guard_more  <= start || next || guard > 5'd2;
      ahead_gated <= gated_ahead;
      ahead_line  <= ok_ahead && (frame_tap ? !pending_ahead : more_ahead);
      ahead_start <= ok_ahead && frame_tap && !pending_ahead;
      ahead_cut   <= ok_ahead && frame_tap && more_ahead && !cut_ahead;
      ahead_next  <= ok_ahead && !frame_tap && more_ahead;
      ahead_extra <= ok_ahead && !frame_tap && !more_ahead;
    end

  // outcome of a line sync, and the decision that line_start registers for
  // the copies placed by the links
  assign line_armed      = !pipe_busy_q && ahead_line;
  assign line_start_next = slot_end && line_armed;

  always_comb begin
    early = slot_end && ahead_gated && line_busy;
    start = slot_end && !pipe_busy_q && ahead_start;
    cut   = slot_end && !pipe_busy_q && ahead_cut;
    next  = slot_end && !pipe_busy_q && ahead_next;
    extra = slot_end && !pipe_busy_q && ahead_extra;
  end

`ifndef SYNTHESIS
  // The decision a cycle ahead must match the one made in the cycle itself.
  // A change of transmits_per_frame in the cycle before a slot end is not
  // foreseen, and it is refused while scanning.
  logic tap_line, tap_frame;

  always_ff @(posedge clk_dp) begin
    tap_line  <= line_delay[tap];
    tap_frame <= frame_delay[tap];
  end

  wire sync_line  = slot_end && tap_line;
  wire sync_frame = tap_frame;

  logic early_ref, start_ref, cut_ref, next_ref, extra_ref;
  logic [6:0] transmits_last;

  always_ff @(posedge clk_dp) transmits_last <= cfg.transmits_per_frame;

  always_comb begin
    early_ref = 1'b0;
    start_ref = 1'b0;
    cut_ref   = 1'b0;
    next_ref  = 1'b0;
    extra_ref = 1'b0;
    if (sync_line) begin
      if (!enabled || frozen || (wait_frame && !sync_frame)) ;
      else if (pipe_busy_q || guard != '0)
        early_ref = 1'b1;
      else if (sync_frame) begin
        cut_ref   = in_frame && !all_sent && !cut_pending;
        start_ref = !freeze_pending;
      end else if (in_frame && !all_sent)
        next_ref = 1'b1;
      else
        extra_ref = 1'b1;
    end
  end

  always_ff @(posedge clk_dp)
    if (!rst_dp && transmits_last == cfg.transmits_per_frame &&
        {early, start, cut, next, extra} != {early_ref, start_ref, cut_ref, next_ref, extra_ref})
      $fatal(1, "sequencer: line decision ahead %b, in the cycle %b", {early, start, cut, next, extra},
             {early_ref, start_ref, cut_ref, next_ref, extra_ref});
`endif

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      enabled       <= 1'b0;
      frozen        <= 1'b0;
      in_frame      <= 1'b0;
      wait_frame    <= 1'b1;
      tx_next       <= '0;
      done_pending  <= 1'b0;
      cut_pending   <= 1'b0;
      first         <= 1'b1;
      guard         <= '0;
      blanked       <= '0;
      flags         <= '0;
      flags_between <= '0;
      line_start    <= 1'b0;
      line_tx       <= '0;
      frame_start   <= 1'b0;
      frame_first   <= 1'b0;
      frame_done    <= 1'b0;
      frame_blanked <= '0;
      frame_errors  <= '0;
      freeze        <= 1'b0;
      unfreeze      <= 1'b0;
      freeze_pending <= 1'b0;
      unfreeze_sent <= 1'b0;
      store_lost    <= 1'b0;
      frame_cut     <= 1'b0;
      early_line    <= 1'b0;
      extra_line    <= 1'b0;
      short_frame   <= 1'b0;
    end else begin
      line_start  <= line_start_next;
      frame_start <= start;
      frame_done  <= finish;
      frame_cut   <= cut || abort;
      early_line  <= early;
      extra_line  <= extra;
      short_frame <= cut;

      // scan enable and freeze
      enabled <= scan_request;
      if (scan_request && !enabled) begin
        first      <= 1'b1;
        wait_frame <= 1'b1;
      end
      if (!scan_request && enabled && in_frame) begin
        if (all_sent) done_pending <= 1'b1;
        else          cut_pending  <= 1'b1;
      end

      // A freeze once asked for is kept until it takes effect at the next
      // frame boundary. The marker follows the frame's last data.
      freeze   <= 1'b0;
      unfreeze <= 1'b0;
      if (freeze_request && !frozen) freeze_pending <= 1'b1;
      if (freeze_pending && !in_frame && !start) begin
        freeze_pending <= 1'b0;
        frozen         <= 1'b1;
        freeze         <= 1'b1;
      end

      // The store is frozen only while we are, except after a datapath reset,
      // which clears our state and not the store's. We take the freeze back
      // from the store then, so the unfreeze below still reaches it.
      if (store_frozen_s && !frozen) frozen <= 1'b1;

      // Unfreeze is sent once the store reports frozen, and acquisition
      // restarts only after the store has left the frozen state, because the
      // store holds the unfreeze back while a readback runs.
      if (store_in_reset && (frozen || freeze_pending)) store_lost <= 1'b1;
      if (frozen && !freeze && thaw_request && !unfreeze_sent && (store_frozen_s || store_lost)) begin
        unfreeze      <= 1'b1;
        unfreeze_sent <= 1'b1;
      end
      if (unfreeze_sent && !unfreeze && !store_frozen_s) begin
        frozen        <= 1'b0;
        unfreeze_sent <= 1'b0;
        store_lost    <= 1'b0;
        first         <= 1'b1;
        wait_frame    <= 1'b1;
      end

      // lines
      if (start || next) guard <= 5'(GUARD_SLOTS * FOLD);
      else if (guard != '0) guard <= guard - 1'b1;

      if (start || next) line_tx <= start ? 6'd0 : tx_next[5:0];

      if (start) begin
        in_frame     <= 1'b1;
        wait_frame   <= 1'b0;
        tx_next      <= 7'd1;
        done_pending <= (cfg.transmits_per_frame == 7'd1);
        frame_first  <= first;
        blanked      <= '0;
        flags        <= flags_between;
        flags[FRAME_AFTER_CUT] <= cut;
        flags_between <= '0;
      end else if (next) begin
        tx_next <= tx_next + 1'b1;
        if (tx_next + 1'b1 == cfg.transmits_per_frame) done_pending <= 1'b1;
      end

      if (cut && !start) begin
        in_frame   <= 1'b0;
        wait_frame <= 1'b1;
      end

      // frame flags
      // A link counts as blanked for the frame only inside a line's input
      // window. live arrives here one cycle late through a register by the
      // link, so the window is taken one cycle late as well. A link that
      // rejoins at a line_start is then live in the first cycle counted.
      if (in_frame && taking_seen && !start) blanked <= blanked | ~live;

      if (in_frame && !start) begin
        if (early)       flags[FRAME_EARLY_LINE]  <= 1'b1;
        if (delay_clamp) flags[FRAME_DELAY_CLAMP] <= 1'b1;
      end
      if (!in_frame && !start) begin
        if (early) flags_between[FRAME_EARLY_LINE] <= 1'b1;
        if (extra) flags_between[FRAME_EXTRA_LINE] <= 1'b1;
      end
      if (in_frame && extra) flags_between[FRAME_EXTRA_LINE] <= 1'b1;

      // frame end
      if (finish) begin
        in_frame      <= 1'b0;
        done_pending  <= 1'b0;
        first         <= 1'b0;
        frame_blanked <= blanked;
        frame_errors  <= flags | (delay_clamp ? 32'(1 << FRAME_DELAY_CLAMP) : 32'h0);
      end
      if (abort) begin
        in_frame    <= 1'b0;
        cut_pending <= 1'b0;
        wait_frame  <= 1'b1;
      end
    end

  assign scanning = enabled || scan_request || in_frame || line_busy;

endmodule
