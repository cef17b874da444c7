// Four rx_chain beams on the lines of a model export, one sample per slot
`timescale 1ns / 1ps

module tb_chain_full
  import rx_pkg::*;
#(
  parameter int FOLD = 3
);

  localparam int MAX_LINES  = 16;
  localparam int MAX_POINTS = MAX_LINES * MAX_SAMPLES / 4;
  localparam int MAX_LOADS  = NUM_BEAMS * (NUM_CH * KNOTS + 1024 + 12 + 512 + 512 + 24);

  // latencies of the chain chapter
  localparam int IQ_LATENCY  = 27;
  localparam int PIX_LATENCY = FOLD == 3 ? 39 : 43;

  logic clk = 1'b0;
  logic rst = 1'b0;

  always #4 clk = ~clk;

  // inputs shared by the beams
  logic                         in_valid = 1'b0;
  logic                         in_first = 1'b0;
  logic                         in_last  = 1'b0;
  logic signed [BEAM_W-1:0]     in_data [NUM_BEAMS];
  logic [1:0]                   decim_phase = '0;
  logic [LOG_W-1:0]             log_offset = '0;
  logic [15:0]                  log_scale = '0;
  logic                         tbl_we = 1'b0;
  table_write_t                 tbl_write = '0;

  logic                         iq_valid  [NUM_BEAMS];
  logic [9:0]                   iq_index  [NUM_BEAMS];
  logic signed [IQ_W-1:0]       iq_i      [NUM_BEAMS];
  logic signed [IQ_W-1:0]       iq_q      [NUM_BEAMS];
  logic                         iq_last   [NUM_BEAMS];
  logic                         pix_valid [NUM_BEAMS];
  logic [9:0]                   pix_index [NUM_BEAMS];
  logic [PIX_W-1:0]             pix       [NUM_BEAMS];
  logic                         pix_last  [NUM_BEAMS];
  logic                         busy      [NUM_BEAMS];

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_beam
    rx_chain #(.FOLD(FOLD), .BEAM(b)) dut (
      .clk_dp(clk), .rst_dp(rst),
      .in_valid, .in_first, .in_last, .in_data(in_data[b]),
      .decim_phase, .log_offset, .log_scale,
      .tbl_we, .tbl_write,
      .iq_valid(iq_valid[b]), .iq_index(iq_index[b]), .iq_i(iq_i[b]), .iq_q(iq_q[b]),
      .iq_last(iq_last[b]),
      .pix_valid(pix_valid[b]), .pix_index(pix_index[b]), .pix(pix[b]), .pix_last(pix_last[b]),
      .busy(busy[b]));
  end

  // model vectors, lines l = 4t + b, and the outputs after the table change
  logic [47:0]       loads    [MAX_LOADS];
  logic [47:0]       change   [1];
  logic [31:0]       regs     [8];
  logic [BEAM_W-1:0] beam_mem [MAX_LINES * MAX_SAMPLES];
  logic [IQ_W-1:0]   i_mem    [MAX_POINTS];
  logic [IQ_W-1:0]   q_mem    [MAX_POINTS];
  logic [PIX_W-1:0]  pix_mem  [MAX_POINTS];
  logic [IQ_W-1:0]   i_after  [MAX_POINTS];
  logic [IQ_W-1:0]   q_after  [MAX_POINTS];
  logic [PIX_W-1:0]  pix_after [MAX_POINTS];

  function automatic logic [IQ_W-1:0] expect_i(input int at);
    return set == 0 ? i_mem[at] : i_after[at];
  endfunction

  function automatic logic [IQ_W-1:0] expect_q(input int at);
    return set == 0 ? q_mem[at] : q_after[at];
  endfunction

  function automatic logic [PIX_W-1:0] expect_pix(input int at);
    return set == 0 ? pix_mem[at] : pix_after[at];
  endfunction

  int     samples;
  int     points;
  int     lines;
  int     phi;
  int     load_count;
  int     set;
  int     line_now [NUM_BEAMS];
  int     iq_seen [NUM_BEAMS];
  int     pix_seen [NUM_BEAMS];
  bit     in_flight [NUM_BEAMS];
  longint accepted [$];
  longint iq_cycle [NUM_BEAMS][MAX_SAMPLES / 4];
  bit     line_open;
  int     errors;
  int     latency_errors;
  int     checked;
  int     corrupt_at = -1;
  longint cycle;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // Cycle in which point m closes: its last sample, or an empty slot every
  // FOLD cycles after the last sample.
  function automatic longint closing_cycle(input int m);
    int n;
    n = 4 * m + phi + 3;
    if (n < accepted.size()) return accepted[n];
    if (accepted.size() != samples) return -1;
    return accepted[samples - 1] + longint'(n - samples + 1) * FOLD;
  endfunction

  // samples taken by the chain: a first sample, or any up to the last one
  always @(posedge clk)
    if (rst) line_open <= 1'b0;
    else if (in_valid && (in_first || line_open)) begin
      if (in_first) accepted.delete();
      accepted.push_back(cycle);
      line_open <= !in_last;
    end

  // output checks per beam
  always @(posedge clk)
    if (!rst)
      for (int b = 0; b < NUM_BEAMS; b++) begin
        if ($isunknown(iq_valid[b]) || $isunknown(pix_valid[b]) || $isunknown(busy[b]))
          fail($sformatf("beam %0d: unknown valid or busy", b));

        if (iq_valid[b] === 1'b1) begin
          automatic int m = iq_seen[b];
          automatic int at = line_now[b] * points + m;
          automatic logic [IQ_W-1:0] want_i = expect_i(at);
          automatic longint due = closing_cycle(m) + IQ_LATENCY;
          if (checked == corrupt_at) want_i[0] = ~want_i[0];
          if (!in_flight[b] || m >= points) begin
            fail($sformatf("beam %0d: I/Q point with none expected", b));
          end else begin
            if (iq_i[b] !== want_i || iq_q[b] !== expect_q(at) || int'(iq_index[b]) != m ||
                iq_last[b] !== (m == points - 1))
              fail($sformatf("beam %0d line %0d point %0d: I/Q %0d %0d index %0d last %b, expected %0d %0d last %b",
                             b, line_now[b], m, iq_i[b], iq_q[b], iq_index[b], iq_last[b],
                             $signed(want_i), $signed(expect_q(at)), m == points - 1));
            if (cycle != due) begin
              latency_errors++;
              fail($sformatf("beam %0d point %0d: I/Q at cycle %0d, due at %0d", b, m, cycle, due));
            end
            iq_cycle[b][m] = cycle;
          end
          checked++;
          iq_seen[b]++;
        end

        if (pix_valid[b] === 1'b1) begin
          automatic int m = pix_seen[b];
          automatic int at = line_now[b] * points + m;
          if (!in_flight[b] || m >= points || m >= iq_seen[b]) begin
            fail($sformatf("beam %0d: pixel with none expected", b));
          end else begin
            if (pix[b] !== expect_pix(at) || int'(pix_index[b]) != m || pix_last[b] !== (m == points - 1))
              fail($sformatf("beam %0d line %0d pixel %0d: %0d index %0d last %b, expected %0d",
                             b, line_now[b], m, pix[b], pix_index[b], pix_last[b], expect_pix(at)));
            if (cycle != iq_cycle[b][m] + PIX_LATENCY) begin
              latency_errors++;
              fail($sformatf("beam %0d pixel %0d: %0d cycles after its I/Q point, expected %0d", b, m,
                             cycle - iq_cycle[b][m], PIX_LATENCY));
            end
          end
          checked++;
          pix_seen[b]++;
        end

        // busy from the cycle after the first sample to the cycle after pix_last
        if (busy[b] !== in_flight[b])
          fail($sformatf("beam %0d: busy %b while a line is %0s", b, busy[b],
                         in_flight[b] ? "in flight" : "not in flight"));
      end

  always @(posedge clk)
    for (int b = 0; b < NUM_BEAMS; b++)
      if (rst) in_flight[b] <= 1'b0;
      else if (in_valid && in_first) in_flight[b] <= 1'b1;
      else if (pix_valid[b] === 1'b1 && pix_last[b] === 1'b1) in_flight[b] <= 1'b0;

  task automatic need_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "missing vector file %s", path);
    $fclose(fd);
  endtask

  task automatic table_write(input logic [47:0] record);
    tbl_we    <= 1'b1;
    tbl_write <= '{select: record[47:40], addr: record[37:24], data: record[17:0]};
    @(posedge clk);
    tbl_we    <= 1'b0;
    tbl_write <= '{select: 8'($urandom), addr: 14'($urandom), data: 18'($urandom)};
  endtask

  // writes that every beam must ignore: wrong beam, kind or address
  task automatic decoy_writes(input int count);
    repeat (count) begin
      automatic logic [3:0]  beam = 4'($urandom_range(4, 14));
      automatic logic [3:0]  kind = 4'($urandom_range(3, 6));
      automatic logic [13:0] addr = 14'($urandom_range(0, 11));
      case ($urandom_range(0, 4))
        0: kind = 4'($urandom_range(7, 15));
        1: kind = 4'($urandom_range(0, 2));
        2: begin beam = 4'hF; kind = 4'h3; addr = 14'($urandom_range(12, 15)); end
        3: begin beam = 4'hF; kind = 4'h6; addr = 14'($urandom_range(24, 31)); end
        default: begin beam = 4'hF; kind = 4'($urandom_range(4, 5)); addr = 14'($urandom_range(512, 16383)); end
      endcase
      table_write({kind, beam, 2'b00, addr, 6'd0, 18'($urandom)});
    end
  endtask

  // one line of every beam, cut after `cut` samples by a reset when cut > 0
  task automatic drive_line(input int t, input int cut);
    for (int b = 0; b < NUM_BEAMS; b++) begin
      line_now[b] = 4 * t + b;
      iq_seen[b]  = 0;
      pix_seen[b] = 0;
    end
    for (int n = 0; n < samples; n++) begin
      in_valid <= 1'b1;
      in_first <= n == 0;
      in_last  <= n == samples - 1;
      for (int b = 0; b < NUM_BEAMS; b++) in_data[b] <= beam_mem[(4 * t + b) * samples + n];

      // line registers count only with the first sample
      if (n == 0) begin
        decim_phase <= regs[3][1:0];
        log_offset  <= regs[5][LOG_W-1:0];
        log_scale   <= regs[6][15:0];
      end else begin
        decim_phase <= 2'($urandom);
        log_offset  <= LOG_W'($urandom);
        log_scale   <= 16'($urandom);
      end
      @(posedge clk);
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
      for (int b = 0; b < NUM_BEAMS; b++) in_data[b] <= BEAM_W'($urandom);

      if (cut > 0 && n == cut) begin
        // reset with table writes that must be ignored, then a change in the
        // first cycle after it
        rst <= 1'b1;
        repeat ($urandom_range(1, 3)) @(posedge clk);
        for (int r = 0; r < 12; r++) table_write({8'h3F, 2'b00, 14'(r), 6'd0, 18'($urandom)});
        table_write({8'h6F, 2'b00, 14'(9), 6'd0, 18'($urandom)});
        rst <= 1'b0;
        table_write(change[0]);
        set = 1;
      end else begin
        repeat (FOLD - 1) @(posedge clk);
      end
    end
  endtask

  task automatic finish_line(input int t);
    int limit;
    limit = 0;
    while ((busy[0] || busy[1] || busy[2] || busy[3]) && limit < 200 * FOLD) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 200 * FOLD) fail("line never finished");
    for (int b = 0; b < NUM_BEAMS; b++)
      if (iq_seen[b] != points || pix_seen[b] != points)
        fail($sformatf("beam %0d line %0d: %0d I/Q points and %0d pixels of %0d", b, 4 * t + b,
                       iq_seen[b], pix_seen[b], points));

    // samples outside a line are ignored
    repeat ($urandom_range(0, 2)) begin
      repeat ($urandom_range(0, 2 * FOLD)) @(posedge clk);
      in_valid <= 1'b1;
      in_last  <= 1'($urandom);
      @(posedge clk);
      in_valid <= 1'b0;
      in_last  <= 1'b0;
    end
    repeat ($urandom_range(0, 3)) @(posedge clk);
  endtask

  initial begin
    string dir;
    int    cut_from, cut_outputs;
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    if (!$value$plusargs("lines=%d", lines)) $fatal(1, "no +lines");
    if (!$value$plusargs("loads=%d", load_count)) $fatal(1, "no +loads");
    void'($value$plusargs("corrupt=%d", corrupt_at));
    for (int b = 0; b < NUM_BEAMS; b++) in_data[b] = '0;

    need_file({dir, "/registers.hex"});
    need_file({dir, "/tables/load.hex"});
    need_file({dir, "/frame_00/beam.hex"});
    need_file({dir, "/frame_00/i.hex"});
    need_file({dir, "/frame_00/q.hex"});
    need_file({dir, "/frame_00/pix.hex"});
    need_file({dir, "/changed/change.hex"});
    need_file({dir, "/changed/i.hex"});
    need_file({dir, "/changed/q.hex"});
    need_file({dir, "/changed/pix.hex"});
    $readmemh({dir, "/registers.hex"}, regs);
    $readmemh({dir, "/tables/load.hex"}, loads, 0, load_count - 1);
    $readmemh({dir, "/changed/change.hex"}, change);
    samples = int'(regs[1]);
    points  = samples / 4;
    phi     = int'(regs[3][1:0]);
    if (lines > MAX_LINES || lines % NUM_BEAMS != 0 || samples > MAX_SAMPLES || samples < 16)
      $fatal(1, "unsupported case: %0d lines of %0d samples", lines, samples);
    $readmemh({dir, "/frame_00/beam.hex"}, beam_mem, 0, lines * samples - 1);
    $readmemh({dir, "/frame_00/i.hex"}, i_mem, 0, lines * points - 1);
    $readmemh({dir, "/frame_00/q.hex"}, q_mem, 0, lines * points - 1);
    $readmemh({dir, "/frame_00/pix.hex"}, pix_mem, 0, lines * points - 1);
    $readmemh({dir, "/changed/i.hex"}, i_after, 0, lines * points - 1);
    $readmemh({dir, "/changed/q.hex"}, q_after, 0, lines * points - 1);
    $readmemh({dir, "/changed/pix.hex"}, pix_after, 0, lines * points - 1);

    #1 rst = 1'b1;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // every table load of the case, delay and apodization kinds included
    for (int r = 0; r < load_count; r++) begin
      table_write(loads[r]);
      if ($urandom_range(0, 15) == 0) repeat ($urandom_range(1, 3)) @(posedge clk);
    end
    decoy_writes(200);
    repeat (4) @(posedge clk);

    // every line with the case tables
    set = 0;
    for (int t = 0; t < lines / NUM_BEAMS; t++) begin
      drive_line(t, 0);
      finish_line(t);
    end

    // a line cut by a reset, whose remaining samples are ignored, then the
    // lines again with the coefficient written after the reset
    cut_from = checked;
    drive_line(0, samples / 2);
    repeat (100 * FOLD) @(posedge clk);
    cut_outputs = checked - cut_from;
    if (set != 1) fail("table change never written");
    for (int t = 0; t < lines / NUM_BEAMS; t++) begin
      drive_line(t, 0);
      finish_line(t);
    end
    repeat (50 * FOLD) @(posedge clk);

    $display("rx_chain x4 FOLD %0d: %0d lines of %0d samples twice, PHI %0d, %0d table writes, %0d of %0d outputs checked (%0d before a reset cut a line), %0d errors (%0d in latency)",
             FOLD, lines, samples, phi, load_count, checked, 4 * lines * points + cut_outputs, cut_outputs,
             errors, latency_errors);
    if (errors == 0 && lines > 0 && checked == 4 * lines * points + cut_outputs) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #(64'd400_000_000);
    $display("FAIL: time limit");
    $fatal(1, "time limit");
  end

endmodule
