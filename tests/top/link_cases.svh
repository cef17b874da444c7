// Plan commands of the link suite, included in tb_top

  // converter knobs by index
  task automatic adc_knob(input int k, input string knob, input longint value, input int lane = 0);
    case (k)
      0: case (knob)
           "delay": u_adc0.out_delay_ps = int'(value);
           "shift": u_adc0.shift_ps = int'(value);
           "skew":  u_adc0.lane_skew_ps[lane] = int'(value);
           "jitter": u_adc0.lane_jitter_ps[lane] = int'(value);
           "limit": u_adc0.drift_limit_ps = int'(value);
           "slope": u_adc0.drift_slope_fs = int'(value);
           "stop":  u_adc0.dco_stop_first = value;
           "until": u_adc0.dco_stop_last = value;
           "move":  u_adc0.move_ps = int'(value);
           "at":    u_adc0.move_at = value;
           "repeat_at":  u_adc0.repeat_at = value;
           "repeat_bit": u_adc0.repeat_bit = int'(value);
           "repeat_ps":  u_adc0.repeat_ps = value;
           default: $fatal(1, "adc_knob: %s", knob);
         endcase
      1: case (knob)
           "delay": u_adc1.out_delay_ps = int'(value);
           "shift": u_adc1.shift_ps = int'(value);
           "skew":  u_adc1.lane_skew_ps[lane] = int'(value);
           "jitter": u_adc1.lane_jitter_ps[lane] = int'(value);
           "limit": u_adc1.drift_limit_ps = int'(value);
           "slope": u_adc1.drift_slope_fs = int'(value);
           "stop":  u_adc1.dco_stop_first = value;
           "until": u_adc1.dco_stop_last = value;
           "move":  u_adc1.move_ps = int'(value);
           "at":    u_adc1.move_at = value;
           "repeat_at":  u_adc1.repeat_at = value;
           "repeat_bit": u_adc1.repeat_bit = int'(value);
           "repeat_ps":  u_adc1.repeat_ps = value;
           default: $fatal(1, "adc_knob: %s", knob);
         endcase
      2: case (knob)
           "delay": u_adc2.out_delay_ps = int'(value);
           "shift": u_adc2.shift_ps = int'(value);
           "skew":  u_adc2.lane_skew_ps[lane] = int'(value);
           "jitter": u_adc2.lane_jitter_ps[lane] = int'(value);
           "limit": u_adc2.drift_limit_ps = int'(value);
           "slope": u_adc2.drift_slope_fs = int'(value);
           "stop":  u_adc2.dco_stop_first = value;
           "until": u_adc2.dco_stop_last = value;
           "move":  u_adc2.move_ps = int'(value);
           "at":    u_adc2.move_at = value;
           "repeat_at":  u_adc2.repeat_at = value;
           "repeat_bit": u_adc2.repeat_bit = int'(value);
           "repeat_ps":  u_adc2.repeat_ps = value;
           default: $fatal(1, "adc_knob: %s", knob);
         endcase
      3: case (knob)
           "delay": u_adc3.out_delay_ps = int'(value);
           "shift": u_adc3.shift_ps = int'(value);
           "skew":  u_adc3.lane_skew_ps[lane] = int'(value);
           "jitter": u_adc3.lane_jitter_ps[lane] = int'(value);
           "limit": u_adc3.drift_limit_ps = int'(value);
           "slope": u_adc3.drift_slope_fs = int'(value);
           "stop":  u_adc3.dco_stop_first = value;
           "until": u_adc3.dco_stop_last = value;
           "move":  u_adc3.move_ps = int'(value);
           "at":    u_adc3.move_at = value;
           "repeat_at":  u_adc3.repeat_at = value;
           "repeat_bit": u_adc3.repeat_bit = int'(value);
           "repeat_ps":  u_adc3.repeat_ps = value;
           default: $fatal(1, "adc_knob: %s", knob);
         endcase
      default: $fatal(1, "adc_knob: converter %0d", k);
    endcase
  endtask

  // lines as launched on the sync pins
  typedef struct {
    int     frame;
    int     transmit;
    longint launch;
  } link_line_t;

  link_line_t link_launched [$];
  link_line_t link_seen [$];
  int         link_frame_count = -1;
  int         link_transmit    = 0;

  always @(posedge line_sync) begin
    link_line_t line;
    // frame_sync is set in the same step as line_sync
    #1;
    if (frame_sync) begin
      link_frame_count++;
      link_transmit = 0;
    end else begin
      link_transmit++;
    end
    line.frame    = link_frame_count;
    line.transmit = link_transmit;
    line.launch   = enc_count - 1;
    link_launched.push_back(line);
  end

  // launch of a line, once the transmit controller has sent it
  task automatic wait_launch(input int frame, input int transmit, output longint launch);
    forever begin
      foreach (link_launched[i])
        if (link_launched[i].frame == frame && link_launched[i].transmit == transmit) begin
          launch = link_launched[i].launch;
          return;
        end
      foreach (link_seen[i])
        if (link_seen[i].frame == frame && link_seen[i].transmit == transmit) begin
          launch = link_seen[i].launch;
          return;
        end
      @(posedge line_sync);
      #2;
    end
  endtask

  // Link monitor. Every live sample on every channel must be the conversion
  // that the slot grid assigns to it, and per line we note the first sample
  // at which each converter is blanked. The slot of a conversion is taken
  // from the first line start: sample 0 of a line is presented in that slot.
  // At FOLD 3 we watch the link outputs in clk_link at each link's own slot
  // copy. At FOLD 2 we watch the rejoin gates after the gearbox in clk_dp,
  // where the rejoin rule is kept, with the slot count that crossed beside
  // the samples.
  wire                   monitor_clock;
  wire [31:0]            monitor_slot;
  wire [3:0]             monitor_first;
  wire [3:0]             monitor_live;
  wire [3:0][7:0][11:0]  monitor_sample;

  if (FOLD == 3) begin : g_monitor_link
    assign monitor_clock  = dut.clk_link;
    assign monitor_slot   = dut.slot_count;
    assign monitor_first  = dut.copy_first[3:0];
    assign monitor_live   = dut.link_live;
    assign monitor_sample = dut.link_sample;
  end else begin : g_monitor_geared
    assign monitor_clock  = dut.clk_dp;
    assign monitor_slot   = dut.g_gearbox.u_gearbox.dp_slot_count;
    assign monitor_first  = {4{dut.dp_slot_first}};
    assign monitor_live   = dut.dp_live;
    assign monitor_sample = dut.dp_sample;
  end

  // A blank expected from sample N + D on is looked for in the P = 96 slots
  // of pipeline after the line's input.
  localparam int LINK_TAIL = 96;

  typedef struct {
    int frame;
    int transmit;
    int first_blank [4];
    int tail_blank [4];
  } link_result_t;

  typedef struct {
    int frame;
    int transmit;
    int converter;
    int first;
  } link_expect_t;

  link_result_t link_results [$];
  link_expect_t link_expected [$];
  bit           link_watching = 0;
  int           link_line_length = 0;
  int           link_lines_wanted = 0;
  longint       link_offset = 0;
  bit           link_calibrated = 0;
  bit           link_in_line = 0;
  longint       link_line_slot = 0;
  link_result_t link_current;
  bit [3:0]     link_was_live = '0;
  longint       link_slots_compared = 0;
  int           link_errors = 0;

  task automatic link_fail(input string what);
    link_errors++;
    fail(what);
  endtask

  task automatic close_line();
    if (link_in_line) link_results.push_back(link_current);
    link_in_line = 0;
  endtask

  always @(posedge monitor_clock) begin
    longint slot, index;
    link_line_t line;
    #1;
    if (link_watching) begin
      slot = longint'(monitor_slot);

      if (dut.line_start && dut.dp_slot_first) begin
        close_line();
        if (link_launched.size() == 0) begin
          link_fail($sformatf("link monitor: line start at slot %0d without a line sync", slot));
        end else begin
          line = link_launched.pop_front();
          link_seen.push_back(line);
          if (!link_calibrated) begin
            link_offset     = slot - line.launch;
            link_calibrated = 1;
          end else if (slot - line.launch != link_offset) begin
            link_fail($sformatf("link monitor: frame %0d transmit %0d starts %0d slots after its launch, not %0d",
                                line.frame, line.transmit, slot - line.launch, link_offset));
          end
          link_in_line          = 1;
          link_line_slot        = slot;
          link_current.frame    = line.frame;
          link_current.transmit = line.transmit;
          foreach (link_current.first_blank[k]) link_current.first_blank[k] = -1;
          foreach (link_current.tail_blank[k]) link_current.tail_blank[k] = -1;
        end
      end

      for (int k = 0; k < 4; k++)
        if (monitor_first[k] && link_calibrated) begin
          index = slot - link_line_slot;

          // live rises only at a line start
          if (monitor_live[k] && !link_was_live[k] && !(dut.line_start && index == 0))
            link_fail($sformatf("link monitor: converter %0d went live at slot %0d, not at a line start", k, slot));
          if (monitor_live[k] != link_was_live[k] && index < link_line_length)
            $display("%t link: converter %0d %s in slot %0d, sample %0d of frame %0d transmit %0d", $time, k,
                     monitor_live[k] ? "live" : "blanked", slot, index, link_current.frame, link_current.transmit);
          else if (monitor_live[k] != link_was_live[k])
            $display("%t link: converter %0d %s in slot %0d, between lines, %0d slots after the last line start",
                     $time, k, monitor_live[k] ? "live" : "blanked", slot, index);
          link_was_live[k] = monitor_live[k];

          if (monitor_live[k]) begin
            for (int d = 0; d < 8; d++)
              if (monitor_sample[k][d] !== get_sample(8 * k + d, slot - link_offset))
                link_fail($sformatf("link monitor: channel %0d in slot %0d is %03h, conversion %0d is %03h",
                                    8 * k + d, slot, monitor_sample[k][d], slot - link_offset,
                                    get_sample(8 * k + d, slot - link_offset)));
            link_slots_compared++;
          end

          if (link_in_line && index < link_line_length) begin
            if (!monitor_live[k] && link_current.first_blank[k] < 0)
              link_current.first_blank[k] = int'(index);
            else if (monitor_live[k] && link_current.first_blank[k] >= 0)
              link_fail($sformatf("link monitor: converter %0d live again at sample %0d of frame %0d transmit %0d, blanked from %0d",
                                  k, index, link_current.frame, link_current.transmit,
                                  link_current.first_blank[k]));
          end
          if (link_in_line && index >= link_line_length && !monitor_live[k] && link_current.first_blank[k] < 0 &&
              link_current.tail_blank[k] < 0)
            link_current.tail_blank[k] = int'(index);
          if (link_in_line && k == 3 && index == link_line_length + LINK_TAIL - 1) close_line();
        end
    end
  end

  // link states while watching
  logic [3:0] link_state_seen [4];

  always @(posedge dut.clk_link)
    if (link_watching)
      for (int k = 0; k < 4; k++) begin
        logic [3:0] state;
        case (k)
          0: state = dut.g_link[0].u_link.state_code;
          1: state = dut.g_link[1].u_link.state_code;
          2: state = dut.g_link[2].u_link.state_code;
          default: state = dut.g_link[3].u_link.state_code;
        endcase
        if (state != link_state_seen[k])
          $display("%t link: converter %0d state %0d, slot %0d", $time, k, state, dut.slot_count);
        link_state_seen[k] = state;
      end

  // blanking seen against blanking expected, line by line
  task automatic link_check();
    int want, seen;
    if (!link_watching) link_fail("link check without a link watch");
    close_line();
    if (link_results.size() != link_lines_wanted)
      link_fail($sformatf("link monitor: %0d lines seen, expected %0d", link_results.size(), link_lines_wanted));
    foreach (link_results[i])
      for (int k = 0; k < 4; k++) begin
        want = -1;
        foreach (link_expected[j])
          if (link_expected[j].frame == link_results[i].frame && link_expected[j].transmit == link_results[i].transmit &&
              link_expected[j].converter == k)
            want = link_expected[j].first;
        seen = link_results[i].first_blank[k];
        if (want >= link_line_length && seen < 0) seen = link_results[i].tail_blank[k];
        if (seen >= 0 || want >= 0)
          $display("%t link: frame %0d transmit %0d converter %0d blanked from sample %0d, expected %0d",
                   $time, link_results[i].frame, link_results[i].transmit, k, seen, want);
        if (seen != want)
          link_fail($sformatf("link: frame %0d transmit %0d converter %0d blanked from sample %0d, expected %0d",
                              link_results[i].frame, link_results[i].transmit, k, seen, want));
      end
    $display("%t link monitor: %0d lines, %0d converter slots compared, %0d errors",
             $time, link_results.size(), link_slots_compared, link_errors);
  endtask

  task automatic link_report();
    $display("%t link states %0d %0d %0d %0d, frame positions %0d %0d %0d %0d, word slipped %b%b%b%b, FCO taps %0d %0d %0d %0d",
             $time, dut.g_link[0].u_link.state_code, dut.g_link[1].u_link.state_code,
             dut.g_link[2].u_link.state_code, dut.g_link[3].u_link.state_code,
             dut.g_link[0].u_link.frame_position, dut.g_link[1].u_link.frame_position,
             dut.g_link[2].u_link.frame_position, dut.g_link[3].u_link.frame_position,
             dut.g_link[3].u_link.word_slipped, dut.g_link[2].u_link.word_slipped,
             dut.g_link[1].u_link.word_slipped, dut.g_link[0].u_link.word_slipped,
             dut.g_link[0].u_link.lane_tap[8], dut.g_link[1].u_link.lane_tap[8],
             dut.g_link[2].u_link.lane_tap[8], dut.g_link[3].u_link.lane_tap[8]);
  endtask

  // Training of the links in a mask; the others are left as they are. A link
  // in retry after a window error cannot train, so we stop waiting at once.
  function automatic logic [3:0] link_states_in(input logic [3:0] state);
    return {dut.g_link[3].u_link.state_code == state, dut.g_link[2].u_link.state_code == state,
            dut.g_link[1].u_link.state_code == state, dut.g_link[0].u_link.state_code == state};
  endfunction

  task automatic link_train(input logic [3:0] mask);
    logic [7:0]  status;
    logic [31:0] value;
    for (int waited = 0; waited < 16000; waited++) begin
      if ((link_states_in(4'd8) & mask) == mask || (link_states_in(4'd10) & mask) != 0) break;
      @(posedge enc_clk);
    end
    link_report();
    if ((link_states_in(4'd8) & mask) != mask) begin
      fail($sformatf("links %b not aligned for training", mask & ~link_states_in(4'd8)));
      return;
    end
    test_mode = 1'b1;
    repeat (200) @(posedge enc_clk);
    u_host.reg_write(16'h0021, 32'(mask), status);
    expect_status(status, 0, "link train");
    for (int poll = 0; poll < 200; poll++) begin
      u_host.reg_read(16'h0022, status, value);
      if ((value[7:4] & mask) == mask) break;
      repeat (100) @(posedge enc_clk);
    end
    if ((value[7:4] & mask) != mask || (value[11:8] & mask) != 0)
      fail($sformatf("training of links %b did not finish cleanly, status %08h", mask, value));
    test_mode = 1'b0;
    $display("%t links %b trained, status %08h", $time, mask, value);
    link_report();
  endtask

  // events armed against a line: the conversion at a sample of a transmit
  task automatic link_stop(input int k, input int frame, input int transmit, input int sample, input int cycles);
    longint launch;
    wait_launch(frame, transmit, launch);
    adc_knob(k, "stop", launch + sample);
    adc_knob(k, "until", launch + sample + cycles - 1);
    $display("%t link: converter %0d DCO stops for conversions %0d to %0d", $time, k,
             launch + sample, launch + sample + cycles - 1);
  endtask

  task automatic link_move(input int k, input int frame, input int transmit, input int sample, input int ps);
    longint launch;
    wait_launch(frame, transmit, launch);
    adc_knob(k, "move", ps);
    adc_knob(k, "at", launch + sample);
    $display("%t link: converter %0d frames move by %0d ps from conversion %0d", $time, k, ps, launch + sample);
  endtask

  // Register poll: read until the masked value is the wanted one, at most
  // within_us, half a microsecond apart so that a scan can follow at once.
  task automatic poll_register(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask,
                               input int within_us);
    logic [7:0]  status;
    logic [31:0] value;
    longint      start;
    start = $time;
    forever begin
      u_host.reg_read(address, status, value);
      expect_status(status, 0, $sformatf("poll %04h", address));
      if ((value & mask) == want) break;
      if ($time - start > longint'(within_us) * 1000000) begin
        fail($sformatf("register %04h is %08h, not %08h under mask %08h within %0d us",
                       address, value, want, mask, within_us));
        return;
      end
      repeat (20) @(posedge enc_clk);
    end
    $display("%t poll: register %04h is %08h after %0d ns", $time, address, value, ($time - start) / 1000);
  endtask

  // DCO stop that starts a number of microseconds from now
  task automatic link_stop_in(input int k, input int after_us, input int cycles);
    longint first;
    first = enc_count + 40 * after_us;
    adc_knob(k, "stop", first);
    adc_knob(k, "until", first + cycles - 1);
    $display("%t link: converter %0d DCO stops for conversions %0d to %0d", $time, k, first, first + cycles - 1);
  endtask

  // Frame move while the link looks for its frame boundary. A converter
  // sends conversion c after encode edge c + 15, so the frames sent from 12
  // edges after the link enters the align state on move, and they reach it
  // in the middle of its 17 boundary checks.
  task automatic link_align_move(input int k, input int ps);
    logic [3:0] aligning;
    forever begin
      @(posedge dut.clk_link);
      aligning = link_states_in(4'd6);
      if (aligning[k]) break;
    end
    adc_knob(k, "move", ps);
    adc_knob(k, "at", enc_count - 3);
    $display("%t link: converter %0d aligning, frames move by %0d ps from conversion %0d", $time, k, ps,
             enc_count - 3);
  endtask

  // frame move that starts a number of microseconds from now
  task automatic link_move_in(input int k, input int after_us, input int ps);
    adc_knob(k, "move", ps);
    adc_knob(k, "at", enc_count + 40 * after_us);
    $display("%t link: converter %0d frames move by %0d ps from conversion %0d", $time, k, ps,
             enc_count + 40 * after_us);
  endtask

  function automatic longint adc_repeat_ps(input int k);
    case (k)
      0: return u_adc0.repeat_ps;
      1: return u_adc1.repeat_ps;
      2: return u_adc2.repeat_ps;
      default: return u_adc3.repeat_ps;
    endcase
  endfunction

  function automatic int link_sweep_tap(input int k);
    case (k)
      0: return int'(dut.g_link[0].u_link.u_align.tap);
      1: return int'(dut.g_link[1].u_link.u_align.tap);
      2: return int'(dut.g_link[2].u_link.u_align.tap);
      default: return int'(dut.g_link[3].u_link.u_align.tap);
    endcase
  endfunction

  function automatic int link_state_of(input int k);
    case (k)
      0: return int'(dut.g_link[0].u_link.state_code);
      1: return int'(dut.g_link[1].u_link.state_code);
      2: return int'(dut.g_link[2].u_link.state_code);
      default: return int'(dut.g_link[3].u_link.state_code);
    endcase
  endfunction

  // Bit repeat in the frame that reaches the pins about `after_ns` from now.
  // A converter sends conversion c after encode edge c + 15, and once the
  // repeated bit leaves FCO we note the tap that the link's sweep is at.
  int link_repeat_tap [4] = '{-1, -1, -1, -1};

  task automatic link_repeat_in(input int k, input int after_ns, input int bit_index);
    longint at;
    at = enc_count + after_ns / 25 - 16;
    link_repeat_tap[k] = -1;
    adc_knob(k, "repeat_ps", -1);
    adc_knob(k, "repeat_bit", bit_index);
    adc_knob(k, "repeat_at", at);
    $display("%t link: converter %0d repeats the bit before bit %0d in the frame of conversion %0d", $time, k,
             bit_index, at);
    while (adc_repeat_ps(k) < 0) @(posedge enc_clk);
    #(adc_repeat_ps(k) - longint'($time));
    link_repeat_tap[k] = link_sweep_tap(k);
    $display("%t link: converter %0d repeated bit on the pins, link %0d in state %0d at tap %0d", $time, k, k,
             link_state_of(k), link_repeat_tap[k]);
  endtask

  // End of each sweep: the tap it reached, the state it went to and every
  // lane's edge tap (data lanes 0 to 7, FCO 8).
  int              link_sweep_end [4]  = '{-1, -1, -1, -1};
  int              link_sweep_next [4] = '{-1, -1, -1, -1};
  logic [8:0][6:0] link_sweep_edge [4];
  logic [8:0]      link_sweep_found [4];

  for (genvar k = 0; k < 4; k++) begin : g_sweep_probe
    logic [3:0] state_before = '0;
    always @(posedge dut.clk_link) begin
      if (state_before == 4'd11 && dut.g_link[k].u_link.state_code != 4'd11) begin
        link_sweep_end[k]   = int'(dut.g_link[k].u_link.u_align.tap);
        link_sweep_next[k]  = int'(dut.g_link[k].u_link.state_code);
        link_sweep_edge[k]  = dut.g_link[k].u_link.u_align.edge_tap;
        link_sweep_found[k] = dut.g_link[k].u_link.u_align.edge_found;
        $display("%t link %0d: sweep ends at tap %0d into state %0d, edges found %b, taps %0d %0d %0d %0d %0d %0d %0d %0d FCO %0d",
                 $time, k, link_sweep_end[k], link_sweep_next[k], link_sweep_found[k],
                 link_sweep_edge[k][0], link_sweep_edge[k][1], link_sweep_edge[k][2], link_sweep_edge[k][3],
                 link_sweep_edge[k][4], link_sweep_edge[k][5], link_sweep_edge[k][6], link_sweep_edge[k][7],
                 link_sweep_edge[k][8]);
      end
      state_before = dut.g_link[k].u_link.state_code;
    end
  end

  // The last sweep of link k ended at a tap from first to last and went to
  // state next.
  task automatic link_expect_sweep(input int k, input int next, input int first, input int last);
    compared++;
    if (link_sweep_next[k] != next || link_sweep_end[k] < first || link_sweep_end[k] > last)
      fail($sformatf("link %0d: last sweep ended at tap %0d into state %0d, expected taps %0d to %0d into state %0d",
                     k, link_sweep_end[k], link_sweep_next[k], first, last, next));
  endtask

  // Every lane of the last sweep of link k found its edge, the data lanes
  // within data_first to data_last and FCO within fco_first to fco_last.
  task automatic link_expect_edges(input int k, input int data_first, input int data_last, input int fco_first,
                                   input int fco_last);
    for (int l = 0; l < 9; l++) begin
      int first, last;
      first = (l == 8) ? fco_first : data_first;
      last  = (l == 8) ? fco_last : data_last;
      compared++;
      if (!link_sweep_found[k][l] || int'(link_sweep_edge[k][l]) < first || int'(link_sweep_edge[k][l]) > last)
        fail($sformatf("link %0d lane %0d: edge %0s at tap %0d, expected taps %0d to %0d", k, l,
                       link_sweep_found[k][l] ? "found" : "not found", link_sweep_edge[k][l], first, last));
    end
  endtask

  // After a training every lane of link k sits half a bit (42 taps) from the
  // edge that its last sweep found, towards the middle of the range.
  task automatic link_expect_centred(input int k);
    logic [8:0][6:0] taps;
    int              want;
    case (k)
      0: taps = dut.g_link[0].u_link.lane_tap;
      1: taps = dut.g_link[1].u_link.lane_tap;
      2: taps = dut.g_link[2].u_link.lane_tap;
      default: taps = dut.g_link[3].u_link.lane_tap;
    endcase
    for (int l = 0; l < 9; l++) begin
      want = (link_sweep_edge[k][l] < 64) ? int'(link_sweep_edge[k][l]) + 42 : int'(link_sweep_edge[k][l]) - 42;
      compared++;
      if (!link_sweep_found[k][l] || int'(taps[l]) != want)
        fail($sformatf("link %0d lane %0d: tap %0d with the edge %0s at tap %0d, expected tap %0d", k, l, taps[l],
                       link_sweep_found[k][l] ? "found" : "not found", link_sweep_edge[k][l], want));
    end
    $display("%t link %0d: taps %0d %0d %0d %0d %0d %0d %0d %0d FCO %0d", $time, k, taps[0], taps[1], taps[2],
             taps[3], taps[4], taps[5], taps[6], taps[7], taps[8]);
  endtask

  // Align steps of each link, read from the aligner: the step at which a
  // moved boundary was first seen, and whether it was the last of the 17.
  int link_align_step [4] = '{0, 0, 0, 0};
  int link_moved_step [4] = '{-1, -1, -1, -1};
  bit link_moved_last [4] = '{0, 0, 0, 0};

  for (genvar k = 0; k < 4; k++) begin : g_align_probe
    always @(posedge dut.clk_link)
      if (dut.g_link[k].u_link.state_code != 4'd6) begin
        link_align_step[k] = 0;
      end else if (dut.g_link[k].u_link.u_align.align_step) begin
        if (dut.g_link[k].u_link.u_align.rise_moved && !dut.g_link[k].u_link.u_align.align_first &&
            link_moved_step[k] < 0) begin
          link_moved_step[k] = link_align_step[k];
          link_moved_last[k] = dut.g_link[k].u_link.u_align.align_last;
        end
        link_align_step[k]++;
      end
  end

  task automatic link_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    u_host.reg_read(address, status, value);
    expect_status(status, 0, $sformatf("read %04h", address));
  endtask

  task automatic link_write(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] status;
    u_host.reg_write(address, value, status);
    expect_status(status, 0, $sformatf("register %04h", address));
  endtask

  // Frame move at the end of an alignment. For each offset, converter k is
  // powered down for 5 us and up again, and its frames move from the
  // conversion sent `offset` encode edges after its link enters the align
  // state, so the offsets sweep the move over the last align steps. Each
  // must give exactly one outcome: LINK_WINDOW with no slip counted and the
  // ready bit clear through the retry pause (546 us), or LINK_SLIP with one
  // slip counted and the link ready again. A link left in its retry pause is
  // disabled while its converter is down, so the next offset can start.
  localparam logic [31:0] LINK_FLAG_DROP   = 32'h10;
  localparam logic [31:0] LINK_FLAG_SLIP   = 32'h20;
  localparam logic [31:0] LINK_FLAG_WINDOW = 32'h200;

  task automatic link_end_move(input int k, input int ps, input int first, input int last, input int hold_us);
    logic [31:0] value, flags, count_before, count_after;
    bit          retrying = 0;
    bit          ready_seen;
    bit          last_hit = 0;
    longint      start, event_time;
    string       where;

    for (int offset = first; offset <= last; offset++) begin
      link_read(16'h0024 + 16'(k), count_before);
      if (retrying) link_write(16'h0020, 32'hF & ~(32'd1 << k));
      link_write(16'h0028, 32'd1 << k);
      adc_knob(k, "shift", 0);
      #5000000;
      link_write(16'h0028, 0);
      if (retrying) link_write(16'h0020, 32'hF);

      // move timed from the align state
      forever begin
        logic [3:0] aligning;
        @(posedge dut.clk_link);
        aligning = link_states_in(4'd6);
        if (aligning[k]) break;
      end
      link_moved_step[k] = -1;
      link_moved_last[k] = 0;
      adc_knob(k, "move", ps);
      adc_knob(k, "at", enc_count - 3 + offset);
      forever begin
        logic [3:0] aligning;
        @(posedge dut.clk_link);
        aligning = link_states_in(4'd6);
        if (!aligning[k]) break;
      end
      if (link_moved_step[k] < 0)  where = "after the alignment";
      else if (link_moved_last[k]) where = $sformatf("at align step %0d, the last", link_moved_step[k] + 1);
      else                         where = $sformatf("at align step %0d", link_moved_step[k] + 1);
      if (link_moved_last[k]) last_hit = 1;

      // first outcome
      start = $time;
      forever begin
        link_read(16'h0004, flags);
        if ((flags & (LINK_FLAG_SLIP | LINK_FLAG_WINDOW)) != 0) break;
        if ($time - start > 40 * 64'd1000000) break;
        repeat (20) @(posedge enc_clk);
      end
      event_time = $time;

      // The bit clock stays clear for a window error and comes back after
      // a slip; either way we watch it for hold_us.
      ready_seen = 0;
      while ($time - event_time < longint'(hold_us) * 1000000) begin
        link_read(16'h0022, value);
        if (value[28 + k]) ready_seen = 1;
        repeat (20) @(posedge enc_clk);
      end
      link_read(16'h0004, flags);
      link_read(16'h0024 + 16'(k), count_after);
      compared += 3;
      $display("%t link: converter %0d offset %0d, move seen %s: error flags %03h, slips %0d to %0d, ready %0s",
               $time, k, offset, where, flags, count_before[31:16], count_after[31:16],
               ready_seen ? "set" : "clear");

      retrying = 0;
      if ((flags & LINK_FLAG_WINDOW) != 0 && (flags & LINK_FLAG_SLIP) != 0) begin
        fail($sformatf("link %0d: frame move %s gave both LINK_WINDOW and LINK_SLIP, slips %0d to %0d, ready %0s",
                       k, where, count_before[31:16], count_after[31:16], ready_seen ? "set again" : "clear"));
      end else if ((flags & LINK_FLAG_WINDOW) != 0) begin
        retrying = 1;
        if (count_after[31:16] != count_before[31:16])
          fail($sformatf("link %0d: window error after a move %s counted a slip", k, where));
        if (ready_seen) fail($sformatf("link %0d: ready within %0d us of a window error", k, hold_us));
        // through the whole pause for the move at the last step
        if (link_moved_last[k]) begin
          while ($time - event_time < 64'd545000000) begin
            link_read(16'h0022, value);
            if (value[28 + k]) begin
              fail($sformatf("link %0d: ready %0d ns after a window error, inside the retry pause", k,
                             ($time - event_time) / 1000));
              break;
            end
            repeat (20) @(posedge enc_clk);
          end
          $display("%t link: converter %0d not ready through the retry pause", $time, k);
        end
      end else if ((flags & LINK_FLAG_SLIP) != 0) begin
        if (count_after[31:16] != count_before[31:16] + 1)
          fail($sformatf("link %0d: slip after a move %s counted %0d slips", k, where,
                         count_after[31:16] - count_before[31:16]));
        if (!ready_seen) fail($sformatf("link %0d: not ready within %0d us of a slip", k, hold_us));
      end else begin
        fail($sformatf("link %0d: frame move %s gave neither LINK_WINDOW nor LINK_SLIP", k, where));
      end
      link_write(16'h0004, LINK_FLAG_DROP | LINK_FLAG_SLIP | LINK_FLAG_WINDOW);
    end
    if (!last_hit) fail($sformatf("link %0d: no frame move reached the last align step", k));
  endtask

  task automatic link_command(input string command, input int fd, inout bit handled);
    int a, b, c, d, e;
    handled = 1'b1;
    case (command)
      "link_delay": begin
        void'($fscanf(fd, "%d %d", a, b));
        adc_knob(a, "delay", b);
      end
      "link_shift": begin
        void'($fscanf(fd, "%d %d", a, b));
        adc_knob(a, "shift", b);
      end
      "link_skew": begin
        void'($fscanf(fd, "%d %d %d", a, b, c));
        adc_knob(a, "skew", c, b);
      end
      "link_jitter": begin
        void'($fscanf(fd, "%d %d", a, b));
        for (int lane = 0; lane < 9; lane++) adc_knob(a, "jitter", b, lane);
        $display("%t link: converter %0d lanes jitter by %0d ps peak to peak", $time, a, b);
      end
      "link_drift": begin
        void'($fscanf(fd, "%d %d %d", a, b, c));
        adc_knob(a, "limit", b);
        adc_knob(a, "slope", c);
      end
      "link_train": begin
        void'($fscanf(fd, "%h", a));
        link_train(4'(a));
      end
      "link_watch": begin
        void'($fscanf(fd, "%d %d", link_line_length, link_lines_wanted));
        link_watching = 1;
      end
      "link_blank": begin
        link_expect_t expect_entry;
        void'($fscanf(fd, "%d %d %d %d", expect_entry.frame, expect_entry.transmit, expect_entry.converter,
                      expect_entry.first));
        link_expected.push_back(expect_entry);
      end
      "link_stop": begin
        void'($fscanf(fd, "%d %d %d %d %d", a, b, c, d, e));
        fork
          automatic int k = a, frame = b, transmit = c, sample = d, cycles = e;
          link_stop(k, frame, transmit, sample, cycles);
        join_none
      end
      "link_move": begin
        void'($fscanf(fd, "%d %d %d %d %d", a, b, c, d, e));
        fork
          automatic int k = a, frame = b, transmit = c, sample = d, ps = e;
          link_move(k, frame, transmit, sample, ps);
        join_none
      end
      "link_report": link_report();
      "link_check": link_check();
      "poll": begin
        void'($fscanf(fd, "%h %h %h %d", a, b, c, d));
        poll_register(16'(a), 32'(b), 32'(c), d);
      end
      "link_test_mode": begin
        void'($fscanf(fd, "%d", a));
        test_mode = a[0];
      end
      "link_stop_in": begin
        void'($fscanf(fd, "%d %d %d", a, b, c));
        link_stop_in(a, b, c);
      end
      "link_move_in": begin
        void'($fscanf(fd, "%d %d %d", a, b, c));
        link_move_in(a, b, c);
      end
      "link_expect_state": begin
        void'($fscanf(fd, "%d %d", a, b));
        c = (a == 0) ? dut.g_link[0].u_link.state_code : (a == 1) ? dut.g_link[1].u_link.state_code :
            (a == 2) ? dut.g_link[2].u_link.state_code : dut.g_link[3].u_link.state_code;
        compared++;
        if (c != b) fail($sformatf("link %0d in state %0d, expected %0d", a, c, b));
      end
      "link_repeat_in": begin
        void'($fscanf(fd, "%d %d %d", a, b, c));
        fork
          automatic int k = a, after_ns = b, bit_index = c;
          link_repeat_in(k, after_ns, bit_index);
        join_none
      end
      "link_expect_repeat_tap": begin
        void'($fscanf(fd, "%d %d %d", a, b, c));
        compared++;
        if (link_repeat_tap[a] < b || link_repeat_tap[a] > c)
          fail($sformatf("link %0d: bit repeat reached the pins at tap %0d, expected taps %0d to %0d", a,
                         link_repeat_tap[a], b, c));
      end
      "link_expect_sweep": begin
        void'($fscanf(fd, "%d %d %d %d", a, b, c, d));
        link_expect_sweep(a, b, c, d);
      end
      "link_expect_edges": begin
        void'($fscanf(fd, "%d %d %d %d %d", a, b, c, d, e));
        link_expect_edges(a, b, c, d, e);
      end
      "link_expect_centred": begin
        void'($fscanf(fd, "%d", a));
        link_expect_centred(a);
      end
      "link_end_move": begin
        void'($fscanf(fd, "%d %d %d %d %d", a, b, c, d, e));
        link_end_move(a, b, c, d, e);
      end
      "link_align_move": begin
        void'($fscanf(fd, "%d %d", a, b));
        fork
          automatic int k = a, ps = b;
          link_align_move(k, ps);
        join_none
      end
      default: handled = 1'b0;
    endcase
  endtask
