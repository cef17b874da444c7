// Test programs of tb_store, included in its module body

// ---------------------------------------------------------------------
// ownership scenarios

string lines [$];

function automatic void split(input string text, output string words [$]);
  string word = "";
  words.delete();
  for (int i = 0; i < text.len(); i++) begin
    byte c = text.getc(i);
    if (c == " " || c == "\t" || c == "\n" || c == "\r" || c == ",") begin
      if (word.len() != 0) words.push_back(word);
      word = "";
    end else word = {word, string'(c)};
  end
  if (word.len() != 0) words.push_back(word);
endfunction

function automatic string join_words(input string words [$], input int from);
  string text = "";
  for (int i = from; i < words.size(); i++) text = {text, i == from ? "" : " ", words[i]};
  return text;
endfunction

task automatic load_scenario(input string file);
  int fd;
  string text;
  fd = $fopen(file, "r");
  if (fd == 0) begin
    failures++;
    $display("ERROR cannot open scenario %s", file);
    return;
  end
  while ($fgets(text, fd) != 0) begin
    string words [$];
    split(text, words);
    if (words.size() != 0 && words[0].getc(0) != "#") lines.push_back(text);
  end
  $fclose(fd);
endtask

function automatic int buffer_of(input int number);
  for (int b = 0; b < 2; b++) if (buffer_number[b] == number) return b;
  return -1;
endfunction

task automatic wait_until_frozen(input bit value, input int limit_us);
  time deadline = $time + longint'(limit_us) * 1000000;
  while (store_frozen != value && $time < deadline) @(posedge clk_sram);
endtask

task automatic wait_packet(input int count, input int limit_us);
  time deadline = $time + longint'(limit_us) * 1000000;
  while (packet_count < count && $time < deadline) @(posedge clk_bridge);
endtask

task automatic run_ownership();
  string file;
  string base;
  if (!$value$plusargs("scenario=%s", file)) begin
    failures++;
    $display("ERROR no +scenario= given");
    return;
  end
  load_scenario(file);
  base = file.substr(file.len() - 1, file.len() - 1);
  for (int i = file.len() - 1; i >= 0; i--)
    if (file.getc(i) == "/") begin
      base = file.substr(i + 1, file.len() - 1);
      break;
    end
  ok("scenario has lines", lines.size() > 0);
  if (base.substr(0, 4) == "pipe_") run_pipe_scenario();
  else run_msg_scenario();
endtask

// Message scenarios: the sequencer, the datapath stand-in and the packer
// make the frames, the bridge side is driven here.
localparam int RB_COUNT = 600;

task automatic run_msg_scenario();
  int packets_before = 0;
  int rb_status = -1;
  int rb_frame = -1;
  int freeze_rises = 0;
  int short_base = n_short;
  bit hold_unfreeze = 0;
  longint rb_last_read = 0;

  cfg.scan_enable = 1;
  dp_slots(10);

  foreach (lines[n]) begin
    string w [$];
    string what;
    split(lines[n], w);
    what = join_words(w, 0);
    $display("%0t scenario: %s", $time, what);

    if (what == "frame_sync") begin
      line_and_wait(1);
      settle();
    end else if (what == "frame_done") begin
      for (int t = last_tx + 1; t < transmits; t++) line_and_wait(0);
      settle();
    end else if (what == "freeze") begin
      cfg.freeze = 1;
      freeze_rises = frozen_rise;
      dp_slots(10);
    end else if (what == "unfreeze") begin
      cfg.freeze = 0;
      dp_slots(10);
    end else if (what == "read_start") begin
      packets_before = packet_count;
      reader_mode = 1;
      wait_packet(packets_before + 1, 20);
    end else if (what == "read_end") begin
      ok("read_end: the packet was read to its end", packet_count == packets_before + 1 && !in_packet);
      sram_cycles(50);
    end else if (what == "readback") begin
      readback_request(0, RB_COUNT);
      readback_status(rb_status);
    end else if (what == "readback_end") begin
      readback_rest();
      ok("readback_end: last word", rb_done);
      if (rb_frame >= 0) check_readback_data("readback", 0, RB_COUNT, rb_frame);
      rb_frame = -1;
      if (hold_unfreeze) begin
        wait_until_frozen(0, 20);
        eq("unfreeze executed after the readback", store_frozen, 0);
        ok("store unfrozen after the last readback read", frozen_fall_step > last_rb_read_step);
        hold_unfreeze = 0;
      end
    end else if (w[0] == "expect") begin
      string e = join_words(w, 1);
      int a, b, c, d;
      if (w.size() == 6 && w[1] == "buffers" && w[2] == "FULL" && w[4] == "FULL") begin
        a = w[3].atoi();
        b = w[5].atoi();
        eq({e, ": buffer 0 FULL"}, state_of(0), FULL);
        eq({e, ": buffer 1 FULL"}, state_of(1), FULL);
        ok({e, ": frames held"}, (buffer_number[0] == a && buffer_number[1] == b) ||
                                  (buffer_number[0] == b && buffer_number[1] == a));
      end else if (w.size() == 3 && w[1] == "dropped") begin
        eq(e, dropped_count, w[2].atoi());
      end else if (e.substr(0, 23) == "writing buffer of frame " && w.size() == 6) begin
        a = buffer_of(w[5].atoi());
        ok({e, ": buffer known"}, a >= 0);
        if (a >= 0) eq(e, state_of(a), WRITING);
      end else if (w.size() == 6 && w[1] == "packet" && w[2] == "frame" && w[4] == "dropped") begin
        ok({e, ": packet arrived"}, packet_count == packets_before + 1);
        if (packet_count == packets_before + 1) begin
          eq({e, ": frame number"}, packets_done[packet_count - 1][1], w[3].atoi());
          check_packet(e, packets_done[packet_count - 1], w[5].atoi());
        end
      end else if (e == "frozen") begin
        wait_until_frozen(1, 20);
        eq(e, store_frozen, 1);
      end else if (e == "not frozen") begin
        wait_until_frozen(0, 20);
        eq(e, store_frozen, 0);
      end else if (e == "short_frame flag") begin
        eq(e, n_short - short_base, 1);
      end else if (w.size() >= 4 && w[1] == "readback" && w[2] == "status") begin
        eq(e, rb_status, w[3].atoi());
        if (w.size() == 7 && w[4] == "frame" && w[6] == "complete") rb_frame = w[5].atoi();
        else if (w.size() == 4) begin
          eq({e, ": status word only"}, rb_words.size(), 1);
          ok({e, ": last flag on the status word"}, rb_done);
        end else begin
          failures++;
          $display("ERROR unparsed line: %s", what);
        end
      end else if (w.size() == 6 && e.substr(0, 15) == "buffer of frame " && w[5] == "FREE") begin
        a = buffer_of(w[4].atoi());
        ok({e, ": buffer known"}, a >= 0);
        if (a >= 0) eq(e, state_of(a), FREE);
      end else if (e == "no packet") begin
        sram_cycles(3000);
        eq(e, packet_count - packets_before, 0);
        reader_mode = 0;
      end else if (w.size() == 3 && w[1] == "frames_completed") begin
        eq(e, frame_count, w[2].atoi());
      end else if (e == "unfreeze response after readback_end") begin
        // the reader holds the readback, so the store must hold the unfreeze
        sram_cycles(2000);
        eq({e, ": still frozen"}, store_frozen, 1);
        ok({e, ": readback in progress"}, readback_active);
        hold_unfreeze = 1;
      end else if (e == "unfreeze response after frozen") begin
        wait_until_frozen(0, 20);
        ok({e, ": frozen was set"}, frozen_rise > freeze_rises);
      end else if (w.size() == 5 && w[1] == "frame" && w[3] == "first_frame") begin
        packets_before = packet_count;
        reader_mode = 1;
        wait_packet(packets_before + 1, 20);
        ok({e, ": packet arrived"}, packet_count == packets_before + 1);
        if (packet_count == packets_before + 1) begin
          eq({e, ": frame number"}, packets_done[packet_count - 1][1], w[2].atoi());
          eq(e, packets_done[packet_count - 1][6][8], w[4].atoi());
          check_packet(e, packets_done[packet_count - 1]);
        end
      end else begin
        failures++;
        $display("ERROR unparsed line: %s", what);
      end
    end else begin
      failures++;
      $display("ERROR unparsed line: %s", what);
    end
  end

  eq("own: no two writers or readers", own_violations, 0);
  eq("own: no write outside a WRITING buffer", write_outside, 0);
  eq("own: no bridge read outside a READING buffer", read_outside, 0);
  eq("own: no write to the kept I/Q buffer", iq_kept_writes, 0);
  eq("own: no write while frozen", frozen_writes, 0);
endtask

// Pipeline scenarios: words at the store's port by clk_sram cycle. The
// reader's request is swept over the cycles around its scenario cycle,
// because the bridge-side handshake reaches clk_sram through a synchronizer.
typedef struct {
  int cycle;
  string what;
} item_t;

task automatic run_pipe_scenario();
  item_t items [$];
  string expects [$];
  bit has_reader = 0;
  int reader_cycle = 0;

  foreach (lines[n]) begin
    string w [$];
    split(lines[n], w);
    if (w[0].getc(0) == "@") begin
      item_t it;
      it.cycle = w[0].substr(1, w[0].len() - 1).atoi();
      it.what = join_words(w, 1);
      if (it.what == "reader request") begin
        has_reader = 1;
        reader_cycle = it.cycle;
      end else if (!(it.what == "acq start" || it.what == "acq end" || it.what == "acq cut" ||
                     (w.size() == 4 && w[1] == "acq" && w[2] == "word"))) begin
        failures++;
        $display("ERROR unparsed line: %s", lines[n]);
      end
      items.push_back(it);
    end else if (w[0] == "expect") expects.push_back(join_words(w, 1));
    else begin
      failures++;
      $display("ERROR unparsed line: %s", lines[n]);
    end
  end
  ok("pipe: items", items.size() > 0);
  ok("pipe: expectations", expects.size() > 0);

  direct = 1;
  transmits = 1;
  samples = 16;
  // The scenario's cycles are those of the model's two-stage pipeline, and
  // the store takes longer, so the request is swept over the whole scenario.
  meetings = 0;
  for (int at = 0; at <= (has_reader ? 64 : 0); at++)
    run_pipe_once(items, expects, has_reader, at, at - reader_cycle);
  if (has_reader) begin
    $display("pipe: %0d runs with a read start from one cycle before to three after a frame start", meetings);
    ok("a read start met a frame start", meetings > 0);
  end
endtask

int meetings = 0;

// reset the store and the monitors between runs
task automatic fresh_store();
  kick_sram = 1;
  sram_cycles(3);
  kick_sram = 0;
  drive_queue.delete();
  @(negedge rst_store);
  sram_cycles(20);
  reader_mode = 0;
  packets_done.delete();
  packet_count = 0;
  own_violations = 0;
  write_outside = 0;
  read_outside = 0;
  pp_write_step.delete();
  pp_write_buffer.delete();
  first_cmd_step.delete();
  for (int b = 0; b < 2; b++) begin
    state_change_step[b].delete();
    state_change_to[b].delete();
  end
endtask

// last step at or after from where buffer b changed to state s, or -1
function automatic longint change_to(input int b, input buf_state_e s, input longint from = 0);
  for (int i = 0; i < state_change_step[b].size(); i++)
    if (state_change_to[b][i] == s && state_change_step[b][i] >= from) return state_change_step[b][i];
  return -1;
endfunction

task automatic run_pipe_once(input item_t items [$], input string expects [$], input bit has_reader,
                             input int reader_at, input int offset);
  longint origin;
  longint read_at = -1;
  int frames = 0;
  int writing_at [$];       // buffer and step of every start's WRITING
  longint writing_step [$];
  int dq_offset = -1;
  string tag = $sformatf("offset %0d", offset);

  fresh_store();
  @(posedge clk_sram);
  origin = step + 1;
  begin
    int last = items[items.size() - 1].cycle;
    int i = 0;
    if (has_reader && reader_at > last) last = reader_at;
    for (int c = 0; c <= last; c++) begin
      while (i < items.size() && items[i].cycle == c) begin
        string w [$];
        split(items[i].what, w);
        if (items[i].what == "acq start") begin
          frames++;
          drive_queue.push_back(word_start(1, transmits, samples, 16));
        end else if (items[i].what == "acq end") drive_queue.push_back(word_marker(ACQ_FRAME_DONE));
        else if (items[i].what == "acq cut") drive_queue.push_back(word_marker(ACQ_FRAME_CUT));
        else if (w.size() == 3 && w[1] == "word") drive_queue.push_back(word_pixel(frames, w[2].atoi(), 0));
        i++;
      end
      // about three clk_sram cycles from here to the store's view of it
      if (has_reader && c == reader_at) fork
        begin
          @(posedge clk_bridge);
          reader_mode = 1;
        end
      join_none
      @(posedge clk_sram);
    end
  end
  sram_cycles(600);

  // the start decisions, in order, and the read start
  for (int b = 0; b < 2; b++) begin
    longint r = change_to(b, READING);
    if (r >= 0 && (read_at < 0 || r < read_at)) read_at = r;
  end
  for (int b = 0; b < 2; b++)
    foreach (state_change_step[b][i])
      if (state_change_to[b][i] == WRITING) begin
        int k = 0;
        while (k < writing_step.size() && writing_step[k] < state_change_step[b][i]) k++;
        writing_step.insert(k, state_change_step[b][i]);
        writing_at.insert(k, b);
      end

  begin
    string text = $sformatf("pipe %s: starts", tag);
    foreach (writing_at[i]) text = {text, $sformatf(" buffer %0d at %0d", writing_at[i], writing_step[i] - origin)};
    text = {text, ", packets"};
    foreach (packets_done[i]) text = {text, $sformatf(" frame %0d", packets_done[i][1])};
    foreach (pp_write_step[o]) text = {text, $sformatf(", line %0d lands at %0d in buffer %0d", o / 256,
                                                        pp_write_step[o] - origin, pp_write_buffer[o])};
    $display("%s, read start at %0d, dropped %0d", text, read_at - origin, dropped_count);
    // a read start that had to wait for a frame start, or went just before it
    foreach (writing_step[i]) if (read_at >= 0 && writing_step[i] - read_at <= 1 && read_at - writing_step[i] <= 3)
      meetings++;
  end

  foreach (expects[n]) begin
    string w [$];
    string e = {expects[n], " (", tag, ")"};
    split(expects[n], w);
    if (w.size() == 6 && w[0] == "word" && w[2] == "drives" && w[3] == "DQ") begin
      dq_offset = w[1].atoi() * 256;
      ok(e, pp_write_step.exists(dq_offset));
    end else if (w.size() == 6 && w[0] == "cut" && w[2] == "FREE" && w[3] == "not") begin
      int b = pp_write_buffer.exists(dq_offset) ? pp_write_buffer[dq_offset] : 0;
      longint free_at = change_to(b, FREE, pp_write_step.exists(dq_offset) ? 0 : 0);
      ok({e, ": cut buffer freed"}, free_at >= 0);
      ok({e, ": freed after the last write landed"},
         pp_write_step.exists(dq_offset) && free_at > pp_write_step[dq_offset]);
    end else if (join_words(w, 0) == "no write lands in a FREE FULL or READING buffer") begin
      eq(e, write_outside, 0);
    end else if (w.size() == 7 && w[0] == "word" && w[2] == "commanded" && w[4] == "the" && w[5] == "start") begin
      int o = w[1].atoi() * 256;
      ok({e, ": commanded"}, first_cmd_step.exists(o));
      ok({e, ": start committed"}, writing_step.size() > 0);
      if (first_cmd_step.exists(o) && writing_step.size() > 0) ok(e, first_cmd_step[o] > writing_step[0]);
    end else if (w.size() == 9 && w[0] == "word" && w[2] == "written" && w[8] == "chose") begin
      int o = w[1].atoi() * 256;
      ok({e, ": written"}, pp_write_buffer.exists(o));
      if (pp_write_buffer.exists(o) && writing_at.size() > 0) eq(e, pp_write_buffer[o], writing_at[0]);
    end else if (expects[n] == "at most one owner per buffer at every cycle") begin
      eq(e, own_violations + write_outside + read_outside, 0);
    end else if (expects[n] == "writer buffer differs from reader buffer") begin
      eq(e, write_outside + read_outside, 0);
    end else if (expects[n] == "packet frame numbers increase") begin
      ok({e, ": a packet"}, packet_count > 0);
      for (int i = 1; i < packets_done.size(); i++) ok(e, packets_done[i][1] > packets_done[i - 1][1]);
    end else if (expects[n] == "frame start decided not before the cut lands") begin
      int b = pp_write_buffer.exists(0) ? pp_write_buffer[0] : -1;
      longint free_at = b >= 0 ? change_to(b, FREE, writing_step.size() > 1 ? writing_step[1] : 0) : -1;
      ok({e, ": cut landed"}, free_at >= 0);
      ok({e, ": third start"}, writing_step.size() == 3);
      if (free_at >= 0 && writing_step.size() == 3) ok(e, writing_step[2] > free_at);
    end else if (join_words(w, 0) == "writer takes the cut buffer dropped 0") begin
      ok({e, ": three starts"}, writing_at.size() == 3);
      if (writing_at.size() == 3) eq(e, writing_at[2], writing_at[1]);
      eq({e, ": dropped"}, dropped_count, 0);
    end else if (w.size() == 3 && w[0] == "packet" && w[1] == "frame") begin
      ok({e, ": a packet"}, packet_count > 0);
      if (packet_count > 0) eq(e, packets_done[0][1], w[2].atoi());
    end else begin
      failures++;
      $display("ERROR unparsed line: expect %s", expects[n]);
    end
  end
  eq({"no two writers or readers (", tag, ")"}, own_violations, 0);
  direct = 1;
endtask

// ---------------------------------------------------------------------
// SRAM-domain reset at each phase of a write burst (design review finding 7)

logic [35:0] snap_mem [1 << 20];

task automatic run_reset_drain(input bit timing);
  int trial = 0;
  int total_landed = 0;
  int late_first = 0;
  int phases [3] = '{1500, 4500, 7200};
  direct = 1;
  drive_queue.push_back(word_start(1, 2, 64, 16));
  sram_cycles(40);

  for (int k = 0; k <= (timing ? 5 : 28); k++)
    foreach (phases[p]) begin
      logic [35:0] intended [int];
      int other = 0, landed = 0;
      int m = trial % 16, wi = trial % 4;
      longint b0, release_step;
      string tag = $sformatf("reset %0d cycles into the burst plus %0d ps", k, phases[p]);

      for (int i = 0; i < (1 << 20); i++) snap_mem[i] = u_sram.mem[i];

      // I/Q and pixel words of four lines, all their possible addresses
      for (int l = 0; l < 4; l++) begin
        intended[{2'b01, 8'(l), 10'(m)}] = {q_value(trial, l, m), i_value(trial, l, m)};
        intended[{2'b10, 8'(l), 10'(m)}] = {q_value(trial, l, m), i_value(trial, l, m)};
        for (int r = 0; r < 3; r++)
          intended[{2'b00, 2'(r), 8'(l), 8'(wi)}] = {4'h0, pixel_word(trial, l, wi)};
      end

      @(posedge clk_sram);
      b0 = step + 1;
      for (int l = 0; l < 4; l++) drive_queue.push_back(word_iq(trial, l, m));
      for (int l = 0; l < 4; l++) drive_queue.push_back(word_pixel(trial, l, wi));
      sram_cycles(k);
      #(phases[p]);
      kick_sram = 1;
      drive_queue.delete();
      sram_cycles(5);
      kick_sram = 0;

      // the next frame start is there in the first cycle after the reset
      @(negedge rst_store);
      release_step = step;
      drive_queue.push_back(word_start(1, 2, 64, 16));
      sram_cycles(30);
      if (drive_taken_step.size() == 0 || drive_taken_step[drive_taken_step.size() - 1] != release_step)
        late_first++;

      for (int i = 0; i < (1 << 20); i++)
        if (u_sram.mem[i] != snap_mem[i]) begin
          if (intended.exists(i) && u_sram.mem[i] == intended[i]) landed++;
          else begin
            other++;
            if (other < 4) $display("%s: word %05h changed from %09h to %09h", tag, i, snap_mem[i], u_sram.mem[i]);
          end
        end
      eq({tag, ": no other SRAM word changed"}, other, 0);
      total_landed += landed;
      trial++;
    end
  if (timing) begin
    // the reset sequence of the frame store chapter, from the first edge with rst_sram
    eq("resets seen", store_reset_edges.size(), trial + 1);
    foreach (store_reset_edges[i]) begin
      eq($sformatf("reset %0d: rst_store high from edge 5", i), store_reset_edges[i], 6);
      ok($sformatf("reset %0d: deselected at edges 3 and 4", i),
         deselect_first.size() > i && deselect_first[i] == 1 && deselect_second[i] == 1);
    end
    return;
  end
  eq("start taken in the first cycle after every reset", late_first, 0);
  eq("SRAM deselected while the store is in reset", deselect_errors, 0);
  ok($sformatf("writes of the bursts landed (%0d)", total_landed), total_landed > 0);
endtask

// ---------------------------------------------------------------------
// bridge read cap (design review finding 10): a whole frame at full size,
// then the SRAM load of two receive windows at the product rate while the
// bridge reads at its cap

task automatic run_bridge_cap();
  time span;
  longint first_step, last_step;
  int worst = 0;
  int words;
  real rate, frame_ms, cap;
  localparam int WINDOW = 2000;
  int tokens_in = u_store.BRIDGE_TOKENS_IN;
  int tokens_read = u_store.BRIDGE_TOKENS_READ;
  cap = 133.333 * tokens_in / tokens_read;
  direct = 1;
  // a quarter of the product frame unless +full, which reads the whole 65,536 words
  transmits = $test$plusargs("full") ? 64 : 16;
  samples = 4096;
  words = transmits * 1024;
  drive_queue.push_back(word_start(1, transmits, 4096, 16));
  drive_queue.push_back(word_marker(ACQ_FRAME_DONE));
  sram_cycles(50);
  eq("frame complete", frame_count, 1);
  bridge_reads = 0;
  bridge_read_steps.delete();
  reader_mode = 1;
  wait_packet(1, 4000);
  eq("packet arrived", packet_count, 1);
  if (packet_count != 1) return;
  eq("packet words", packets_done[0].size(), 8 + words);
  eq("packet header", packets_done[0][0], {8'hA5, 4'h1, 20'(7 + words)});
  eq("frame number", packets_done[0][1], 1);
  eq("geometry", packets_done[0][5], {12'h0, 7'(transmits), 13'd4096});
  eq("SRAM reads of the packet", bridge_reads, words);

  span = packet_end_times[0] - packet_start_times[0];
  rate = real'(words) * 1.0e6 / real'(span);
  frame_ms = 65544.0 / rate / 1.0e3;
  $display("cap: %0d words in %0d ns, %0.3f M words/s, a product frame of 65,544 words in %0.3f ms",
           words, span / 1000, rate, frame_ms);
  ok($sformatf("product frame read at the cap (%0.3f ms, %0.3f ms at %0.2f M words/s)", frame_ms,
               65.544 / cap, cap), frame_ms <= 65.544 / cap * 1.01 && frame_ms >= 65.544 / cap);
  first_step = bridge_read_steps[0];
  last_step = bridge_read_steps[bridge_read_steps.size() - 1];
  // IN tokens a cycle, READ a word: at most IN / READ words a cycle after a burst
  ok($sformatf("long-term read rate at most the cap (%0d reads in %0d cycles)", bridge_reads,
               last_step - first_step + 1),
     longint'(bridge_reads - 16) * tokens_read <= (last_step - first_step + 1) * tokens_in);
  ok("long-term read rate at least 99% of the cap",
     longint'(bridge_reads) * tokens_read * 1000 >= (last_step - first_step + 1) * tokens_in * 990);
  for (int i = 0, j = 0; i < bridge_read_steps.size(); i++) begin
    while (bridge_read_steps[i] - bridge_read_steps[j] >= WINDOW) j++;
    if (i - j + 1 > worst) worst = i - j + 1;
  end
  $display("cap: at most %0d reads in any %0d cycles (%0.2f M words/s, %0.1f%% of the SRAM)", worst, WINDOW,
           real'(worst) * 133.333 / WINDOW, real'(worst) * 100.0 / WINDOW);
  ok($sformatf("reads in any %0d cycles within the cap plus one burst (%0d)", WINDOW, worst),
     worst <= WINDOW * tokens_in / tokens_read + 16);
  run_window_load();
endtask

// A FULL frame of two full-length lines is read during the next frame, whose
// two lines arrive at the product rate of 125 us a transmit. The bridge reads
// at its cap through the whole first receive window.
task automatic run_window_load();
  int windows;
  real worst, average;
  int reads_before;
  transmits = 2;
  samples = 4096;
  drive_queue.push_back(word_start(1, transmits, samples, 16));
  drive_queue.push_back(word_marker(ACQ_FRAME_DONE));
  sram_cycles(50);
  eq("window load: frame to read complete", frame_count, 2);
  direct = 0;
  configure();
  cfg.scan_enable = 1;
  line_period = 5000;
  dp_slots(10);
  reads_before = bridge_reads;
  reader_mode = 1;
  whole_frame();
  reader_mode = 0;
  eq("window load: frames complete", frame_count, 3);
  eq("window load: packet read during the frame", packet_count, 2);
  eq("window load: SRAM reads of the packet", bridge_reads - reads_before, transmits * samples / 4);
  windows = u_sram.window_load(worst, average);
  $display("window load: %0d windows, worst %0.2f%%, average %0.2f%%, acquisition FIFO level at most %0d",
           windows, worst, average, acq_level_max);
  eq("window load: receive windows measured", windows, transmits);
  ok($sformatf("window load: worst receive window under 70%% (%0.2f%%)", worst), worst < 70.0);
  ok($sformatf("window load: acquisition FIFO level within its bound of 18 (%0d)", acq_level_max),
     acq_level_max <= 18);
endtask

// ---------------------------------------------------------------------
// readback refused while not frozen, last complete I/Q kept over a cut frame

task automatic run_iq_kept();
  int status;
  cfg.scan_enable = 1;
  dp_slots(10);
  whole_frame();
  whole_frame();
  eq("frames complete", frame_count, 2);

  // scanning and not frozen
  readback_request(0, 16);
  readback_status(status);
  eq("readback while not frozen", status, ST_NOT_FROZEN);
  readback_rest();
  eq("refusal is the status word only", rb_words.size(), 1);

  // frame 3 writes transmit 0 into the capture buffer and is cut at the freeze
  line_and_wait(1);
  cfg.freeze = 1;
  line_and_wait(1);
  settle();
  wait_until_frozen(1, 20);
  eq("frozen at the cut", store_frozen, 1);
  eq("cut frame not counted", frame_count, 2);
  eq("short frame", n_short, 1);

  for (int l = 0; l < 4 * transmits; l++) begin
    readback_request(l * 1024, samples / 4);
    readback_status(status);
    eq($sformatf("line %0d readback status", l), status, 0);
    readback_rest();
    check_readback_data($sformatf("line %0d", l), l * 1024, samples / 4, 2);
  end
  readback_request(262100, 100);
  readback_status(status);
  eq("readback beyond the buffer", status, ST_BAD_ADDR);
  readback_rest();
  readback_request(4 * 1024 + 5, 700);
  readback_status(status);
  readback_rest();
  check_readback_data("long readback", 4 * 1024 + 5, 700, 2);

  // unfreeze: the next frame is a first frame
  cfg.freeze = 0;
  wait_until_frozen(0, 20);
  eq("unfrozen", store_frozen, 0);
  whole_frame();
  reader_mode = 2;
  wait_packet(1, 50);
  reader_mode = 0;
  eq("one packet", packet_count, 1);
  if (packet_count == 1) begin
    eq("packet of the frame after unfreeze", packets_done[0][1], 3);
    eq("first frame after unfreeze", packets_done[0][6][8], 1);
    check_packet("after unfreeze", packets_done[0]);
  end
  eq("no write outside a WRITING buffer", write_outside, 0);
  eq("no write to the kept I/Q buffer", iq_kept_writes, 0);
  eq("no write while frozen", frozen_writes, 0);
endtask

// ---------------------------------------------------------------------
// slow reader: whole frames dropped, never torn

task automatic run_slow_reader();
  int frames = 30;
  cfg.scan_enable = 1;
  dp_slots(10);
  reader_mode = 2;
  reader_gap = 60;
  for (int f = 0; f < frames; f++) begin
    line_and_wait(1);
    for (int t = 1; t < transmits; t++) line_and_wait(0);
  end
  settle();
  cfg.scan_enable = 0;
  // the reader takes what is left
  sram_cycles(20000);
  wait_packet(packet_count + 1, 100);
  sram_cycles(20000);
  reader_mode = 0;

  eq("frames completed", frame_count, frames);
  ok($sformatf("frames dropped (%0d)", dropped_count), dropped_count > 0);
  ok($sformatf("packets (%0d)", packet_count), packet_count >= 3);
  eq("every frame read or dropped", dropped_count + packet_count, frame_count);
  for (int i = 0; i < packets_done.size(); i++) begin
    int k = int'(packets_done[i][1]);
    check_packet($sformatf("packet %0d", i), packets_done[i], k - 1 - i);
    if (i > 0) ok($sformatf("packet %0d newer", i), packets_done[i][1] > packets_done[i - 1][1]);
  end
  eq("no write outside a WRITING buffer", write_outside, 0);
  eq("no read outside a READING buffer", read_outside, 0);
  eq("no two writers or readers", own_violations, 0);
endtask

// ---------------------------------------------------------------------
// clk_sram reset alone in mid-traffic

task automatic run_sram_reset();
  int status;
  cfg.scan_enable = 1;
  dp_slots(10);
  reader_mode = 2;
  reader_gap = 3;
  for (int f = 0; f < 3; f++) whole_frame();
  ok("frames before the reset", frame_count == 3 && packet_count >= 1);

  // a frame in progress, a packet on its way and a readback request held
  line_and_wait(1);
  launch(0);
  dp_slots(latency_slots + 6);
  // a readback request is held from inside the reset
  fork
    begin
      @(posedge rst_store);
      readback_request(0, 4);
    end
  join_none
  kick_sram = 1;
  sram_cycles(6);
  kick_sram = 0;
  @(negedge rst_store);
  lost_until = acq_id;
  seq_done.delete();
  snapshots.delete();
  sram_cycles(2);
  eq("both buffers FREE after the reset", buffer_state, 0);
  eq("frame count after the reset", frame_count, 0);
  eq("dropped count after the reset", dropped_count, 0);
  eq("not frozen after the reset", store_frozen, 0);
  eq("no complete I/Q frame after the reset", iq_kept_valid, 0);

  readback_status(status);
  $display("%0t readback held through the reset answered with %0d", $time, status);
  eq("readback request not taken in reset", rbq_taken_in_reset, 0);
  eq("readback after the reset refused", status, ST_NOT_FROZEN);
  readback_rest();

  // the frame cut by the reset is lost, the next one is a first frame
  settle();
  eq("lost frame not counted", frame_count, 0);
  begin
    int count_before = packet_count;
    whole_frame();
    whole_frame();
    wait_packet(count_before + 1, 50);
    eq("frames after the reset", frame_count, 2);
    ok("packet after the reset", packet_count > count_before);
    if (packet_count > count_before) begin
      eq("first packet after the reset", packets_done[count_before][1], 1);
      eq("first frame after the reset", packets_done[count_before][6][8], 1);
      check_packet("after the reset", packets_done[count_before]);
    end
  end
  eq("no acquisition word taken in the store reset", acq_in_reset, 0);
  eq("SRAM deselected around the store reset", deselect_errors, 0);
  eq("no write outside a WRITING buffer", write_outside, 0);
endtask

// ---------------------------------------------------------------------
// clk_bridge reset alone while a packet is read: in the middle of the frame's
// SRAM reads, or once the last of them is in the packet FIFO (tail)

task automatic run_bridge_reset(input bit tail);
  int count_before;
  int b;
  direct = 1;
  transmits = tail ? 1 : 8;
  samples = tail ? 256 : 4096;
  drive_queue.push_back(word_start(1, transmits, samples, 16));
  drive_queue.push_back(word_marker(ACQ_FRAME_DONE));
  sram_cycles(50);
  eq("one FULL frame", frame_count, 1);
  b = buffer_of(1);
  ok("buffer of the frame", b >= 0);
  reader_mode = 1;
  reader_gap = 7;
  @(posedge pkt_valid);
  if (tail) begin
    // every SRAM read of the packet commanded, the reader still behind
    while (bridge_reads < transmits * samples / 4) @(posedge clk_bridge);
    bridge_cycles(20);
  end else bridge_cycles(3000);
  ok("packet in progress", in_packet);
  if (tail) eq("frame read from the SRAM", bridge_reads, transmits * samples / 4);
  else ok("frame still being read from the SRAM", bridge_reads < transmits * samples / 4);
  kick_bridge = 1;
  bridge_cycles(4);
  kick_bridge = 0;
  @(negedge rst_bridge);
  sram_cycles(20);
  if (b >= 0) eq("aborted buffer FULL again", state_of(b), FULL);
  reader_gap = 0;
  count_before = packet_count;
  reader_mode = 1;
  wait_packet(count_before + 1, tail ? 200 : 3000);
  eq("packet after the bridge reset", packet_count, count_before + 1);
  if (packet_count == count_before + 1) begin
    int bad = 0;
    logic [31:0] p [$] = packets_done[count_before];
    eq("same frame offered again", p[1], 1);
    eq("whole packet", p.size(), 8 + transmits * samples / 4);
    for (int l = 0; l < 4 * transmits && p.size() == 8 + transmits * samples / 4; l++)
      for (int w = 0; w < samples / 16; w++) begin
        logic [35:0] word = u_sram.peek({2'b00, b == 1, b == 0, 8'(l), 8'(w)});
        if (p[8 + l * (samples / 16) + w] != word[31:0]) bad++;
      end
    eq("packet equals the buffer", bad, 0);
  end
  if (tail) run_bridge_reset_sent();
endtask

// clk_bridge reset just after the bridge took a packet's last word, swept over
// the crossing of that report: the frame was delivered, so its buffer is FREE
// and nothing is offered again

task automatic run_bridge_reset_sent();
  int delays [12] = '{100, 1100, 2100, 3100, 4100, 5100, 7100, 9100, 12000, 16000, 25000, 40000};
  int b;
  reader_gap = 0;
  foreach (delays[i]) begin
    int count_before = packet_count;
    int number = frame_count + 1;
    string tag = $sformatf("reset %0d ps after the last word", delays[i]);
    drive_queue.push_back(word_start(1, transmits, samples, 16));
    drive_queue.push_back(word_marker(ACQ_FRAME_DONE));
    sram_cycles(50);
    b = buffer_of(number);
    ok({tag, ": buffer of the frame"}, b >= 0);
    reader_mode = 1;
    @(posedge clk_bridge iff (pkt_valid && pkt_ready && pkt_last));
    #(delays[i]);
    kick_bridge = 1;
    bridge_cycles(4);
    kick_bridge = 0;
    @(negedge rst_bridge);
    sram_cycles(20);
    eq({tag, ": packet delivered"}, packet_count, count_before + 1);
    if (b >= 0) eq({tag, ": buffer FREE"}, state_of(b), FREE);
    reader_mode = 1;
    sram_cycles(2000);
    reader_mode = 0;
    eq({tag, ": no packet offered again"}, packet_count, count_before + 1);
    eq({tag, ": nothing dropped"}, dropped_count, 0);
  end
endtask

// ---------------------------------------------------------------------
// clk_bridge reset alone during a readback: long and short resets at several
// points of a long readback, each followed by a readback that must carry its
// own status word and the kept points

task automatic run_bridge_reset_readback();
  int status;
  int taken [4] = '{150, 900, 40, 1700};
  int length [4] = '{400, 10, 1, 3};
  cfg.scan_enable = 1;
  dp_slots(10);
  whole_frame();
  whole_frame();
  cfg.freeze = 1;
  line_and_wait(1);
  settle();
  wait_until_frozen(1, 20);
  eq("frozen with a complete I/Q frame", store_frozen && iq_kept_valid, 1);

  foreach (taken[i]) begin
    string tag = $sformatf("reset of %0d bridge cycles after %0d words", length[i], taken[i]);
    readback_request(0, 3000);
    rb_reading = 1;
    while (rb_words.size() < taken[i]) @(posedge clk_bridge);
    rb_reading = 0;
    bridge_cycles(3);
    kick_bridge = 1;
    bridge_cycles(length[i]);
    kick_bridge = 0;
    @(negedge rst_bridge);
    eq({tag, ": readback ended"}, readback_active, 0);

    // the next command from the first cycle after the reset
    readback_request(0, 300);
    readback_status(status);
    eq({tag, ": status of the next readback"}, status, 0);
    readback_rest();
    check_readback_data(tag, 0, 300, 2);
    eq({tag, ": nothing behind the readback"}, rb_words.size(), 601);
  end
  eq("no write while frozen", frozen_writes, 0);
endtask

// ---------------------------------------------------------------------
// clk_bridge reset while a packet's last word is at the pins and not yet
// taken from the FIFO. The pads' toggle is set as the bridge leaves it: the
// word moved at the last edge, which the toggle counts at the first edge of
// the reset, the same word refused (no count), or moved one edge before the
// stop. A moved word leaves the buffer FREE and nothing is sent again; a
// refused one sends the frame again whole.

task automatic run_bridge_reset_pins();
  string what [3] = '{"moved at the last edge", "refused at the last edge", "moved one edge before the stop"};
  bit late = $test$plusargs("tail_settle_late");
  direct = 1;
  transmits = 1;
  samples = 256;
  foreach (what[c]) begin
    int count_before = packet_count;
    int number = frame_count + 1;
    int b;
    string tag = what[c];
    drive_queue.push_back(word_start(1, transmits, samples, 16));
    drive_queue.push_back(word_marker(ACQ_FRAME_DONE));
    sram_cycles(50);
    b = buffer_of(number);
    ok({tag, ": buffer of the frame"}, b >= 0);

    // the whole packet but its last word read
    hold_last = 1;
    reader_mode = 1;
    @(posedge clk_bridge iff (in_packet && pkt_valid && pkt_last));
    bridge_cycles(5);
    eq({tag, ": words taken"}, packet.size(), 7 + transmits * samples / 4);

    // the pads as the clock stops
    pads_by_test = 1;
    if (c == 2) tail_toggle = !tail_toggle;
    bridge_cycles(2);
    kick_bridge = 1;
    // the first edge in the reset counts the move of the last edge
    if (!late) begin
      @(posedge clk_bridge);
      if (c == 0) tail_toggle = !tail_toggle;
    end
    bridge_cycles(40);
    kick_bridge = 0;
    @(negedge rst_bridge);
    if (late && c == 0) tail_toggle = !tail_toggle;
    hold_last = 0;
    sram_cycles(20);
    pads_by_test = 0;
    if (b >= 0) eq({tag, ": buffer"}, state_of(b), c == 1 ? FULL : FREE);

    reader_mode = 1;
    sram_cycles(3000);
    reader_mode = 0;
    eq({tag, ": packets after the reset"}, packet_count, count_before + (c == 1));
    if (c == 1 && packet_count == count_before + 1) begin
      logic [31:0] p [$] = packets_done[count_before];
      eq({tag, ": same frame sent again"}, p[1], number);
      eq({tag, ": whole packet"}, p.size(), 8 + transmits * samples / 4);
    end
    eq({tag, ": nothing dropped"}, dropped_count, 0);
  end
endtask
