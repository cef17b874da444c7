// One receive chain stage against model vectors from gen_vectors.py
`timescale 1ns / 1ps

module tb_chain_stage #(
  parameter int FOLD  = 3,
  parameter int STAGE = 0     // 0 bandpass, 1 demod, 2 lowpass, 3 envelope, 4 log
);

  logic clk = 1'b0;
  logic rst = 1'b0;

  always #4 clk = ~clk;

  // generic stage ports
  logic               in_valid = 1'b0;
  logic               in_first = 1'b0;
  logic               in_last  = 1'b0;
  logic signed [19:0] in_a = '0;
  logic signed [19:0] in_b = '0;
  logic [15:0]        param0 = '0;
  logic [15:0]        param1 = '0;
  logic               c_we = 1'b0;
  logic               c_select = 1'b0;
  logic [13:0]        c_addr = '0;
  logic signed [17:0] c_data = '0;

  logic               out_valid;
  logic               out_first;
  logic               out_last;
  logic signed [19:0] out_a;
  logic signed [19:0] out_b;

  if (STAGE == 0) begin : g_bandpass
    logic signed [17:0] data;
    chain_bandpass #(.FOLD(FOLD)) dut (
      .clk, .rst, .coef_we(c_we), .coef_addr(c_addr[3:0]), .coef_data(c_data),
      .in_valid, .in_first, .in_last, .in_data(in_a[16:0]),
      .out_valid, .out_first, .out_last, .out_data(data));
    assign out_a = 20'(data);
    assign out_b = '0;
  end else if (STAGE == 1) begin : g_demod
    logic signed [17:0] data_i, data_q;
    chain_demod #(.FOLD(FOLD)) dut (
      .clk, .rst, .table_we(c_we), .table_sine(c_select), .table_addr(c_addr[8:0]), .table_data(c_data),
      .in_valid, .in_first, .in_last, .in_data(in_a[17:0]),
      .out_valid, .out_first, .out_last, .out_i(data_i), .out_q(data_q));
    assign out_a = 20'(data_i);
    assign out_b = 20'(data_q);
  end else if (STAGE == 2) begin : g_lowpass
    logic signed [17:0] data_i, data_q;
    chain_lowpass #(.FOLD(FOLD)) dut (
      .clk, .rst, .coef_we(c_we), .coef_addr(c_addr[4:0]), .coef_data(c_data),
      .decim_phase(param0[1:0]),
      .in_valid, .in_first, .in_last, .in_i(in_a[17:0]), .in_q(in_b[17:0]),
      .out_valid, .out_first, .out_last, .out_i(data_i), .out_q(data_q));
    assign out_a = 20'(data_i);
    assign out_b = 20'(data_q);
  end else if (STAGE == 3) begin : g_envelope
    logic [19:0] data;
    chain_envelope #(.FOLD(FOLD)) dut (
      .clk, .rst, .in_valid, .in_first, .in_last, .in_i(in_a[17:0]), .in_q(in_b[17:0]),
      .out_valid, .out_first, .out_last, .out_data(data));
    assign out_a = data;
    assign out_b = '0;
  end else begin : g_log
    logic [7:0] data;
    chain_log #(.FOLD(FOLD)) dut (
      .clk, .rst, .log_offset(param0[12:0]), .log_scale(param1),
      .in_valid, .in_first, .in_last, .in_data(in_a[19:0]),
      .out_valid, .out_first, .out_last, .out_data(data));
    assign out_a = 20'(data);
    assign out_b = '0;
  end

  // Fixed latency of each stage in cycles, from the input that completes an
  // output (or the empty slot after the last input that stands for it).
  localparam int LATENCY = STAGE == 0 ? 11 : STAGE == 1 ? 6 : STAGE == 2 ? 10 :
                           STAGE == 3 ? (FOLD == 3 ? 26 : 30) : 13;

  // expected outputs of the line in flight
  int     exp_a [$];
  int     exp_b [$];
  int     exp_src [$];
  longint in_cycle [$];
  int     line_count;
  int     latency_errors;
  int     line_outputs;
  int     seen;
  int     errors;
  int     checked;
  int     corrupt_at = -1;
  longint cycle;
  bit     active;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk)
    if (!rst) begin
      if (in_valid) in_cycle.push_back(cycle);
      if ($isunknown(out_valid)) fail("out_valid unknown");
      if (out_valid === 1'b1) begin
        if (!active || exp_a.size() == 0) begin
          fail($sformatf("output %0d %0d with none expected", out_a, out_b));
        end else begin
          automatic int     ea = exp_a.pop_front();
          automatic int     eb = exp_b.pop_front();
          automatic int     src = exp_src.pop_front();
          automatic bit     ef = seen == 0;
          automatic bit     el = seen == line_outputs - 1;
          automatic longint due = 0;
          if (src < line_count && src >= in_cycle.size())
            fail($sformatf("output %0d before its input %0d", seen, src));
          else if (src >= line_count && in_cycle.size() != line_count)
            fail($sformatf("output %0d from an empty slot before the line ended", seen));
          else begin
            due = src < line_count ? in_cycle[src] + LATENCY
                                   : in_cycle[line_count - 1] + (src - line_count + 1) * FOLD + LATENCY;
            if (cycle != due) begin
              latency_errors++;
              fail($sformatf("output %0d at cycle %0d, due at %0d (%0d cycles after input %0d)",
                             seen, cycle, due, LATENCY, src));
            end
          end
          if (checked == corrupt_at) ea = ea ^ 1;
          if (out_a !== 20'(ea) || out_b !== 20'(eb) || out_first !== ef || out_last !== el)
            fail($sformatf("output %0d of %0d: got %0d %0d first %b last %b, expected %0d %0d first %b last %b",
                           seen, line_outputs, out_a, out_b, out_first, out_last, ea, eb, ef, el));
          checked++;
          seen++;
        end
      end else if (out_first === 1'b1 || out_last === 1'b1) begin
        fail("out_first or out_last without out_valid");
      end
    end

  // driver
  int    stim;
  int    expf;
  string dir;

  task automatic drive_line(input int count, input int outputs, input int spacing,
                            input int p0, input int p1);
    int a, b, src;
    int limit;
    for (int m = 0; m < outputs; m++) begin
      if ($fscanf(expf, "%d %d %d", a, b, src) != 3) $fatal(1, "expected file short");
      exp_a.push_back(a);
      exp_b.push_back(b);
      exp_src.push_back(src);
    end
    in_cycle.delete();
    line_count = count;
    line_outputs = outputs;
    seen = 0;
    active = 1'b1;
    param0 <= 16'(p0);
    param1 <= 16'(p1);
    for (int n = 0; n < count; n++) begin
      if ($fscanf(stim, "%d %d", a, b) != 2) $fatal(1, "stimulus file short");
      in_valid <= 1'b1;
      in_first <= n == 0;
      in_last  <= n == count - 1;
      in_a     <= 20'(a);
      in_b     <= 20'(b);
      @(posedge clk);
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
      in_a     <= 20'($urandom);
      in_b     <= 20'($urandom);
      repeat (spacing * FOLD - 1) @(posedge clk);
    end

    // whole line out, then a short random gap
    limit = 0;
    while (seen < outputs && limit < 400 * FOLD) begin
      @(posedge clk);
      limit++;
    end
    if (seen < outputs) fail($sformatf("line of %0d: only %0d of %0d outputs", count, seen, outputs));
    repeat (40 * FOLD) @(posedge clk);
    active = 1'b0;
    exp_a.delete();
    exp_b.delete();
    exp_src.delete();
    repeat ($urandom_range(0, 3)) @(posedge clk);
  endtask

  initial begin
    string kind;
    int    count, outputs, spacing, p0, p1, select, addr, data, lines, expected_total;
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    void'($value$plusargs("corrupt=%d", corrupt_at));
    stim = $fopen({dir, "/stimulus.txt"}, "r");
    expf = $fopen({dir, "/expected.txt"}, "r");
    if (stim == 0 || expf == 0) $fatal(1, "cannot open vectors in %s", dir);

    #1 rst = 1'b1;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    forever begin
      if ($fscanf(stim, "%s", kind) != 1) $fatal(1, "stimulus file has no end mark");
      if (kind == "E") break;
      if (kind == "C") begin
        if ($fscanf(stim, "%d %d %d", select, addr, data) != 3) $fatal(1, "bad table write");
        c_we     <= 1'b1;
        c_select <= select[0];
        c_addr   <= 14'(addr);
        c_data   <= 18'(data);
        @(posedge clk);
        c_we     <= 1'b0;
        c_select <= 1'($urandom);
        c_addr   <= 14'($urandom);
        c_data   <= 18'($urandom);
      end else if (kind == "L") begin
        if ($fscanf(stim, "%d %d %d %d %d", count, outputs, spacing, p0, p1) != 5)
          $fatal(1, "bad line header");
        drive_line(count, outputs, spacing, p0, p1);
        lines++;
        expected_total += outputs;
      end else begin
        $fatal(1, "unknown stimulus command %s", kind);
      end
    end

    $display("chain stage %0d FOLD %0d: %0d lines, %0d of %0d outputs checked, %0d errors (%0d in latency, %0d cycles expected)",
             STAGE, FOLD, lines, checked, expected_total, errors, latency_errors, LATENCY);
    if (errors == 0 && checked > 0 && checked == expected_total) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(64'd200_000_000);
    $display("FAIL: time limit");
    $fatal(1, "time limit");
  end

endmodule
