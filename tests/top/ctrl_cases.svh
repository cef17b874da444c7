// Plan commands of the control suite, included in tb_top

  // converter SPI ports and the reset checks
  spi_model u_spi_model (.sclk(adc_sclk), .sdio(adc_sdio), .csb_n(adc_csb_n));
  reset_checks u_reset_checks ();

  int ctrl_check_errors = 0;

  always @(posedge enc_clk) begin
    automatic int now = u_reset_checks.total_errors() + u_spi_model.errors;
    if (now != ctrl_check_errors) begin
      fail($sformatf("%0d new reset check or SPI model errors", now - ctrl_check_errors));
      ctrl_check_errors = now;
    end
  end

  // domain resets, forced at the asynchronous input of each reset synchronizer
  task automatic ctrl_reset_force(input string domain, input bit on);
    case (domain)
      "dp":     if (on) force dut.u_clocks.u_rst_dp.arst = 1'b1;     else release dut.u_clocks.u_rst_dp.arst;
      "link":   if (on) force dut.u_clocks.u_rst_link.arst = 1'b1;   else release dut.u_clocks.u_rst_link.arst;
      "sram":   if (on) force dut.u_clocks.u_rst_sram.arst = 1'b1;   else release dut.u_clocks.u_rst_sram.arst;
      "bridge": if (on) force dut.u_clocks.u_rst_bridge.arst = 1'b1; else release dut.u_clocks.u_rst_bridge.arst;
      "ctrl":   if (on) force dut.u_clocks.u_rst_ctrl.arst = 1'b1;   else release dut.u_clocks.u_rst_ctrl.arst;
      "word0":  if (on) force dut.g_link[0].u_link.u_rst_word.arst = 1'b1; else release dut.g_link[0].u_link.u_rst_word.arst;
      "word1":  if (on) force dut.g_link[1].u_link.u_rst_word.arst = 1'b1; else release dut.g_link[1].u_link.u_rst_word.arst;
      "word2":  if (on) force dut.g_link[2].u_link.u_rst_word.arst = 1'b1; else release dut.g_link[2].u_link.u_rst_word.arst;
      "word3":  if (on) force dut.g_link[3].u_link.u_rst_word.arst = 1'b1; else release dut.g_link[3].u_link.u_rst_word.arst;
      default:  $fatal(1, "ctrl: no reset domain %s", domain);
    endcase
    if (on) $display("%t ctrl: %s reset forced", $time, domain);
    else    $display("%t ctrl: %s reset released", $time, domain);
  endtask

  // Waits go through an index, because a wait on a function of a string
  // does not compile in this simulator.
  wire [8:0] ctrl_reset_levels = {dut.g_link[3].u_link.rst_word, dut.g_link[2].u_link.rst_word,
                                  dut.g_link[1].u_link.rst_word, dut.g_link[0].u_link.rst_word,
                                  dut.rst_ctrl, dut.rst_bridge, dut.rst_sram, dut.rst_link, dut.rst_dp};

  function automatic int ctrl_domain(input string domain);
    case (domain)
      "dp":     return 0;
      "link":   return 1;
      "sram":   return 2;
      "bridge": return 3;
      "ctrl":   return 4;
      "word0":  return 5;
      "word1":  return 6;
      "word2":  return 7;
      "word3":  return 8;
      default:  $fatal(1, "ctrl: no reset domain %s", domain);
    endcase
    return 0;
  endfunction

  // live converters and line starts, for the log
  int ctrl_line_starts = 0;

  always @(posedge dut.clk_dp)
    if (dut.line_start) ctrl_line_starts++;

  always @(dut.link_live)
    if (!$isunknown(dut.link_live))
      $display("%t ctrl: converters live %b, %0d line starts so far", $time, dut.link_live, ctrl_line_starts);

  // LOG values as they reach clk_dp, against the frame syncs and frame starts
  longint      ctrl_sync_at = -1;
  longint      ctrl_frame_start_at = -1;
  int          ctrl_frame_starts = 0;
  logic [15:0] ctrl_log_value [2];
  longint      ctrl_log_after_start [2] = '{-1, -1};
  int          ctrl_log_frame [2] = '{-1, -1};
  string       ctrl_log_name [2] = '{"LOG_OFFSET", "LOG_SCALE"};

  always @(posedge frame_sync) ctrl_sync_at = enc_count - 1;

  always @(posedge dut.clk_dp) begin
    logic [15:0] now [2];
    now[0] = 16'(dut.cfg_dp.log_offset);
    now[1] = 16'(dut.cfg_dp.log_scale);
    if (dut.frame_start) begin
      ctrl_frame_start_at = enc_count;
      ctrl_frame_starts++;
      $display("%t ctrl: frame start %0d, %0d encode cycles after the frame sync", $time, ctrl_frame_starts,
               enc_count - ctrl_sync_at);
    end
    for (int r = 0; r < 2; r++)
      if (!$isunknown(now[r]) && now[r] !== ctrl_log_value[r]) begin
        ctrl_log_value[r] = now[r];
        if (ctrl_frame_start_at >= 0) begin
          ctrl_log_after_start[r] = enc_count - ctrl_frame_start_at;
          ctrl_log_frame[r] = ctrl_frame_starts;
          $display("%t ctrl: %s %0d reaches clk_dp %0d encode cycles after the frame sync, %0d after frame start %0d",
                   $time, ctrl_log_name[r], now[r], enc_count - ctrl_sync_at,
                   ctrl_log_after_start[r], ctrl_frame_starts);
        end
      end
  end

  // The last LOG write must have reached clk_dp a number of encode cycles
  // after the frame start before it, so that frame keeps the values it
  // started with and the next one takes the write.
  task automatic ctrl_landed(input logic [15:0] address, input int low, input int high);
    int r;
    case (address)
      16'h0018: r = 0;
      16'h0019: r = 1;
      default: $fatal(1, "ctrl_landed: register %04h is not LOG_OFFSET or LOG_SCALE", address);
    endcase
    // The write's response can come before the value crosses into clk_dp,
    // so a value not yet seen in this frame is waited for, up to 1 us.
    for (int waited = 0; ctrl_log_frame[r] != ctrl_frame_starts && waited < 200; waited++) #5000;
    if (ctrl_log_frame[r] < 0 || ctrl_log_after_start[r] < low || ctrl_log_after_start[r] > high)
      fail($sformatf("%s reached clk_dp %0d encode cycles after frame start %0d, not %0d to %0d",
                     ctrl_log_name[r], ctrl_log_after_start[r], ctrl_log_frame[r], low, high));
  endtask

  // wait conditions refer to module variables, never to a task's locals
  int  ctrl_wait_for = 0;

  // rising edges of every domain reset, for the clock stop checks
  int       ctrl_reset_rises [9];
  logic [8:0] ctrl_reset_before = '0;

  always @(ctrl_reset_levels) begin
    for (int i = 0; i < 9; i++)
      if (ctrl_reset_levels[i] === 1'b1 && ctrl_reset_before[i] !== 1'b1) ctrl_reset_rises[i]++;
    ctrl_reset_before = ctrl_reset_levels;
  end

  // A stop of usb_clk armed for a word of a packet at the pins. PLL C loses
  // lock during the stop, so rst_bridge must rise and no other domain reset.
  string ctrl_domain_names [9] = '{"dp", "link", "sram", "bridge", "ctrl", "word0", "word1", "word2", "word3"};
  int ctrl_stops_armed = 0;
  bit ctrl_stop_abandoned = 1'b0;
  int ctrl_rises_at_arm [9];

  // A stop whose word does not move within the bound fails and is disarmed.
  task automatic ctrl_wait_stop(input int bound_us, output bit reached);
    reached = !ctrl_stop_abandoned;
    if (!reached) return;
    for (int waited = 0; u_host.clock_stops < ctrl_stops_armed; waited++) begin
      if (waited >= bound_us * 10) begin
        fail($sformatf("usb_clk stop not reached within %0d us", bound_us));
        u_host.stop_armed = 0;
        ctrl_stops_armed--;
        ctrl_stop_abandoned = 1'b1;
        reached = 1'b0;
        return;
      end
      #100000;
    end
  endtask

  task automatic ctrl_clock_back();
    bit reached;
    ctrl_wait_stop(200, reached);
    if (!reached) return;
    // PLL C may drop its lock only at the first edge after a short stop, so
    // we wait for two edges before waiting for its lock and the reset's end
    wait (!u_host.clock_stopped);
    repeat (2) @(posedge usb_clk);
    wait (dut.u_clocks.pll_c_lock);
    wait (!dut.rst_bridge);
    $display("%t ctrl: usb_clk back at %0t, bridge reset ended", $time, u_host.clock_back_at);
    foreach (ctrl_domain_names[i]) begin
      automatic int rises = ctrl_reset_rises[i] - ctrl_rises_at_arm[i];
      if (ctrl_domain_names[i] == "bridge" ? rises != 1 : rises != 0)
        fail($sformatf("%s reset rose %0d times in the usb_clk stop", ctrl_domain_names[i], rises));
    end
  endtask

  logic [31:0] ctrl_bounded_words [$];

  // Waits for a reply packet no longer than a bound. A packet that misses
  // the bound is still collected once usb_txe_n is low again, so the next
  // step starts from an empty reply queue.
  task automatic ctrl_readback_within(input int bound_us, input string file, input int offset, input int count,
                                      input logic [7:0] status);
    longint offers = u_host.offers;
    longint refused = u_host.offers_refused;
    longint moved = u_host.words_received;
    time    start = $time;
    int     errors_then = errors;
    int     timeout = u_host.reply_timeout;
    u_host.reply_timeout = bound_us * 1000000 / (2 * u_host.HALF_PERIOD);
    u_host.get_reply(ctrl_bounded_words);
    u_host.reply_timeout = timeout;
    $display("%t ctrl: after %0d ns, %0d words moved, usb_wr_n low at %0d edges, %0d of them with usb_txe_n high",
             $time, ($time - start) / 1000, u_host.words_received - moved, u_host.offers - offers,
             u_host.offers_refused - refused);
    if (ctrl_bounded_words.size() == 0) begin
      fail($sformatf("no readback reply within %0d us", bound_us));
      u_host.set_txe_pattern("");
      u_host.get_reply(ctrl_bounded_words);
      $display("%t ctrl: with usb_txe_n low, a reply of %0d words came after %0d ns", $time,
               ctrl_bounded_words.size(), ($time - start) / 1000);
    end
    ctrl_check_readback(ctrl_bounded_words, file, offset, count, status);
    if (errors == errors_then) $display("%t ctrl: readback reply within %0d us", $time, bound_us);
  endtask

  // transmit controller with deviations: a frame without its frame sync, a
  // missing line sync, early line syncs and extra line syncs after the frame
  int ctrl_transmit = -1;

  task automatic ctrl_line_pulse(input bit with_frame);
    line_sync  = 1'b1;
    frame_sync = with_frame;
    repeat (2) @(posedge enc_clk);
    #1000;
    line_sync  = 1'b0;
    frame_sync = 1'b0;
  endtask

  task automatic ctrl_run_frame(input int transmits, input string file, input string options [$]);
    longint launch;
    int     total;
    int     gap = -1;
    int     extra = 0;
    bit     frame_sync_on = 1'b1;
    bit     early [64];
    string  release_domain = "";
    string  release_point = "launch";
    time    enc_edge, dp_edge, dp_period;
    longint first_edge, pulse_end, dp_reset_end;
    int     edge_index;

    foreach (early[t]) early[t] = 1'b0;
    foreach (options[i]) begin
      string option = options[i];
      if (option == "nosync") frame_sync_on = 1'b0;
      else if (option.substr(0, 3) == "gap:") gap = option.substr(4, option.len() - 1).atoi();
      else if (option.substr(0, 5) == "early:") early[option.substr(6, option.len() - 1).atoi()] = 1'b1;
      else if (option.substr(0, 5) == "extra:") extra = option.substr(6, option.len() - 1).atoi();
      else if (option.substr(0, 7) == "release:") begin
        release_domain = option.substr(8, option.len() - 1);
        if (release_domain.len() > 3 && release_domain.substr(0, 2) == "dp:") begin
          release_point  = release_domain.substr(3, release_domain.len() - 1);
          release_domain = "dp";
        end
      end
      else $fatal(1, "ctrl_frame: unknown option %s", option);
    end

    total = transmits * samples_in_line * 32;
    $readmemh(file, tx_samples, 0, total - 1);
    tx_busy = 1;
    ctrl_transmit = -1;
    for (int t = 0; t < transmits; t++) begin
      // a period without its line sync
      if (t == gap) repeat (line_period + 1) @(posedge enc_clk);

      @(posedge enc_clk);
      launch = enc_count + 64;
      for (int i = 0; i < samples_in_line; i++)
        for (int c = 0; c < 32; c++)
          put_sample(c, launch + i, tx_samples[(t * samples_in_line + i) * 32 + c]);

      // The datapath reset ends at a chosen clk_dp edge around the syncs of
      // transmit 0. Edge 0 is the first one after the encode edge that
      // launches them (4.17 ns after it at FOLD 3, 8.33 ns at FOLD 2), and
      // the sequencer keeps the pad sample of edge FOLD - 2. rst_dp falls at
      // the third clk_dp edge after the release, so we release halfway
      // between the edges three and two periods before the chosen one. Both
      // clocks repeat every slot, so the edges are measured three slots ahead.
      if (t == 0 && release_domain != "") begin
        if (release_domain != "dp") $fatal(1, "ctrl_frame: release is timed for rst_dp only");
        wait (enc_count == launch - 2);
        enc_edge = $time;
        @(posedge dut.clk_dp) dp_edge = $time;
        @(posedge dut.clk_dp) dp_period = $time - dp_edge;
        // the syncs are high from 1 ns to 51 ns after the launch
        first_edge = longint'(dp_edge) + 6 * ENC_HALF;
        pulse_end  = longint'(enc_edge) + 6 * ENC_HALF + 1000 + 4 * ENC_HALF;
        case (release_point)
          "before": edge_index = -1;
          "launch": edge_index = 0;
          "sample": edge_index = FOLD - 2;
          "next":   edge_index = FOLD - 1;
          "second": edge_index = 2 * FOLD - 2;
          "fall":   edge_index = int'((pulse_end - first_edge - 1) / longint'(dp_period));
          "after":  edge_index = int'((pulse_end - first_edge - 1) / longint'(dp_period)) + 1;
          default:  $fatal(1, "ctrl_frame: no release point %s", release_point);
        endcase
        dp_reset_end = first_edge + longint'(edge_index) * longint'(dp_period);
        fork
          automatic longint reset_end = dp_reset_end;
          automatic longint launched  = longint'(enc_edge) + 6 * ENC_HALF;
          automatic longint period    = longint'(dp_period);
          automatic string  point     = release_point;
          begin
            if (reset_end - 5 * period / 2 < longint'($time))
              $fatal(1, "ctrl_frame: release for the clk_dp edge %s is already past", point);
            #(reset_end - 5 * period / 2 - longint'($time));
            ctrl_reset_force("dp", 1'b0);
            @(negedge dut.rst_dp);
            if (longint'($time) + period / 2 < reset_end || longint'($time) > reset_end + period / 2)
              fail($sformatf("rst_dp ended at %0t, not at the clk_dp edge %s at %0d", $time, point, reset_end));
            else
              $display("%t ctrl: rst_dp ended %0d ps after the launching encode edge (%s), clk_dp period %0d",
                       $time, longint'($time) - launched, point, period);
          end
        join_none
      end

      wait (enc_count == launch + 1);
      if (first_launch < 0) first_launch = launch;
      #1000;
      if (t == 0 && frame_sync_on) frames_started++;
      ctrl_transmit = t;
      ctrl_line_pulse(t == 0 && frame_sync_on);

      // an early line sync 2.5 us into the line, while it is busy
      if (early[t]) begin
        repeat (100) @(posedge enc_clk);
        #1000;
        ctrl_line_pulse(1'b0);
      end
      wait (enc_count == launch + 1 + line_period - 64);
    end

    if (gap >= transmits) repeat (line_period + 1) @(posedge enc_clk);

    for (int e = 0; e < extra; e++) begin
      @(posedge enc_clk);
      launch = enc_count + 64;
      wait (enc_count == launch + 1);
      #1000;
      ctrl_line_pulse(1'b0);
      wait (enc_count == launch + 1 + line_period - 64);
    end
    tx_busy = 0;
  endtask

  // host side
  task automatic ctrl_response(input logic [7:0] status, input logic [3:0] kind, input logic [15:0] address,
                               input logic [31:0] data, input logic [31:0] mask);
    logic [31:0] words [$];
    u_host.get_reply(words);
    if (words.size() != 3 || words[0] !== 32'hA520_0002) begin
      fail($sformatf("expected a response, got %0d words, header %08h", words.size(),
                     words.size() ? words[0] : 32'h0));
      return;
    end
    if (words[1] !== {status, kind, 4'h0, address} || (words[2] & mask) !== data)
      fail($sformatf("response %08h %08h, expected status %0d type %0d address %04h data %08h under %08h",
                     words[1], words[2], status, kind, address, data, mask));
    else
      $display("%t ctrl: response status %0d type %0d address %04h data %08h", $time, status, kind, address,
               words[2]);
  endtask

  task automatic ctrl_readback_reply(input string file, input int offset, input int count, input logic [7:0] status);
    logic [31:0] words [$];
    u_host.get_reply(words);
    ctrl_check_readback(words, file, offset, count, status);
  endtask

  task automatic ctrl_check_readback(input logic [31:0] words [$], input string file, input int offset,
                                     input int count, input logic [7:0] status);
    logic [31:0] data [$];
    int          length;
    length = (status == 0) ? 1 + 2 * count : 1;
    if (words.size() != length + 1 || words[0] !== {8'hA5, 4'h3, 20'(length)} || words[1] !== 32'(status)) begin
      fail($sformatf("readback reply of %0d words, header %08h status %08h, expected status %0d and %0d words",
                     words.size(), words.size() ? words[0] : 32'h0, words.size() > 1 ? words[1] : 32'h0,
                     status, length + 1));
      return;
    end
    for (int i = 2; i < words.size(); i++) data.push_back(words[i]);
    if (status == 0) compare_file(data, file, 2 * count, offset, file);
    $display("%t ctrl: readback reply status %0d, %0d points", $time, status, status == 0 ? count : 0);
  endtask

  // A frame packet cut by a reset of clk_sram keeps its stated length: the
  // words that left before the reset match, and every word after is zero.
  task automatic ctrl_expect_padded(input string file, input int count);
    logic [31:0] words [$];
    int          matching;
    u_host.get_frame(words);
    $readmemh(file, want, 0, count - 1);
    if (words.size() != count) begin
      fail($sformatf("padded packet of %0d words, expected %0d", words.size(), count));
      return;
    end
    matching = 0;
    while (matching < count && words[matching] === want[matching]) matching++;
    for (int i = matching; i < count; i++) begin
      compared++;
      if (words[i] !== 32'h0) begin
        fail($sformatf("padded packet word %0d is %08h, neither %08h nor zero", i, words[i], want[i]));
        break;
      end
    end
    compared += matching;
    if (matching < 1) fail("padded packet: header word differs");
    $display("%t ctrl: padded packet %s, %0d words as sent, %0d zero words", $time, file, matching, count - matching);
  endtask

  // The same for a readback packet: status 0 and the stated length, then
  // the points read before the reset and zero words after them.
  task automatic ctrl_readback_padded(input string file, input int offset, input int count);
    logic [31:0] words [$];
    int          matching;
    u_host.get_reply(words);
    if (words.size() != 2 * count + 2 || words[0] !== {8'hA5, 4'h3, 20'(2 * count + 1)} || words[1] !== 32'h0) begin
      fail($sformatf("padded readback of %0d words, header %08h status %08h, expected %0d words with status 0",
                     words.size(), words.size() ? words[0] : 32'h0, words.size() > 1 ? words[1] : 32'h0,
                     2 * count + 2));
      return;
    end
    $readmemh(file, want, 0, offset + 2 * count - 1);
    matching = 0;
    while (matching < 2 * count && words[2 + matching] === want[offset + matching]) matching++;
    for (int i = matching; i < 2 * count; i++)
      if (words[2 + i] !== 32'h0) begin
        fail($sformatf("padded readback word %0d is %08h, neither %08h nor zero", i, words[2 + i], want[offset + i]));
        break;
      end
    compared += 2 * count;
    $display("%t ctrl: padded readback %s, %0d words as read, %0d zero words", $time, file, matching,
             2 * count - matching);
  endtask

  task automatic ctrl_spi(input logic [3:0] select, input logic [15:0] instruction, input logic [7:0] data,
                          input int bits);
    for (int waited = 0; waited < 100 && u_spi_model.done.size() == 0; waited++) #1000000;
    if (u_spi_model.done.size() == 0) begin
      fail("no SPI transaction");
      return;
    end
    begin
      automatic int unsigned s = 0;
      automatic logic [3:0]  got_select = u_spi_model.done[0].select;
      automatic logic [15:0] got_instruction = u_spi_model.done[0].instruction;
      automatic logic [7:0]  got_data = u_spi_model.done[0].data;
      automatic int          got_bits = u_spi_model.done[0].bits;
      void'(u_spi_model.done.pop_front());
      // 0 bits stands for a transaction stopped before its 24th clock
      if (got_select !== select || (bits == 0 ? got_bits >= 24 : got_bits != bits) ||
          (bits == 24 && (got_instruction !== instruction || got_data !== data)))
        fail($sformatf("SPI select %b instruction %04h data %02h, %0d bits, expected %b %04h %02h, %0d bits",
                       got_select, got_instruction, got_data, got_bits, select, instruction, data, bits));
      else
        $display("%t ctrl: SPI select %b instruction %04h data %02h, %0d bits", $time, got_select,
                 got_instruction, got_data, got_bits);
    end
  endtask

  task automatic ctrl_command(input string command, input int fd, inout bit handled);
    int          a, b, c, d, e;
    string       text, file;
    string       options [$];
    logic [31:0] words [$];
    logic [7:0]  status;
    logic [31:0] value;

    handled = 1'b1;
    case (command)
      "ctrl_frame": begin
        void'($fscanf(fd, "%d %s %d", a, file, b));
        for (int i = 0; i < b; i++) begin
          void'($fscanf(fd, "%s", text));
          options.push_back(text);
        end
        wait (!tx_busy);
        fork
          automatic int    transmits = a;
          automatic string name = {vectors, "/", file};
          automatic string frame_options [$] = options;
          ctrl_run_frame(transmits, name, frame_options);
        join_none
        wait (tx_busy);
      end
      "ctrl_wait_transmit": begin
        void'($fscanf(fd, "%d", ctrl_wait_for));
        wait (ctrl_transmit >= ctrl_wait_for);
      end
      "ctrl_wait_ns": begin
        void'($fscanf(fd, "%d", a));
        #(a * 1000);
      end
      "ctrl_force": begin
        void'($fscanf(fd, "%s %d", text, a));
        ctrl_reset_force(text, a != 0);
      end
      "ctrl_wait_reset_end": begin
        void'($fscanf(fd, "%s", text));
        ctrl_wait_for = ctrl_domain(text);
        wait (!ctrl_reset_levels[ctrl_wait_for]);
        $display("%t ctrl: %s reset ended", $time, text);
      end
      // Reset a domain for a number of microseconds. With "host" the host
      // holds its words back during the reset and offers them again in the
      // first cycle after it ends.
      "ctrl_pulse": begin
        void'($fscanf(fd, "%s %d %s", text, a, file));
        if (file == "host") u_host.hold_rx = 1'b1;
        ctrl_reset_force(text, 1'b1);
        if (text == "bridge") u_host.resync();
        #(a * 1000000);
        ctrl_reset_force(text, 1'b0);
        ctrl_wait_for = ctrl_domain(text);
        wait (!ctrl_reset_levels[ctrl_wait_for]);
        u_host.hold_rx = 1'b0;
        $display("%t ctrl: %s reset ended", $time, text);
      end
      // the same without waiting, so the plan goes on during the reset
      "ctrl_pulse_async": begin
        void'($fscanf(fd, "%s %d", text, a));
        fork
          automatic string domain = text;
          automatic int    length = a;
          begin
            ctrl_reset_force(domain, 1'b1);
            #(length * 1000000);
            ctrl_reset_force(domain, 1'b0);
          end
        join_none
      end
      "ctrl_host": begin
        void'($fscanf(fd, "%s %d", text, a));
        case (text)
          "stall":          u_host.tx_stall_percent  = a;
          "stall_max":      u_host.tx_stall_max      = a;
          "pause_permille": u_host.tx_pause_permille = a;
          "pause_cycles":   u_host.tx_pause_cycles   = a;
          "rx_gap":         u_host.rx_gap_percent    = a;
          "ppm":            u_host.clock_ppm         = real'(a);
          "hold":           u_host.hold_rx           = (a != 0);
          "pause_us":       u_host.stall_left        = a * 100;
          default: $fatal(1, "ctrl_host: unknown setting %s", text);
        endcase
        $display("%t ctrl: host %s %0d", $time, text, a);
      end
      "ctrl_host_resync": u_host.resync();
      "ctrl_send_read": begin
        void'($fscanf(fd, "%h", a));
        u_host.send_reg_read(16'(a));
      end
      "ctrl_send_write": begin
        void'($fscanf(fd, "%h %h", a, b));
        u_host.send_reg_write(16'(a), 32'(b));
      end
      "ctrl_send_words": begin
        void'($fscanf(fd, "%d", a));
        for (int i = 0; i < a; i++) begin
          void'($fscanf(fd, "%h", b));
          words.push_back(32'(b));
        end
        u_host.send(words);
      end
      "ctrl_send_table": begin
        void'($fscanf(fd, "%h %d %d %s %d", a, b, c, file, d));
        $readmemh({vectors, "/", file}, image, 0, d + c - 1);
        for (int i = 0; i < c; i++) words.push_back(image[d + i]);
        u_host.send_table(8'(a), 32'(b), words);
      end
      "ctrl_send_readback": begin
        void'($fscanf(fd, "%d %d", a, b));
        u_host.send_readback(32'(a), 32'(b));
      end
      "ctrl_response": begin
        void'($fscanf(fd, "%d %d %h %h %h", a, b, c, d, e));
        ctrl_response(8'(a), 4'(b), 16'(c), 32'(d), 32'(e));
      end
      "ctrl_readback_reply": begin
        void'($fscanf(fd, "%s %d %d %d", file, a, b, c));
        ctrl_readback_reply({vectors, "/", file}, a, b, 8'(c));
      end
      "ctrl_no_reply": begin
        void'($fscanf(fd, "%d", a));
        #(a * 1000000);
        if (u_host.replies_waiting() != 0) begin
          u_host.get_reply(words);
          fail($sformatf("unexpected reply of %0d words, header %08h", words.size(), words[0]));
        end
      end
      "ctrl_no_frame": begin
        if (u_host.frame_lengths.size() != 0 || u_host.frame_words_in() != 0)
          fail($sformatf("%0d frame packets not expected", u_host.frame_lengths.size()));
        // name each by its frame number and drop it, so later steps compare their own
        while (u_host.frame_lengths.size() != 0) begin
          u_host.get_frame(words);
          fail($sformatf("frame packet of %0d words with frame number %0d not expected", words.size(),
                         words.size() > 1 ? words[1] : 0));
        end
      end
      // Stop usb_clk at the edge that moves a word of the next packet of a
      // type, counted from its header ("word", header is 1) or as the words
      // still to come after it ("tail", 0 is the last word), after a number
      // of further rising edges, for a number of nanoseconds.
      "ctrl_clock_stop": begin
        void'($fscanf(fd, "%d %s %d %d %d", a, text, b, c, d));
        if (text != "word" && text != "tail") $fatal(1, "ctrl_clock_stop: no position %s", text);
        for (int i = 0; i < 9; i++) ctrl_rises_at_arm[i] = ctrl_reset_rises[i];
        ctrl_stops_armed++;
        ctrl_stop_abandoned = 1'b0;
        u_host.stop_clock_at(a, text == "word", b, c, longint'(d) * 1000);
      end
      "ctrl_clock_stopped": begin
        bit reached;
        ctrl_wait_stop(200, reached);
        if (reached) $display("%t ctrl: usb_clk stopped", $time);
      end
      "ctrl_clock_back": ctrl_clock_back();
      "ctrl_txe_pattern": begin
        void'($fscanf(fd, "%s", text));
        u_host.set_txe_pattern(text == "none" ? "" : text);
        $display("%t ctrl: usb_txe_n pattern %s", $time, text);
      end
      "ctrl_readback_within": begin
        void'($fscanf(fd, "%d %s %d %d %d", a, file, b, c, d));
        ctrl_readback_within(a, {vectors, "/", file}, b, c, 8'(d));
      end
      "ctrl_wait_frame_words": begin
        void'($fscanf(fd, "%d", ctrl_wait_for));
        // a wait on a function call breaks the line coverage build
        while (u_host.frame_words_in() < ctrl_wait_for) begin
          @(u_host.words_received);
          #1;
        end
        $display("%t ctrl: %0d words of a frame packet received", $time, u_host.frame_words_in());
      end
      "ctrl_readback_padded": begin
        void'($fscanf(fd, "%s %d %d", file, a, b));
        ctrl_readback_padded({vectors, "/", file}, a, b);
      end
      "ctrl_wait_reply_words": begin
        void'($fscanf(fd, "%d", ctrl_wait_for));
        while (u_host.reply_words_in() < ctrl_wait_for) begin
          @(u_host.words_received);
          #1;
        end
        $display("%t ctrl: %0d words of a reply packet received", $time, u_host.reply_words_in());
      end
      "ctrl_wait_request": begin
        wait (dut.reg_req_valid);
        $display("%t ctrl: register request at the register file", $time);
      end
      "ctrl_poll": begin
        // register read until the value under the mask matches, at most a number of microseconds
        void'($fscanf(fd, "%h %h %h %d", a, b, c, d));
        for (int waited = 0; ; waited++) begin
          u_host.reg_read(16'(a), status, value);
          if ((value & 32'(c)) == 32'(b)) break;
          if (waited >= d) begin
            fail($sformatf("register %04h stayed %08h, expected %08h under %08h", a, value, b, c));
            break;
          end
          #1000000;
        end
      end
      "ctrl_expect": begin
        void'($fscanf(fd, "%s %d", file, a));
        b = errors;
        u_host.get_frame(words);
        compare_file(words, {vectors, "/", file}, a, 0, file);
        $display("%t ctrl: frame packet %s, %0d words, %0d errors", $time, file, words.size(), errors - b);
      end
      "ctrl_expect_padded": begin
        void'($fscanf(fd, "%s %d", file, a));
        ctrl_expect_padded({vectors, "/", file}, a);
      end
      "ctrl_spi": begin
        void'($fscanf(fd, "%h %h %h %d", a, b, c, d));
        ctrl_spi(4'(a), 16'(b), 8'(c), d);
      end
      "ctrl_spi_none": begin
        if (u_spi_model.done.size() != 0)
          fail($sformatf("%0d SPI transactions not expected", u_spi_model.done.size()));
      end
      "ctrl_landed": begin
        void'($fscanf(fd, "%h %d %d", a, b, c));
        ctrl_landed(16'(a), b, c);
      end
      "ctrl_check_resets": begin
        $display("%t ctrl: reset checks made %0d checks, %0d violations", $time,
                 u_reset_checks.total_checked(), u_reset_checks.total_errors());
        if (u_reset_checks.total_checked() == 0) fail("the reset checks never ran");
      end
      default: handled = 1'b0;
    endcase
  endtask
