`timescale 1ps/1ps
// Smoke test: acq_pack, frame_store and sram_ctrl on the SRAM model
module tb_framestore;
  import rx_pkg::*;

  localparam int T_DP     = 8333;
  localparam int T_SRAM   = 7500;
  parameter int FWD       = 5000;
  parameter int CAP       = 469;
  parameter bit FAST      = 0;     // fastest pads and shortest traces of the budget
  parameter bit BAD_MESSAGE = 0;   // a frame end with no frame, which rule 10 must flag
  localparam int T_BRIDGE = 10000;

  localparam int TRANSMITS = 2;
  localparam int SAMPLES   = 64;
  localparam int POINTS    = SAMPLES / 4;
  localparam int WORDS     = SAMPLES / 16;
  localparam int LINES     = 4 * TRANSMITS;
  localparam int WEIGHT    = 4;
  localparam int FRAMES    = 3;     // read as they complete
  localparam int STALLED   = 4;     // then written while the reader stalls
  localparam int ALL_FRAMES = FRAMES + STALLED + 2;

  // clocks
  logic clk_dp = 0, clk_sram = 0, clk_sram_fwd = 0, clk_sram_cap = 0, clk_bridge = 0;
  always #(T_DP / 2) clk_dp = !clk_dp;
  always #(T_SRAM / 2) clk_sram = !clk_sram;
  // phases as free-running clocks, because an intra-assignment delay longer
  // than half a period loses edges in Verilator
  initial begin
    #(T_SRAM / 2 + FWD);
    forever begin clk_sram_fwd = 1; #(T_SRAM / 2); clk_sram_fwd = 0; #(T_SRAM / 2); end
  end
  initial begin
    #(T_SRAM / 2 + CAP);
    forever begin clk_sram_cap = 1; #(T_SRAM / 2); clk_sram_cap = 0; #(T_SRAM / 2); end
  end
  always #(T_BRIDGE / 2) clk_bridge = !clk_bridge;

  logic rst_dp = 1, rst_sram = 1, rst_bridge = 1;

  // acquisition side
  cfg_t cfg;
  logic [3:0] iq_valid = 0, pix_valid = 0;
  logic [3:0][9:0] iq_index, pix_index;
  logic [3:0][17:0] iq_i, iq_q;
  logic [3:0][7:0] pix;
  logic [5:0] line_tx = 0;
  logic frame_start = 0, frame_first = 0, frame_done = 0, frame_cut = 0, freeze = 0, unfreeze = 0;
  logic busy, overflow;
  logic acq_valid, acq_ready;
  acq_word_t acq_word;

  // controller and pins
  logic rst_store, rst_store_pkt, rst_store_rbk;
  logic cmd_valid, cmd_write, rd_valid;
  logic [19:0] cmd_addr;
  logic [35:0] cmd_wdata, rd_data;
  logic [1:0] cmd_tag, rd_tag;
  logic sram_clk, sram_ce_n, sram_we_n;
  logic [19:0] sram_a;
  logic [35:0] sram_dq_o, sram_dq_t, sram_dq_i;
  wire  [35:0] sram_dq;
  int model_errors, model_writes, model_reads;

  for (genvar i = 0; i < 36; i++) begin : g_pad
    assign sram_dq[i] = sram_dq_t[i] ? 1'bz : sram_dq_o[i];
  end
  assign sram_dq_i = sram_dq;

  // bridge side
  logic pkt_valid, pkt_last, pkt_ready = 1;
  logic [31:0] pkt_data;
  logic rbq_valid = 0, rbq_ready;
  logic [17:0] rbq_first = 0, rbq_count = 0;
  logic rbk_valid, rbk_last, rbk_ready = 1;
  logic [31:0] rbk_data;
  logic frozen, iq_capture, iq_kept_valid, readback_active;
  logic [31:0] frame_count, dropped_count;
  logic [3:0] buffer_state;

  acq_pack #(.FOLD(3)) u_acq (
    .clk_dp, .rst_dp, .cfg, .iq_valid, .iq_index, .iq_i, .iq_q, .pix_valid, .pix_index, .pix,
    .line_tx, .frame_start, .frame_first, .frame_done, .frame_blanked(4'b0101),
    .frame_errors(32'h0000_0100), .frame_cut, .freeze, .unfreeze, .busy, .overflow,
    .clk_sram, .rst_sram, .acq_valid, .acq_word, .acq_ready);

  frame_store u_store (
    .clk_sram, .rst_store, .rst_store_pkt, .rst_store_rbk, .acq_valid, .acq_word, .acq_ready,
    .cmd_valid, .cmd_write, .cmd_addr, .cmd_wdata, .cmd_tag, .rd_valid, .rd_tag, .rd_data,
    .clk_bridge, .rst_bridge, .pkt_valid, .pkt_data, .pkt_last, .pkt_ready,
    .tail_toggle(1'b0), .rbq_valid, .rbq_ready, .rbq_first, .rbq_count, .rbk_valid, .rbk_data, .rbk_last, .rbk_ready,
    .frozen, .frame_count, .dropped_count, .buffer_state, .iq_capture, .iq_kept_valid,
    .readback_active);

  sram_ctrl #(.PADS(0)) u_ctrl (
    .clk_sram, .clk_sram_fwd, .clk_sram_cap, .rst_sram, .rst_store, .rst_store_pkt, .rst_store_rbk,
    .cmd_valid, .cmd_write, .cmd_addr, .cmd_wdata, .cmd_tag, .rd_valid, .rd_tag, .rd_data,
    .sram_clk, .sram_ce_n, .sram_we_n, .sram_a, .sram_dq_o, .sram_dq_t, .sram_dq_i);

  sram_model #(
    .SEED(7),
    .T_CLK_OUT(FAST ? 1900 : 2940), .T_SIG_OUT(FAST ? 1900 : 2940), .T_FLIGHT(FAST ? 200 : 500)
  ) u_sram (
    .clk(sram_clk), .ce_n(sram_ce_n), .we_n(sram_we_n), .addr(sram_a), .dq(sram_dq),
    .errors(model_errors), .writes(model_writes), .reads(model_reads));

  // expected values
  function automatic logic [7:0] pixel_value(int f, int l, int m);
    return 8'((f * 37 + l * 11 + m * 3 + (m * m) / 5) & 255);
  endfunction

  function automatic logic [17:0] i_value(int f, int l, int m);
    return 18'((f << 12) + (l << 6) + m - 5000);
  endfunction

  int average [LINES][POINTS];
  int expected [ALL_FRAMES + 1][LINES][POINTS];   // by frame number
  bit expected_first [ALL_FRAMES + 1];
  int frames_done = 0;
  int errors = 0;
  int packets = 0;

  // I/Q and pixel streams of one line: a point every four slots, pixels
  // eleven cycles behind their point
  task automatic send_line(int f, int t);
    line_tx = 6'(t);
    for (int m = 0; m < POINTS; m++) begin
      @(posedge clk_dp);
      for (int b = 0; b < 4; b++) begin
        iq_valid[b] <= 1;
        iq_index[b] <= 10'(m);
        iq_i[b] <= i_value(f, 4 * t + b, m);
        iq_q[b] <= -i_value(f, 4 * t + b, m);
      end
      @(posedge clk_dp) iq_valid <= 0;
      repeat (2) @(posedge clk_dp);
      for (int b = 0; b < 4; b++) begin
        pix_valid[b] <= 1;
        pix_index[b] <= 10'(m);
        pix[b] <= pixel_value(f, 4 * t + b, m);
      end
      @(posedge clk_dp) pix_valid <= 0;
      repeat (7) @(posedge clk_dp);
    end
  endtask

  // first is the sequencer's flag, first_frame whether the store must treat
  // the frame as a first frame
  task automatic send_frame(int f, bit first, bit first_frame);
    @(posedge clk_dp) begin frame_start <= 1; frame_first <= first; end
    @(posedge clk_dp) frame_start <= 0;
    for (int t = 0; t < TRANSMITS; t++) send_line(f, t);
    repeat (2) @(posedge clk_dp);
    while (busy) @(posedge clk_dp);
    @(posedge clk_dp) frame_done <= 1;
    @(posedge clk_dp) frame_done <= 0;
    for (int l = 0; l < LINES; l++)
      for (int m = 0; m < POINTS; m++)
        average[l][m] = first_frame ? int'(pixel_value(f, l, m))
                                    : (average[l][m] * (16 - WEIGHT) + int'(pixel_value(f, l, m)) * WEIGHT + 8) >> 4;
    frames_done++;
    expected[frames_done] = average;
    expected_first[frames_done] = first_frame;
  endtask

  // packet checker: every frame that arrives, in increasing order, with the
  // dropped count of the frames it overtook
  logic [31:0] packet [$];
  int last_number = 0;

  always @(posedge clk_bridge)
    if (pkt_valid && pkt_ready) begin
      packet.push_back(pkt_data);
      if (pkt_last) begin
        check_packet();
        packet.delete();
      end
    end

  task automatic check_packet();
    int length = 7 + LINES * WORDS;
    int number;
    if (packet.size() != length + 1) begin
      errors++;
      $display("tb: packet of %0d words, expected %0d", packet.size(), length + 1);
      return;
    end
    number = int'(packet[1]);
    if (number <= last_number || number > frames_done) begin
      errors++;
      $display("tb: frame number %0d after %0d, %0d frames done", number, last_number, frames_done);
      return;
    end
    if (packet[0] != {8'hA5, 4'h1, 20'(length)}) begin errors++; $display("tb: packet header %08h", packet[0]); end
    if (packet[2] != 32'(number - 1 - packets)) begin
      errors++;
      $display("tb: frame %0d reports %0d dropped, expected %0d", number, packet[2], number - 1 - packets);
    end
    if (packet[3] != 32'h5 || packet[4] != 32'h100) begin errors++; $display("tb: blanked/errors %0h %0h", packet[3], packet[4]); end
    if (packet[5] != {12'h0, 7'(TRANSMITS), 13'(SAMPLES)}) begin errors++; $display("tb: geometry %08h", packet[5]); end
    if (packet[6] != {23'h0, expected_first[number], 3'b000, 5'(WEIGHT)}) begin errors++; $display("tb: averaging word %08h", packet[6]); end
    for (int l = 0; l < LINES; l++)
      for (int w = 0; w < WORDS; w++) begin
        logic [31:0] want;
        want = {8'(expected[number][l][4*w+3]), 8'(expected[number][l][4*w+2]),
                8'(expected[number][l][4*w+1]), 8'(expected[number][l][4*w])};
        if (packet[8 + l * WORDS + w] != want) begin
          errors++;
          if (errors < 10) $display("tb: frame %0d line %0d word %0d is %08h, expected %08h",
                                    number, l, w, packet[8 + l * WORDS + w], want);
        end
      end
    $display("tb: packet of frame %0d checked, %0d dropped before it", number, packet[2]);
    packets++;
    last_number = number;
  endtask

  // readback replies
  logic [31:0] reply [$];
  logic        reply_last [$];
  always @(posedge clk_bridge)
    if (rbk_valid && rbk_ready) begin
      reply.push_back(rbk_data);
      reply_last.push_back(rbk_last);
    end

  task automatic readback(int first, int count);
    reply.delete();
    reply_last.delete();
    @(posedge clk_bridge) begin rbq_valid <= 1; rbq_first <= 18'(first); rbq_count <= 18'(count); end
    @(posedge clk_bridge);
    while (!rbq_ready) @(posedge clk_bridge);
    rbq_valid <= 0;
    #2000000;
  endtask

  task automatic expect_status(int status, string what);
    if (reply.size() != 1 || reply[0] != 32'(status) || !reply_last[0]) begin
      errors++;
      $display("tb: %s: reply of %0d words, status %0d, expected status %0d alone", what,
               reply.size(), reply.size() ? reply[0] : -1, status);
    end else
      $display("tb: %s: status %0d", what, status);
  endtask

  // both I/Q buffers in the SRAM model: the kept one holds frame f, the other f - 1
  task automatic check_iq_buffers(int f);
    for (int k = 0; k < 2; k++) begin
      logic buffer;
      buffer = k == 0 ? !iq_capture : iq_capture;
      for (int l = 0; l < LINES; l++)
        for (int m = 0; m < POINTS; m++) begin
          logic [17:0] want_i;
          logic [35:0] got;
          want_i = i_value(f - k, l, m);
          got = u_sram.mem[{buffer, !buffer, 18'(l * 1024 + m)}];
          if (got != {-want_i, want_i}) begin
            errors++;
            if (errors < 10) $display("tb: I/Q buffer %0d line %0d point %0d is %09h, frame %0d expected",
                                      buffer, l, m, got, f - k);
          end
        end
    end
    $display("tb: both I/Q buffers checked");
  endtask

  int acq_level_max = 0;
  always @(posedge clk_dp)
    if (32'(u_acq.wr_level) > acq_level_max) acq_level_max = 32'(u_acq.wr_level);

  always @(posedge clk_dp)
    if (overflow && !rst_sram) begin
      errors++;
      $display("tb: %0t ps acquisition FIFO overflow", $time);
    end

  initial begin
    cfg = '0;
    cfg.transmits_per_frame = 7'(TRANSMITS);
    cfg.samples_per_line = 13'(SAMPLES);
    cfg.avg_weight = 5'(WEIGHT);
    #100000;
    rst_dp = 0; rst_sram = 0; rst_bridge = 0;
    #200000;

    for (int f = 0; f < FRAMES; f++) begin
      send_frame(f, f == 0, f == 0);
      #20000000;
    end

    // reader stalled: unread frames are overwritten, the oldest first
    pkt_ready = 0;
    for (int f = FRAMES; f < FRAMES + STALLED; f++) begin
      send_frame(f, 0, 0);
      #5000000;
    end
    pkt_ready = 1;
    #20000000;

    // rule 8: refused while not frozen
    readback(0, 1);
    expect_status(4, "readback before freeze");

    // freeze, then read back the last frame's I/Q
    @(posedge clk_dp) freeze <= 1;
    @(posedge clk_dp) freeze <= 0;
    #1000000;
    if (!frozen) begin errors++; $display("tb: not frozen"); end
    check_iq_buffers(FRAMES + STALLED - 1);

    readback(262140, 5);
    expect_status(2, "readback beyond the buffer");
    readback(5, 0);
    expect_status(0, "readback of no point");

    readback(1 * 1024 + 3, 5);
    if (reply.size() != 11 || reply[0] != 0) begin
      errors++;
      $display("tb: readback reply of %0d words, status %0d", reply.size(), reply.size() ? reply[0] : -1);
    end else begin
      for (int k = 0; k < 5; k++) begin
        logic [17:0] want_i;
        want_i = i_value(FRAMES + STALLED - 1, 1, 3 + k);
        if (reply[1 + 2 * k] != 32'(signed'(want_i)) || reply[2 + 2 * k] != 32'(signed'(-want_i))) begin
          errors++;
          $display("tb: readback point %0d is %08h %08h", k, reply[1 + 2 * k], reply[2 + 2 * k]);
        end
      end
      if (!reply_last[10] || reply_last[9]) begin errors++; $display("tb: readback last flag misplaced"); end
      $display("tb: readback of five points checked");
    end

    // unfreeze marker after the readback, then a frame that must be a first
    // frame although the sequencer's flag is clear (rule 7)
    @(posedge clk_dp) unfreeze <= 1;
    @(posedge clk_dp) unfreeze <= 0;
    #1000000;
    if (frozen) begin errors++; $display("tb: still frozen after unfreeze"); end
    send_frame(FRAMES + STALLED, 0, 1);
    #20000000;

    // clk_dp reset in the middle of a frame: the restart cut frees the frame,
    // and the next one starts with the first-frame flag, as the sequencer
    // sends it after its reset
    @(posedge clk_dp) begin frame_start <= 1; frame_first <= 0; end
    @(posedge clk_dp) frame_start <= 0;
    send_line(FRAMES + STALLED + 1, 0);
    rst_dp = 1;
    repeat (10) @(posedge clk_dp);
    rst_dp = 0;
    #2000000;
    if (buffer_state != 4'b0000) begin errors++; $display("tb: buffers %b after the clk_dp reset", buffer_state); end
    send_frame(FRAMES + STALLED + 1, 1, 1);
    #20000000;

    if (BAD_MESSAGE) begin
      @(posedge clk_dp) frame_done <= 1;
      @(posedge clk_dp) frame_done <= 0;
      #1000000;
    end

    if (packets != FRAMES + 3 || last_number != ALL_FRAMES) begin
      errors++;
      $display("tb: %0d packets up to frame %0d, expected %0d up to %0d", packets, last_number,
               FRAMES + 3, ALL_FRAMES);
    end
    if (dropped_count != STALLED - 1) begin
      errors++;
      $display("tb: %0d frames dropped, expected %0d", dropped_count, STALLED - 1);
    end
    errors += model_errors;
    $display("tb: acquisition FIFO level at most %0d of %0d", acq_level_max, 1 << 5);
    $display("tb: SRAM model %0d writes, %0d reads, %0d errors", model_writes, model_reads, model_errors);
    if (errors == 0) $display("PASS tb_framestore");
    else             $display("FAIL tb_framestore, %0d errors", errors);
    $finish;
  end

endmodule
