// Top-level testbench: the real rx_top on its pins, driven by converter,
// SRAM, host and transmit controller models, following a plan file that
// tests/top/make_plan.py writes from a model export. Every frame packet and
// readback word is compared with the model.
`timescale 1ps/1ps

module tb_top #(
  parameter int FOLD = 3
);

  localparam int ENC_HALF = 12500;
  localparam int DEPTH    = 8192;

  // pins
  logic        enc_clk = 1'b0;
  logic        rst_n   = 1'b1;
  wire  [3:0]  adc_dco, adc_fco;
  wire  [31:0] adc_data;
  wire         adc_sclk, adc_sdio;
  wire  [3:0]  adc_csb_n, adc_pdwn;
  logic        line_sync  = 1'b0;
  logic        frame_sync = 1'b0;
  wire         sram_clk, sram_ce_n, sram_we_n;
  wire  [19:0] sram_a;
  wire  [35:0] sram_dq;
  wire         usb_clk, usb_txe_n, usb_rxf_n, usb_wr_n, usb_rd_n, usb_oe_n;
  wire  [31:0] usb_data;
  wire  [1:0]  led;

  pullup (adc_sdio);

  always #(ENC_HALF) enc_clk = ~enc_clk;

  // power-on reset: an edge at 1 ps so every asynchronous reset takes effect
  initial #1 rst_n = 1'b0;

  rx_top #(.FOLD(FOLD)) dut (
    .enc_clk, .rst_n,
    .adc_dco, .adc_fco, .adc_data, .adc_sclk, .adc_sdio, .adc_csb_n, .adc_pdwn,
    .line_sync, .frame_sync,
    .sram_clk, .sram_a, .sram_dq, .sram_ce_n, .sram_we_n,
    .usb_clk, .usb_data, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .led);

  // converters, with their own output delays
  logic test_mode = 1'b0;
  logic [3:0] power_down = '0;

  // user test pattern, also selected through the SPI (register 0x0D at 0x08)
  wire [3:0] spi_pattern;

  for (genvar k = 0; k < 4; k++) begin : g_spi_pattern
    assign spi_pattern[k] = u_spi_model.memory[k][8'h0D] == 8'h08;
  end

  adc_model #(.OUT_DELAY_PS(2300), .JITTER_SEED(1)) u_adc0 (.enc(enc_clk), .power_down(power_down[0] | adc_pdwn[0]),
    .test_mode(test_mode | spi_pattern[0]), .test_pattern(12'hB38), .dco(adc_dco[0]), .fco(adc_fco[0]), .data(adc_data[7:0]));
  adc_model #(.OUT_DELAY_PS(2600), .JITTER_SEED(2)) u_adc1 (.enc(enc_clk), .power_down(power_down[1] | adc_pdwn[1]),
    .test_mode(test_mode | spi_pattern[1]), .test_pattern(12'hB38), .dco(adc_dco[1]), .fco(adc_fco[1]), .data(adc_data[15:8]));
  adc_model #(.OUT_DELAY_PS(2100), .JITTER_SEED(3)) u_adc2 (.enc(enc_clk), .power_down(power_down[2] | adc_pdwn[2]),
    .test_mode(test_mode | spi_pattern[2]), .test_pattern(12'hB38), .dco(adc_dco[2]), .fco(adc_fco[2]), .data(adc_data[23:16]));
  adc_model #(.OUT_DELAY_PS(2900), .JITTER_SEED(4)) u_adc3 (.enc(enc_clk), .power_down(power_down[3] | adc_pdwn[3]),
    .test_mode(test_mode | spi_pattern[3]), .test_pattern(12'hB38), .dco(adc_dco[3]), .fco(adc_fco[3]), .data(adc_data[31:24]));

  // SRAM and host
  int sram_errors, sram_writes, sram_reads;
  int unsigned sram_seed;

  sram_model #(.SEED(7)) u_sram (
    .clk(sram_clk), .ce_n(sram_ce_n), .we_n(sram_we_n), .addr(sram_a), .dq(sram_dq),
    .errors(sram_errors), .writes(sram_writes), .reads(sram_reads));

  host_model u_host (
    .usb_clk, .usb_data, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n);

  // result bookkeeping
  int errors = 0;
  int compared = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors < 40) $display("%t ERROR %s", $time, what);
  endfunction

  // encode edge count, the converters' conversion index
  longint enc_count = 0;
  always @(posedge enc_clk) enc_count <= enc_count + 1;

  // converter sample sources
  task automatic put_sample(input int channel, input longint at, input logic [11:0] value);
    case (channel / 8)
      0: u_adc0.source_memory[channel % 8][at % DEPTH] = value;
      1: u_adc1.source_memory[channel % 8][at % DEPTH] = value;
      2: u_adc2.source_memory[channel % 8][at % DEPTH] = value;
      default: u_adc3.source_memory[channel % 8][at % DEPTH] = value;
    endcase
  endtask

  function automatic logic [11:0] get_sample(input int channel, input longint at);
    case (channel / 8)
      0: return u_adc0.source_memory[channel % 8][at % DEPTH];
      1: return u_adc1.source_memory[channel % 8][at % DEPTH];
      2: return u_adc2.source_memory[channel % 8][at % DEPTH];
      default: return u_adc3.source_memory[channel % 8][at % DEPTH];
    endcase
  endfunction

  // transmit controller
  int  samples_in_line;           // N + D
  int  line_period;               // encode cycles between line syncs
  logic [11:0] tx_samples [64 * 5400 * 32];
  int  frames_started = 0;
  bit  tx_busy = 0;

  task automatic run_frame(input int transmits, input string file);
    longint launch;
    int     total;
    total = transmits * samples_in_line * 32;
    $readmemh(file, tx_samples, 0, total - 1);
    tx_busy = 1;
    for (int t = 0; t < transmits; t++) begin
      @(posedge enc_clk);
      launch = enc_count + 64;
      for (int i = 0; i < samples_in_line; i++)
        for (int c = 0; c < 32; c++)
          put_sample(c, launch + i, tx_samples[(t * samples_in_line + i) * 32 + c]);
      // launch just after the encode edge whose conversion is sample 0;
      // enc_count reaches n + 1 right after edge n, counted from 0
      wait (enc_count == launch + 1);
      if (first_launch < 0) first_launch = launch;
      #1000;
      line_sync  = 1'b1;
      frame_sync = (t == 0);
      if (t == 0) frames_started++;
      repeat (2) @(posedge enc_clk);
      #1000;
      line_sync  = 1'b0;
      frame_sync = 1'b0;
      wait (enc_count == launch + 1 + line_period - 64);
    end
    tx_busy = 0;
  endtask

  // plan interpreter
  task automatic expect_status(input logic [7:0] status, input logic [7:0] want, input string what);
    if (status !== want) fail($sformatf("%s: status %0d, expected %0d", what, status, want));
  endtask

  logic [31:0] want  [524288];
  logic [31:0] image [16384];

  task automatic compare_file(input logic [31:0] got [$], input string file, input int count,
                              input int offset, input string what);
    $readmemh(file, want, 0, offset + count - 1);
    if (got.size() != count) fail($sformatf("%s: %0d words, expected %0d", what, got.size(), count));
    for (int i = 0; i < count && i < got.size(); i++) begin
      compared++;
      if (got[i] !== want[offset + i])
        fail($sformatf("%s: word %0d is %08h, expected %08h", what, offset + i, got[i], want[offset + i]));
    end
  endtask

  task automatic load_table(input logic [7:0] select, input int start, input int count,
                            input string file, input int offset);
    logic [31:0] data [$];
    logic [7:0]  status;
    $readmemh(file, image, 0, offset + count - 1);
    for (int i = 0; i < count; i++) data.push_back(image[offset + i]);
    u_host.table_load(select, start, data, status);
    expect_status(status, 0, $sformatf("table %02h at %0d", select, start));
  endtask

  task automatic train_links();
    logic [7:0]  status;
    logic [31:0] value;
    // the links align on the frame clock first, then the pattern needs the
    // converter latency and the FIFO to reach them
    for (int waited = 0; waited < 16000; waited++) begin
      if (dut.g_link[0].u_link.state_code == 4'd8 && dut.g_link[1].u_link.state_code == 4'd8 &&
          dut.g_link[2].u_link.state_code == 4'd8 && dut.g_link[3].u_link.state_code == 4'd8) break;
      @(posedge enc_clk);
    end
    $display("%t link states %0d %0d %0d %0d", $time, dut.g_link[0].u_link.state_code,
             dut.g_link[1].u_link.state_code, dut.g_link[2].u_link.state_code,
             dut.g_link[3].u_link.state_code);
    test_mode = 1'b1;
    repeat (200) @(posedge enc_clk);
    u_host.reg_write(16'h0021, 32'hF, status);
    expect_status(status, 0, "link train");
    for (int poll = 0; poll < 2000; poll++) begin
      u_host.reg_read(16'h0022, status, value);
      if (value[7:4] == 4'hF) break;
      repeat (100) @(posedge enc_clk);
    end
    if (value[7:4] != 4'hF || value[11:8] != 4'h0)
      fail($sformatf("link training did not finish cleanly, status %08h", value));
    test_mode = 1'b0;
    $display("%t links trained, status %08h", $time, value);
    $display("  trained %b%b%b%b error %b%b%b%b", dut.g_link[3].u_link.trained, dut.g_link[2].u_link.trained,
             dut.g_link[1].u_link.trained, dut.g_link[0].u_link.trained, dut.g_link[3].u_link.train_error,
             dut.g_link[2].u_link.train_error, dut.g_link[1].u_link.train_error, dut.g_link[0].u_link.train_error);
    $display("  frame positions %0d %0d %0d %0d", dut.g_link[0].u_link.frame_position,
             dut.g_link[1].u_link.frame_position, dut.g_link[2].u_link.frame_position,
             dut.g_link[3].u_link.frame_position);
  endtask

  // Link bypass for isolating the datapath: +ideal_links drives the link
  // outputs from the converter sample memories, calibrated on the first line
  // start. Results with it never count as a pass of the top-level test.
  bit          ideal_links = 0;
  longint      first_launch = -1;
  longint      ideal_offset = -1;
  logic [31:0][11:0] ideal_sample;

  initial begin
    ideal_links = $test$plusargs("ideal_links");
    ideal_sample = '0;
    if (ideal_links) begin
      force dut.link_sample = ideal_sample;
      force dut.link_sample_raw = ideal_sample;
      force dut.link_live = 4'hF;
    end
  end

  always @(posedge dut.clk_dp)
    if (ideal_links && dut.line_start && ideal_offset < 0) ideal_offset = first_launch - longint'(dut.slot_count);

  always @(posedge dut.clk_dp) begin
    #1;
    if (ideal_links && dut.dp_slot_first && ideal_offset >= 0)
      for (int c = 0; c < 32; c++) ideal_sample[c] = get_sample(c, longint'(dut.slot_count) + ideal_offset + 1);
  end

  // case commands of the link and control suites
`include "link_cases.svh"
`include "ctrl_cases.svh"

  // SRAM-domain reset inside an acquisition write burst. We count the writes
  // in a row at the pins and force the reset in the middle of a clk_sram
  // cycle once a burst has reached the given length. Every rising rst_sram
  // is checked against the reset sequence of the frame store chapter. We
  // sample before each edge's own updates, so each step of its table shows
  // here one edge later: deselected at edges 4 and 5, rst_store from edge 6.
  int     sram_write_run = 0;
  longint sram_step = 0;
  longint sram_request_step = -1;
  bit     sram_reset_seen = 0;
  bit     sram_store_seen = 0;
  int     sram_sequences = 0;
  int     sram_writes_after = 0;

  always @(posedge dut.clk_sram) begin
    sram_step++;
    if (!sram_ce_n && !sram_we_n) sram_write_run++;
    else begin
      if (sram_request_step >= 0 && sram_write_run > 0)
        $display("%t sram reset: write burst of %0d ends at edge %0d", $time, sram_write_run,
                 sram_step - sram_request_step);
      sram_write_run = 0;
    end

    if (dut.rst_sram && !sram_reset_seen && !dut.rst_store) begin
      sram_request_step = sram_step;
      sram_writes_after = 0;
    end
    if (sram_request_step >= 0) begin
      if (sram_step - sram_request_step < 4 && !sram_ce_n && !sram_we_n) sram_writes_after++;
      if ((sram_step - sram_request_step == 4 || sram_step - sram_request_step == 5) && sram_ce_n !== 1'b1)
        fail($sformatf("SRAM selected at edge %0d of an SRAM-domain reset", sram_step - sram_request_step));
      if (dut.rst_store && !sram_store_seen) begin
        if (sram_step - sram_request_step != 6)
          fail($sformatf("rst_store seen at edge %0d of an SRAM-domain reset, not 6", sram_step - sram_request_step));
        $display("%t sram reset: %0d writes at the pins in edges 0 to 3, rst_store from edge %0d", $time,
                 sram_writes_after, sram_step - sram_request_step);
        sram_sequences++;
        sram_request_step = -1;
      end
    end
    sram_reset_seen = dut.rst_sram;
    sram_store_seen = dut.rst_store;
  end

  task automatic sram_reset_in_burst(input int writes, input int length_us);
    int sequences = sram_sequences;
    wait (sram_write_run >= writes);
    #3000;
    if (sram_write_run < writes) fail("SRAM-domain reset not inside a write burst");
    $display("%t sram reset: forced after %0d writes in a row at the pins", $time, sram_write_run);
    ctrl_reset_force("sram", 1'b1);
    #(length_us * 1000000);
    ctrl_reset_force("sram", 1'b0);
    wait (!dut.rst_sram);
    repeat (10) @(posedge dut.clk_sram);
    if (sram_sequences != sequences + 1) fail("SRAM-domain reset sequence not seen");
  endtask

`ifdef PROBE_TRAIN
`include "probe_train.svh"
`endif
`ifdef PROBE
  // datapath probes for debugging: link samples per slot and beam outputs
  int probe_fd;
  initial probe_fd = $fopen("probe.txt", "w");
  always @(posedge dut.clk_dp) begin
    if (dut.line_start) $fwrite(probe_fd, "L %0d\n", dut.slot_count);
    if (dut.dp_slot_first) begin
      $fwrite(probe_fd, "S %0d", dut.slot_count);
      for (int c = 0; c < 32; c++) $fwrite(probe_fd, " %03h", dut.dp_sample[c]);
      $fwrite(probe_fd, "\n");
    end
    if (dut.beam_valid)
      $fwrite(probe_fd, "B %05h %05h %05h %05h\n", dut.beam[0], dut.beam[1], dut.beam[2], dut.beam[3]);
  end
`endif

  string plan_file;
  string vectors;

  initial begin
    int          fd;
    string       command, file;
    int          a, b, c, d;
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] words [$];

    if (!$value$plusargs("plan=%s", plan_file)) $fatal(1, "no +plan=");
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors=");
    fd = $fopen(plan_file, "r");
    if (fd == 0) $fatal(1, "cannot open %s", plan_file);

    u_adc0.source_mode = 1;
    u_adc1.source_mode = 1;
    u_adc2.source_mode = 1;
    u_adc3.source_mode = 1;
    repeat (20) @(posedge enc_clk);
    rst_n = 1'b1;

    while ($fscanf(fd, "%s", command) == 1) begin
      if (command != "table") $display("%t plan: %s", $time, command);
      case (command)
        "geometry": begin
          void'($fscanf(fd, "%d %d", samples_in_line, line_period));
        end
        "wait_lock": begin
          wait (led[0]);
          repeat (400) @(posedge enc_clk);
        end
        "reg": begin
          void'($fscanf(fd, "%h %h %d", a, b, c));
          u_host.reg_write(16'(a), 32'(b), status);
          expect_status(status, 8'(c), $sformatf("register %04h", a));
        end
        "read": begin
          void'($fscanf(fd, "%h %h %h", a, b, c));
          u_host.reg_read(16'(a), status, value);
          expect_status(status, 0, $sformatf("read %04h", a));
          compared++;
          if ((value & 32'(c)) !== 32'(b)) fail($sformatf("register %04h is %08h, expected %08h under mask %08h", a, value, b, c));
        end
        "train": train_links();
        "table": begin
          void'($fscanf(fd, "%h %d %d %s %d", a, b, c, file, d));
          load_table(8'(a), b, c, {vectors, "/", file}, d);
        end
        "frame": begin
          void'($fscanf(fd, "%d %s", a, file));
          wait (!tx_busy);
          fork
            automatic int    transmits = a;
            automatic string name = {vectors, "/", file};
            run_frame(transmits, name);
          join_none
          wait (tx_busy);
        end
        "wait_frames_started": begin
          void'($fscanf(fd, "%d", a));
          wait (frames_started >= a);
          // past the sequencer's frame start, which follows the sync by the
          // converter and link latency
          #5000000;
        end
        "wait_transmits": wait (!tx_busy);
        "sram_reset_in_burst": begin
          void'($fscanf(fd, "%d %d", a, b));
          sram_reset_in_burst(a, b);
        end
        "host_pause": begin
          // the host stops taking words (TXE_N high) for a number of microseconds
          void'($fscanf(fd, "%d", a));
          u_host.stall_left = a * 100;
        end
        "wait_us": begin
          void'($fscanf(fd, "%d", a));
          #(a * 1000000);
        end
        "expect_frame": begin
          void'($fscanf(fd, "%s %d", file, a));
          u_host.get_frame(words);
          compare_file(words, {vectors, "/", file}, a, 0, file);
          $display("%t frame packet %s compared, %0d words", $time, file, words.size());
        end
        "readback": begin
          void'($fscanf(fd, "%d %d %s %d %d", a, b, file, d, c));
          u_host.readback(32'(a), 32'(b), status, words);
          expect_status(status, 8'(c), "readback");
          if (c == 0) compare_file(words, {vectors, "/", file}, 2 * b, d, file);
        end
        "end": break;
        default: begin
          bit handled;
          handled = 1'b0;
          link_command(command, fd, handled);
          if (!handled) ctrl_command(command, fd, handled);
          if (!handled) $fatal(1, "plan: unknown command %s", command);
        end
      endcase
    end

    repeat (1000) @(posedge enc_clk);
    errors += u_host.errors + sram_errors;
    if (compared == 0) fail("nothing was compared");
    $display("sram writes %0d reads %0d, host errors %0d, sram errors %0d",
             sram_writes, sram_reads, u_host.errors, sram_errors);
    if (ideal_links) $display("NOTE: links bypassed, this run is a datapath check only");
    if (errors == 0 && !ideal_links) $display("TOP PASS: %0d words compared", compared);
    else if (errors == 0) $display("DATAPATH PASS: %0d words compared", compared);
    else             $display("TOP FAIL: %0d errors, %0d words compared", errors, compared);
    $finish;
  end

  // overall limit
  initial begin
    longint limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 5000;
    #(limit_us * 1000000);
    $display("TOP FAIL: time limit of %0d us reached", limit_us);
    $finish;
  end

endmodule
