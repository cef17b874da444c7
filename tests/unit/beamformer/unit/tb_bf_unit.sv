// Beamformer against model lines: values, clamp flags, output times and busy
`timescale 1ns / 1ps

module tb_bf_unit;

  import rx_pkg::*;

  parameter int FOLD = 3;

  // output timing of the beamformer chapter, default hops
  localparam int LAG_MIN = FOLD == 3 ? 13 : 15;
  localparam int L_OUT   = FOLD == 3 ? 26 : 24;

  localparam int MAX_IN = (MAX_SAMPLES + 1023) * NUM_CH;

  logic clk = 1'b0;
  logic rst = 1'b0;

  always #4 clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // slot timer, free running
  logic [1:0] phase = '0;
  logic       slot_first;

  always @(posedge clk) phase <= (phase == 2'(FOLD - 1)) ? 2'd0 : phase + 2'd1;
  assign slot_first = phase == 2'd0;

  // DUT
  logic                             line_start = 1'b0;
  logic [NUM_CH-1:0][SAMPLE_W-1:0]  sample = '0;
  logic [LAG_W-1:0]                 lag_d = '0;
  logic [NSAMP_W-1:0]               samples_per_line = '0;
  logic                             tbl_we = 1'b0;
  table_write_t                     tbl_write = '0;
  logic                             beam_valid, beam_first, beam_last, clamp_event, busy;
  logic [NUM_BEAMS-1:0][BEAM_W-1:0] beam;

  beamformer #(.FOLD(FOLD)) dut (
    .clk_dp(clk), .rst_dp(rst), .rst_beam({NUM_BEAMS{rst}}),
    .slot_first, .slot_phase(phase), .sample, .live({NUM_LINKS{1'b1}}), .line_start,
    .lag_d, .samples_per_line, .tbl_we, .tbl_write,
    .beam_valid, .beam_first, .beam_last, .beam, .clamp_event, .busy);

  // vectors: samples of the line being written, expected beams of two lines
  logic [SAMPLE_W-1:0] x_mem [MAX_IN];
  logic [BEAM_W-1:0]   expect_0 [MAX_SAMPLES * NUM_BEAMS];
  logic [BEAM_W-1:0]   expect_1 [MAX_SAMPLES * NUM_BEAMS];
  logic                clamp_0 [MAX_SAMPLES];
  logic                clamp_1 [MAX_SAMPLES];

  typedef struct {
    int     tag;
    int     n;
    int     d;
    longint t0;
    int     k;
    int     unchecked [NUM_BEAMS];
  } line_t;

  // lines[cur] is the current line, lines[1 - cur] the one a restart cut short
  line_t  next_line;
  line_t  lines [2];
  int     cur;
  bit     cur_active;
  bit     old_grace;
  int     errors;
  int     compared;
  int     latency_errors;
  int     corrupt_at = -1;
  int     lines_checked;
  int     lines_expected;
  int     unchecked_outputs;
  int     unchecked_equal;

  task automatic fail(input string what);
    errors++;
    if (errors <= 25) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [BEAM_W-1:0] expected_beam(input int tag, input int k, input int b);
    return tag % 2 == 0 ? expect_0[k * NUM_BEAMS + b] : expect_1[k * NUM_BEAMS + b];
  endfunction

  function automatic logic expected_clamp(input int tag, input int k);
    return tag % 2 == 0 ? clamp_0[k] : clamp_1[k];
  endfunction

  function automatic longint due_cycle(input line_t line);
    return line.t0 + longint'(FOLD) * (line.k + (line.d > LAG_MIN ? line.d : LAG_MIN)) + L_OUT;
  endfunction

  // one output against its line
  task automatic check_output(input int which, input bit may_end);
    logic [BEAM_W-1:0] want;
    if (lines[which].k >= lines[which].n) begin
      fail($sformatf("line %0d: output past k = N - 1", lines[which].tag));
      return;
    end
    for (int b = 0; b < NUM_BEAMS; b++) begin
      want = expected_beam(lines[which].tag, lines[which].k, b);
      if (compared == corrupt_at && b == 0) want[0] = ~want[0];
      if (lines[which].k >= lines[which].unchecked[b]) begin
        unchecked_outputs++;
        if (beam[b] === want) unchecked_equal++;
      end else if (beam[b] !== want) begin
        fail($sformatf("line %0d k %0d beam %0d: got %0d, expected %0d", lines[which].tag, lines[which].k, b,
                       $signed(beam[b]), $signed(want)));
      end
    end
    if (clamp_event !== expected_clamp(lines[which].tag, lines[which].k))
      fail($sformatf("line %0d k %0d: clamp_event %b, expected %b", lines[which].tag, lines[which].k, clamp_event,
                     expected_clamp(lines[which].tag, lines[which].k)));
    if (beam_first !== (lines[which].k == 0) || beam_last !== (may_end && lines[which].k == lines[which].n - 1))
      fail($sformatf("line %0d k %0d: beam_first %b beam_last %b", lines[which].tag, lines[which].k, beam_first, beam_last));
    if (cycle != due_cycle(lines[which])) begin
      latency_errors++;
      fail($sformatf("line %0d k %0d: output in cycle %0d, due in %0d", lines[which].tag, lines[which].k, cycle,
                     due_cycle(lines[which])));
    end
    compared++;
    lines[which].k++;
  endtask

  // Line starts and reset releases are taken at the next slot boundary. The
  // writes of a line are armed with cycles relative to its line_start, so a
  // write can share the line_start cycle. D and N are driven only in the
  // line_start cycle and are random in every other cycle, or with
  // +config_early=C they are held from C cycles before line_start.
  typedef struct {
    longint       due;
    table_write_t write;
  } timed_write_t;

  bit           start_request;
  bit           start_when_idle;
  bit           release_request;
  int           start_n;
  int           start_d;
  longint       start_cycle;
  timed_write_t writes [$];
  timed_write_t armed [$];
  longint       last_write_cycle;
  int           slot_index = 1 << 30;
  int           config_early;
  bit           config_driven;
  longint       config_since;
  bit           can_start;

  initial if (!$value$plusargs("config_early=%d", config_early)) config_early = 0;

  always @(posedge clk) begin
    line_start <= 1'b0;
    if (start_request && config_early > 0 && !config_driven) begin
      lag_d            <= LAG_W'(start_d);
      samples_per_line <= NSAMP_W'(start_n);
      config_driven    = 1'b1;
      config_since     = cycle + 1;
    end
    can_start = start_request && !(start_when_idle && busy) &&
                (config_early == 0 || cycle + 1 - config_since >= config_early);

    if (phase == 2'(FOLD - 1) && (can_start || (release_request && !start_request))) begin
      if (release_request) rst <= 1'b0;
      release_request = 1'b0;
      if (start_request) begin
        line_start       <= 1'b1;
        lag_d            <= LAG_W'(start_d);
        samples_per_line <= NSAMP_W'(start_n);
        start_cycle      = cycle + 1;
        start_request    = 1'b0;
        start_when_idle  = 1'b0;
        config_driven    = 1'b0;
        foreach (armed[i]) writes.push_back('{due: start_cycle + armed[i].due, write: armed[i].write});
        armed.delete();
      end
    end else if (!config_driven && cycle + 1 > start_cycle) begin
      lag_d            <= LAG_W'($urandom);
      samples_per_line <= NSAMP_W'($urandom);
    end

    // samples, one slot each from the line start, junk past sample N + D - 1
    if (phase == 2'(FOLD - 1)) begin
      slot_index = (cycle + 1 == start_cycle) ? 0 : slot_index + 1;
      for (int c = 0; c < NUM_CH; c++)
        sample[c] <= (slot_index < next_line.n + next_line.d) ? x_mem[slot_index * NUM_CH + c]
                                                              : SAMPLE_W'($urandom);
    end

    // table writes, one a cycle, each at or after its due cycle
    if (writes.size() != 0 && writes[0].due <= cycle + 1) begin
      tbl_we    <= 1'b1;
      tbl_write <= writes[0].write;
      last_write_cycle = cycle + 1;
      void'(writes.pop_front());
    end else begin
      tbl_we    <= 1'b0;
      tbl_write <= '{select: 8'($urandom), addr: 14'($urandom), data: 18'($urandom)};
    end
  end

  // Output checks and busy. With +busy_rise_late_ok a busy that rises one
  // cycle late passes, for tests whose subject is elsewhere.
  bit busy_model;
  bit rise_late_ok;

  initial rise_late_ok = $test$plusargs("busy_rise_late_ok");

  always @(posedge clk) begin
    if (rst) begin
      busy_model <= 1'b0;
      cur_active = 1'b0;
      old_grace  = 1'b0;
    end else begin
      if ($isunknown(beam_valid) || $isunknown(busy)) fail("beam_valid or busy unknown");
      if (busy !== busy_model && !(rise_late_ok && busy === 1'b0 && cur_active && cycle == lines[cur].t0 + 1))
        fail($sformatf("busy %b, expected %b", busy, busy_model));

      // A line_start during a line hands the outputs of this cycle and the
      // next to the old line.
      if (beam_valid === 1'b1) begin
        if (line_start && cur_active) check_output(cur, 1'b0);
        else if (old_grace)           check_output(1 - cur, 1'b0);
        else if (cur_active)          check_output(cur, 1'b1);
        else                          fail("beam_valid with no line");
      end
      old_grace = 1'b0;

      if (line_start && samples_per_line != '0) begin
        if (cur_active) begin
          cur       = 1 - cur;
          old_grace = 1'b1;
        end
        lines[cur]    = next_line;
        lines[cur].t0 = cycle;
        lines[cur].k  = 0;
        cur_active    = 1'b1;
        busy_model <= 1'b1;
      end else if (beam_valid === 1'b1 && beam_last === 1'b1) begin
        busy_model <= 1'b0;
        cur_active = 1'b0;
        if (lines[cur].k == lines[cur].n) lines_checked++;
      end
    end
  end

  // command interpreter
  string dir;
  int    fd;

  task automatic need_file(input string path);
    int probe;
    probe = $fopen(path, "r");
    if (probe == 0) $fatal(1, "missing vector file %s", path);
    $fclose(probe);
  endtask

  task automatic prepare(input int tag, input int n, input int d, input int unchecked [NUM_BEAMS]);
    string samples_file, expect_file, clamp_file;
    samples_file = $sformatf("%s/samples_%0d.hex", dir, tag);
    expect_file  = $sformatf("%s/expect_%0d.hex", dir, tag);
    clamp_file   = $sformatf("%s/clamp_%0d.hex", dir, tag);
    need_file(samples_file);
    need_file(expect_file);
    need_file(clamp_file);
    $readmemh(samples_file, x_mem, 0, (n + d) * NUM_CH - 1);
    if (tag % 2 == 0) begin
      $readmemh(expect_file, expect_0, 0, n * NUM_BEAMS - 1);
      $readmemh(clamp_file, clamp_0, 0, n - 1);
    end else begin
      $readmemh(expect_file, expect_1, 0, n * NUM_BEAMS - 1);
      $readmemh(clamp_file, clamp_1, 0, n - 1);
    end
    next_line.tag = tag;
    next_line.n   = n;
    next_line.d   = d;
    next_line.k   = 0;
    for (int b = 0; b < NUM_BEAMS; b++) next_line.unchecked[b] = unchecked[b];
  endtask

  task automatic request_start(input int n, input int d);
    start_n = n;
    start_d = d;
    start_request = 1'b1;
    while (start_request) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_line_end(input int tag, input int n, input int d);
    longint limit;
    limit = start_cycle + longint'(FOLD) * (n + (d > LAG_MIN ? d : LAG_MIN)) + L_OUT + 50;
    while ((busy || cur_active) && cycle < limit) @(posedge clk);
    if (busy || cur_active) begin
      fail($sformatf("line %0d: not finished by cycle %0d (%0d of %0d outputs)", tag, limit, lines[cur].k, n));
      $fatal(1, "line never finished");
    end
  endtask

  initial begin
    string  cmd;
    int     code, tag, n, d, gap, restart_at, reset_at, n_reg, slot, sel, addr, data, beam_index, k_from;
    int     unchecked [NUM_BEAMS];
    bit     reset_pending;
    bit     restart_pending;

    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    void'($value$plusargs("corrupt=%d", corrupt_at));
    need_file({dir, "/commands.txt"});
    fd = $fopen({dir, "/commands.txt"}, "r");
    for (int b = 0; b < NUM_BEAMS; b++) unchecked[b] = 1 << 30;
    next_line.n = 0;
    next_line.d = 0;
    start_cycle = 0;

    #1 rst = 1'b1;
    wait_cycles(10);
    rst <= 1'b0;
    wait_cycles(10);

    forever begin
      code = $fscanf(fd, "%s", cmd);
      if (code != 1) $fatal(1, "command file ends without E");
      if (cmd == "E") break;

      if (cmd == "W") begin
        code = $fscanf(fd, "%d %d %d", sel, addr, data);
        writes.push_back('{due: 0, write: '{select: 8'(sel), addr: 14'(addr), data: 18'(data)}});
      end else if (cmd == "I") begin
        code = $fscanf(fd, "%d", n);
        while (writes.size() != 0) @(posedge clk);
        wait_cycles(n);
      end else if (cmd == "M") begin
        code = $fscanf(fd, "%d %d %d %d", slot, sel, addr, data);
        // kept in cycle order, relative to the line_start cycle
        begin
          automatic timed_write_t entry = '{due: longint'(FOLD) * slot,
                                            write: '{select: 8'(sel), addr: 14'(addr), data: 18'(data)}};
          automatic int at = armed.size();
          while (at > 0 && armed[at - 1].due > entry.due) at--;
          armed.insert(at, entry);
        end
      end else if (cmd == "U") begin
        code = $fscanf(fd, "%d %d", beam_index, k_from);
        unchecked[beam_index] = k_from;
      end else if (cmd == "Z") begin
        // N = 0: ignored, no output and busy stays low
        while (writes.size() != 0) @(posedge clk);
        next_line.n = 0;
        next_line.d = 0;
        request_start(0, 5);
        wait_cycles(1000);
        $display("line with N = 0 ignored");
      end else if (cmd == "L") begin
        code = $fscanf(fd, "%d %d %d %d %d %d %d", tag, n, d, gap, restart_at, reset_at, n_reg);
        if (code != 7) $fatal(1, "bad line command");
        if (restart_at == 0 && reset_at == 0) lines_expected++;
        while (writes.size() != 0) @(posedge clk);
        prepare(tag, n, d, unchecked);
        for (int b = 0; b < NUM_BEAMS; b++) unchecked[b] = 1 << 30;

        // start: after a reset in its first cycle, after a restart at once,
        // otherwise gap cycles after busy falls (or after the last write)
        if (reset_pending) begin
          start_n = n_reg;
          start_d = d;
          start_request = 1'b1;
          release_request = 1'b1;
          while (start_request) @(posedge clk);
          reset_pending = 1'b0;
        end else begin
          // gap 0 starts at the first slot boundary after busy falls
          if (!restart_pending) begin
            while (busy) @(posedge clk);
            if (gap > 0) wait_cycles(gap);
            else if (gap < 0) while (cycle + 1 < last_write_cycle - gap) @(posedge clk);
            start_when_idle = gap == 0;
          end
          restart_pending = 1'b0;
          request_start(n_reg, d);
        end
        repeat (2) if (!(cur_active && lines[cur].tag == tag)) @(posedge clk);
        if (!(cur_active && lines[cur].tag == tag)) $fatal(1, "line %0d did not start", tag);

        if (restart_at > 0) begin
          while (cycle < start_cycle + longint'(FOLD) * restart_at) @(posedge clk);
          restart_pending = 1'b1;
          $display("line %0d restarted at slot %0d after %0d outputs", tag, restart_at, lines[cur].k);
        end else if (reset_at > 0) begin
          while (cycle < start_cycle + longint'(FOLD) * reset_at) @(posedge clk);
          rst <= 1'b1;
          wait_cycles($urandom_range(2, 4));
          reset_pending = 1'b1;
          $display("line %0d cut by a reset at slot %0d after %0d outputs", tag, reset_at, lines[cur].k);
        end else begin
          wait_line_end(tag, n, d);
          $display("line %0d: N %0d D %0d, line_start in cycle %0d, %0d outputs", tag, n, d, lines[cur].t0, lines[cur].k);
        end
      end else begin
        $fatal(1, "unknown command %s", cmd);
      end
    end

    wait_cycles(500);
    $display("beamformer FOLD %0d: %0d of %0d complete lines, %0d outputs compared, %0d errors (%0d in timing), %0d outputs of %0d beams left unchecked (%0d equal the model anyway)",
             FOLD, lines_checked, lines_expected, compared, errors, latency_errors, unchecked_outputs / NUM_BEAMS,
             NUM_BEAMS, unchecked_equal);
    if (errors == 0 && compared > 0 && lines_checked == lines_expected) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #(64'd3_000_000_000);
    $display("FAIL: time limit");
    $fatal(1, "time limit");
  end

endmodule
