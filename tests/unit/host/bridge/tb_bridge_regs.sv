// Bridge, table loader and register file from the host pins, with a frame store stand-in
`timescale 1ps/1ps

module tb_bridge_regs;
  import rx_pkg::*;
  import host_pkg::*;

  // clocks, unrelated phases
  logic clk_ctrl = 0, clk_sram = 0, clk_dp = 0, clk_link = 0;
  initial begin #3100; forever #10000 clk_ctrl = ~clk_ctrl; end
  initial begin #1700; forever #3750  clk_sram = ~clk_sram; end
  initial begin #900;  forever #4167  clk_dp   = ~clk_dp;   end
  initial begin #2500; forever #4166  clk_link = ~clk_link; end

  logic usb_clk;
  wire  [31:0] usb_data;
  logic usb_txe_n, usb_rxf_n, usb_wr_n, usb_rd_n, usb_oe_n;

  localparam int USB_HALF_PERIOD = 5000;
  host_model #(.TIMEOUT(400000), .HALF_PERIOD(USB_HALF_PERIOD)) u_host (.*);

  // The bridge clock is PLL C's output, which follows usb_clk. When usb_clk
  // stops, PLL C runs on for two rising edges of its own before its lock
  // falls, and at those edges the bridge chip is frozen with its usb_txe_n
  // held. Both switches are made while both clocks are low.
  logic bridge_follow = 1;
  logic phantom_clk = 0;
  int   phantom_edge = 0;
  logic chip_frozen = 0;
  logic txe_n_frozen = 1;
  wire  bridge_clk = bridge_follow ? usb_clk : phantom_clk;
  wire  bridge_txe_n = chip_frozen ? txe_n_frozen : usb_txe_n;

  // resets, each domain alone
  logic rst_all = 1;
  logic kick_bridge = 0, kick_ctrl = 0, kick_sram = 0, kick_dp = 0;
  logic rst_bridge, rst_ctrl, rst_sram, rst_dp, rst_link;
  reset_sync u_rb (.clk(bridge_clk),  .arst(rst_all | kick_bridge), .rst(rst_bridge));
  reset_sync u_rc (.clk(clk_ctrl), .arst(rst_all | kick_ctrl),   .rst(rst_ctrl));
  reset_sync u_rs (.clk(clk_sram), .arst(rst_all | kick_sram),   .rst(rst_sram));
  reset_sync u_rd (.clk(clk_dp),   .arst(rst_all | kick_dp),     .rst(rst_dp));
  reset_sync u_rl (.clk(clk_link), .arst(rst_all),               .rst(rst_link));

  // design
  logic         reg_req_valid, reg_req_ready, reg_rsp_valid, reg_rsp_ready;
  reg_req_t     reg_req;
  reg_rsp_t     reg_rsp;
  logic         tw_valid, tw_ready, tw_empty;
  table_write_t tw_data;
  logic         scanning = 0;
  logic         rbq_valid, rbq_ready;
  logic [17:0]  rbq_first, rbq_count;
  logic         rbk_valid, rbk_ready, pkt_valid, pkt_ready, pkt_last;
  logic [31:0]  rbk_data, pkt_data;
  logic         bad_packet;
  logic         tail_toggle;

  // the usb_clk pin as the pads' samplers see it, after the input buffer
  logic usb_clk_pin = 0;
  always @(usb_clk) usb_clk_pin <= #1500 usb_clk;

  bridge u_bridge (
    .clk_bridge(bridge_clk), .rst_bridge, .rst_pins(rst_bridge), .rst_far(rst_bridge),
    .usb_data, .usb_txe_n(bridge_txe_n), .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .clk_ctrl, .rst_ctrl, .reg_req_valid, .reg_req_ready, .reg_req,
    .reg_rsp_valid, .reg_rsp_ready, .reg_rsp,
    .tw_valid, .tw_ready, .tw_data, .tw_empty, .scanning,
    .rst_sram, .rbq_valid, .rbq_ready, .rbq_first, .rbq_count,
    .rbk_valid, .rbk_ready, .rbk_data,
    .pkt_valid, .pkt_ready, .pkt_data, .pkt_last,
    .usb_clk_pin, .tail_toggle,
    .bad_packet);

  logic         tbl_we;
  table_write_t tbl_write;

  table_loader u_loader (
    .clk_bridge(bridge_clk), .rst_bridge, .in_valid(tw_valid), .in_ready(tw_ready),
    .in_data(tw_data), .in_empty(tw_empty),
    .clk_dp, .rst_dp, .tbl_we, .tbl_write);

  cfg_t cfg;
  logic [3:0] train_start, adc_pdwn, adc_csb_n;
  logic adc_sclk;
  wire  adc_sdio;
  logic early_line, extra_line, short_frame, delay_clamp;
  logic [3:0] dp_events = 0;
  assign {delay_clamp, short_frame, extra_line, early_line} = dp_events;
  logic [3:0] link_live = 4'h5, link_ready = 4'hA, train_done = 4'h9, train_error = 4'h2;
  logic [3:0][3:0] link_frame_position = {4'd11, 4'd0, 4'd9, 4'd7};
  logic [3:0] link_clock_lost = 0, link_slip = 0, link_window_error = 0;
  logic frozen_in = 0;
  logic [31:0] frame_count = 32'd7, dropped_count = 32'd0;
  logic [1:0] pll_lock = 2'b01;

  regs u_regs (
    .clk_ctrl, .rst_ctrl, .req_valid(reg_req_valid), .req_ready(reg_req_ready), .req(reg_req),
    .rsp_valid(reg_rsp_valid), .rsp_ready(reg_rsp_ready), .rsp(reg_rsp), .cfg,
    .clk_dp, .rst_dp, .scanning, .early_line, .extra_line, .short_frame, .delay_clamp,
    .clk_link, .rst_link, .link_live, .link_ready, .train_done, .train_error, .link_frame_position,
    .link_clock_lost, .link_slip, .link_window_error, .train_start,
    .clk_sram, .rst_sram, .frozen(frozen_in), .frame_count, .dropped_count,
    .clk_bridge(bridge_clk), .rst_bridge, .bad_packet, .pll_lock,
    .adc_pdwn, .adc_sclk, .adc_sdio, .adc_csb_n);

  pullup (adc_sdio);

  // a second register file driven at its port, for the first cycle after rst_ctrl
  logic     port_req_valid = 0, port_req_ready, port_rsp_valid, port_rsp_ready = 0;
  reg_req_t port_req;
  reg_rsp_t port_rsp;
  cfg_t     port_cfg;
  /* verilator lint_off PINCONNECTEMPTY */
  regs u_regs_port (
    .clk_ctrl, .rst_ctrl, .req_valid(port_req_valid), .req_ready(port_req_ready), .req(port_req),
    .rsp_valid(port_rsp_valid), .rsp_ready(port_rsp_ready), .rsp(port_rsp), .cfg(port_cfg),
    .clk_dp, .rst_dp, .scanning(1'b0), .early_line(1'b0), .extra_line(1'b0), .short_frame(1'b0),
    .delay_clamp(1'b0), .clk_link, .rst_link, .link_live(4'h0), .link_ready(4'h0), .train_done(4'h0),
    .link_frame_position(16'h0),
    .train_error(4'h0), .link_clock_lost(4'h0), .link_slip(4'h0), .link_window_error(4'h0),
    .train_start(), .clk_sram, .rst_sram, .frozen(1'b0), .frame_count(32'h0),
    .dropped_count(32'h0), .clk_bridge(bridge_clk), .rst_bridge, .bad_packet(1'b0),
    .pll_lock(2'b11), .adc_pdwn(), .adc_sclk(), .adc_sdio(), .adc_csb_n());
  /* verilator lint_on PINCONNECTEMPTY */

  // -------------------------------------------------------------------
  // frame store stand-in

  // readback requests
  logic        rq_valid, rq_ready;
  logic [35:0] rq_data;

  hs_cdc #(.WIDTH(36)) u_rbq (
    .src_clk(bridge_clk), .src_rst(rst_bridge), .src_valid(rbq_valid), .src_ready(rbq_ready),
    .src_data({rbq_first, rbq_count}),
    .dst_clk(clk_sram), .dst_rst(rst_sram), .dst_valid(rq_valid), .dst_ready(rq_ready),
    .dst_data(rq_data));

  logic [32:0] pkt_in;
  logic        pkt_push = 0;
  logic        pkt_full;
  logic [32:0] pkt_out;

  dc_fifo #(.WIDTH(33), .DEPTH_LOG2(9)) u_pkt_fifo (
    .wr_clk(clk_sram), .wr_rst(rst_sram), .wr_en(pkt_push), .wr_data(pkt_in),
    .wr_full(pkt_full), .wr_level(),
    .rd_clk(bridge_clk), .rd_rst(rst_bridge), .rd_en(pkt_ready), .rd_data(pkt_out),
    .rd_valid(pkt_valid));
  assign pkt_data = pkt_out[31:0];
  assign pkt_last = pkt_out[32];

  logic [31:0] rb_in;
  logic        rb_push = 0;
  logic        rb_full;

  dc_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) u_rb_fifo (
    .wr_clk(clk_sram), .wr_rst(rst_sram), .wr_en(rb_push), .wr_data(rb_in),
    .wr_full(rb_full), .wr_level(),
    .rd_clk(bridge_clk), .rd_rst(rst_bridge), .rd_en(rbk_ready), .rd_data(rbk_data),
    .rd_valid(rbk_valid));

  int  frames_to_send = 0;
  int  frame_length   = 200;
  int  frame_number   = 0;
  int  frame_word     = -1;
  int  frame_rate     = 3;       // of 4 cycles
  bit  rb_frozen      = 0;
  int  rb_status_delay = 0;

  function automatic logic [31:0] frame_value(int frame, int i);
    return 32'(frame * 65536 + i * 7 + 3);
  endfunction

  function automatic logic [31:0] iq_value(int point, int half);
    return 32'(point * 2 + half) ^ 32'h0003_C000;
  endfunction

  // The store starts a frame only when the bridge asks with an empty FIFO,
  // and it abandons a packet whose FIFO was reset from either side.
  logic bridge_idle = 0, bridge_wants;
  always @(posedge bridge_clk) bridge_idle <= pkt_ready && !pkt_valid && !rst_bridge;
  cdc_sync u_wants (.clk(clk_sram), .rst(rst_sram), .d(bridge_idle), .q(bridge_wants));
  logic bridge_gone;
  reset_sync u_bridge_gone (.clk(clk_sram), .arst(rst_bridge), .rst(bridge_gone));

  always @(posedge clk_sram)
    if (rst_sram || bridge_gone) begin
      pkt_push   <= 0;
      frame_word <= -1;
    end else if (!(pkt_push && pkt_full)) begin
      pkt_push <= 0;
      if ((frames_to_send > 0 && bridge_wants && !pkt_push || frame_word >= 0)
          && $urandom_range(3) < frame_rate) begin
        pkt_push <= 1;
        if (frame_word < 0) begin
          pkt_in <= {1'b0, 8'hA5, 4'h1, 20'(frame_length)};
          frame_word <= 0;
        end else begin
          pkt_in <= {frame_word == frame_length - 1, frame_value(frame_number, frame_word)};
          if (frame_word == frame_length - 1) begin
            frame_word     <= -1;
            frame_number   <= frame_number + 1;
            frames_to_send <= frames_to_send - 1;
          end else frame_word <= frame_word + 1;
        end
      end
    end

  int rb_left = -1;
  int rb_point;
  int rb_wait;

  assign rq_ready = (rb_left < 0) && !rst_sram;

  always @(posedge clk_sram)
    if (rst_sram) begin
      rb_push <= 0;
      rb_left <= -1;
      rb_wait <= 0;
    end else if (!(rb_push && rb_full)) begin
      rb_push <= 0;
      if (rq_valid && rq_ready) begin
        rb_left  <= rb_frozen ? 2 * int'(rq_data[17:0]) : 0;
        rb_point <= 2 * int'(rq_data[35:18]);
        rb_wait  <= rb_status_delay + 1;
      end else if (rb_wait > 1) begin
        rb_wait <= rb_wait - 1;
      end else if (rb_wait == 1) begin
        rb_push <= 1;
        rb_in   <= {24'h0, rb_frozen ? ST_DONE : ST_NOT_FROZEN};
        rb_wait <= 0;
      end else if (rb_left > 0) begin
        rb_push  <= 1;
        rb_in    <= iq_value(rb_point / 2, rb_point % 2);
        rb_point <= rb_point + 1;
        rb_left  <= rb_left - 1;
      end else if (rb_left == 0) rb_left <= -1;
    end

  // -------------------------------------------------------------------
  // monitors

  table_write_t tables_seen [$];
  time          last_table_time = 0;
  always @(posedge clk_dp) if (tbl_we) begin
    tables_seen.push_back(tbl_write);
    last_table_time = $time;
  end

  time scan_rise_time = 0;
  logic scan_seen = 0;
  always @(posedge clk_ctrl) begin
    scan_seen <= cfg.scan_enable;
    if (cfg.scan_enable && !scan_seen) scan_rise_time = $time;
  end

  int bad_pulses = 0;
  always @(posedge usb_clk) if (bad_packet) bad_pulses++;

  int train_pulses [4] = '{0, 0, 0, 0};
  always @(posedge clk_link) for (int k = 0; k < 4; k++) if (train_start[k]) train_pulses[k]++;

  // no transfer while the logic behind a port is in reset
  int reset_transfers = 0;
  always @(posedge usb_clk) if (rst_bridge) begin
    if (!usb_rd_n || !usb_wr_n || !usb_oe_n) begin
      reset_transfers++;
      $display("ERROR %0t bridge pins active in rst_bridge", $time);
    end
    if (tw_valid && tw_ready) reset_transfers++;
  end
  always @(posedge clk_ctrl) if (rst_ctrl && reg_req_valid && reg_req_ready) begin
    reset_transfers++;
    $display("ERROR %0t register request taken in rst_ctrl", $time);
  end
  int csb_in_reset = 0;
  always @(posedge clk_ctrl) if (rst_ctrl && adc_csb_n != 4'hF) csb_in_reset++;

  // checks
  int checks = 0;
  int failures = 0;
  string flip;
  string test;

  task automatic eq(input string name, input longint got, input longint want);
    bit pass = (got == want);
    checks++;
    if (flip == name) pass = !pass;
    if (!pass) begin
      failures++;
      $display("CHECK FAIL %s: got %0h, want %s%0h (t=%0t)", name, got,
               flip == name ? "not " : "", want, $time);
    end
  endtask

  task automatic ok(input string name, input bit cond);
    eq(name, longint'(cond), 1);
  endtask

  // replies
  logic [31:0] words [$];

  task automatic expect_response(input string name, input logic [7:0] status, input logic [3:0] rtype,
                                 input logic [15:0] addr, input logic [31:0] data,
                                 input bit check_data = 1);
    u_host.get_reply(words);
    eq({name, " reply length"}, words.size(), 3);
    if (words.size() != 3) return;
    eq({name, " header"}, words[0], 32'hA520_0002);
    eq({name, " status"}, words[1][31:24], status);
    eq({name, " type and address"}, {words[1][23:16], words[1][15:0]}, {rtype, 4'h0, addr});
    if (check_data) eq({name, " data"}, words[2], data);
  endtask

  task automatic read_expect(input string name, input logic [15:0] addr, input logic [31:0] data,
                             input logic [7:0] status = ST_DONE);
    u_host.send_reg_read(addr);
    expect_response(name, status, CMD_REG_READ, addr, data);
  endtask

  task automatic write_expect(input string name, input logic [15:0] addr, input logic [31:0] data,
                              input logic [7:0] status, input logic [31:0] after);
    u_host.send_reg_write(addr, data);
    expect_response(name, status, CMD_REG_WRITE, addr, after);
  endtask

  task automatic write_status(input string name, input logic [15:0] addr, input logic [31:0] data,
                              input logic [7:0] status);
    u_host.send_reg_write(addr, data);
    expect_response(name, status, CMD_REG_WRITE, addr, 0, 0);
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] value);
    logic [7:0] status;
    u_host.reg_read(addr, status, value);
  endtask

  task automatic expect_readback(input string name, input int first, input int count,
                                 input logic [7:0] status);
    logic [31:0] data [$];
    logic [7:0] got;
    u_host.readback(first, count, got, data);
    eq({name, " readback status"}, got, status);
    eq({name, " readback words"}, data.size(), status == ST_DONE ? 2 * count : 0);
    if (status == ST_DONE && data.size() == 2 * count) begin
      int bad = 0;
      foreach (data[i]) if (data[i] !== iq_value(first + i / 2, i % 2)) bad++;
      eq({name, " readback data"}, bad, 0);
    end
  endtask

  task automatic usb_cycles(input int n);
    repeat (n) @(posedge usb_clk);
  endtask

  task automatic reset_host_framing();
    u_host.from_fpga.delete();
    u_host.packet.delete();
    u_host.remaining = -1;
    u_host.refused = 1'b0;
    u_host.reply_words.delete();
    u_host.reply_lengths.delete();
    u_host.frame_words.delete();
    u_host.frame_lengths.delete();
  endtask

  function automatic int frames_received_count();
    return frames_checked + u_host.frame_lengths.size();
  endfunction

  // frames received and checked by content
  int frames_checked = 0;
  int frame_errors = 0;
  int last_frame = -1;
  int frames_padded = 0;
  bit allow_padding = 0;

  task automatic drain_frames();
    logic [31:0] frame [$];
    while (u_host.frame_lengths.size() != 0) begin
      int f;
      u_host.get_frame(frame);
      if (frame.size() != frame_length + 1 || frame[0] != {8'hA5, 4'h1, 20'(frame_length)}) begin
        frame_errors++;
        $display("ERROR frame packet of %0d words, header %08h", frame.size(), frame[0]);
        continue;
      end
      f = int'(frame[1] >> 16);
      for (int i = 1; i < frame.size(); i++)
        if (frame[i] !== frame_value(f, i - 1)) begin
          // a frame store reset pads the packet in flight with zeros (interface)
          bit zero_tail = 1;
          for (int j = i; j < frame.size(); j++) if (frame[j] !== 32'h0) zero_tail = 0;
          if (allow_padding && zero_tail) frames_padded++;
          else begin
            frame_errors++;
            $display("ERROR frame %0d word %0d is %08h", f, i - 1, frame[i]);
          end
          break;
        end
      if (f < last_frame) begin
        frame_errors++;
        $display("ERROR frame %0d after frame %0d", f, last_frame);
      end
      last_frame = f;
      frames_checked++;
    end
  endtask

  // -------------------------------------------------------------------
  // scenarios

  logic [15:0] unmapped [8] = '{16'h0005, 16'h000F, 16'h0015, 16'h001B, 16'h001F, 16'h002B,
                                16'h0032, 16'hFFFF};
  logic [15:0] read_only [9] = '{REG_ID, REG_VERSION, REG_STATUS, REG_LINK_STATUS, REG_LINK_COUNT_0,
                                 16'h0027, REG_SPI_READ, REG_FRAME_COUNT, REG_DROPPED_COUNT};

  task automatic run_regmap();
    // reset values
    read_expect("ID", REG_ID, 32'h5258_494D);
    read_expect("VERSION", REG_VERSION, 32'h0001_0000);
    read_expect("CONTROL reset", REG_CONTROL, 0);
    read_expect("STATUS", REG_STATUS, 32'b00100);
    read_expect("ERROR_FLAGS reset", REG_ERROR_FLAGS, 0);
    read_expect("LAG_D reset", REG_LAG_D, 512);
    read_expect("SAMPLES_PER_LINE reset", REG_SAMPLES_PER_LINE, 4096);
    read_expect("TRANSMITS_PER_FRAME reset", REG_TRANSMITS_PER_FRAME, 64);
    read_expect("DECIM_PHASE reset", REG_DECIM_PHASE, 0);
    read_expect("CONV_LATENCY reset", REG_CONV_LATENCY, 16);
    read_expect("LOG_OFFSET reset", REG_LOG_OFFSET, 0);
    read_expect("LOG_SCALE reset", REG_LOG_SCALE, 409);
    read_expect("AVG_WEIGHT reset", REG_AVG_WEIGHT, 16);
    read_expect("LINK_ENABLE reset", REG_LINK_ENABLE, 32'hF);
    read_expect("LINK_TRAIN reads train done", REG_LINK_TRAIN, 32'h9);
    read_expect("LINK_STATUS", REG_LINK_STATUS, 32'hAB09_7295);
    read_expect("LINK_CUT reset", REG_LINK_CUT, 37);
    for (int k = 0; k < 4; k++)
      read_expect($sformatf("LINK_COUNT_%0d reset", k), 16'(REG_LINK_COUNT_0 + k), 0);
    read_expect("ADC_PDWN reset", REG_ADC_PDWN, 0);
    read_expect("SPI_COMMAND reset", REG_SPI_COMMAND, 0);
    read_expect("SPI_READ reset", REG_SPI_READ, 0);
    read_expect("FRAME_COUNT", REG_FRAME_COUNT, 7);
    read_expect("DROPPED_COUNT reset", REG_DROPPED_COUNT, 0);
    eq("adc_pdwn pins reset", adc_pdwn, 0);
    ok("cfg reset", cfg == cfg_t'{scan_enable: 0, freeze: 0, lag_d: 512, samples_per_line: 4096,
                          transmits_per_frame: 64, decim_phase: 0, log_offset: 0, log_scale: 409,
                          avg_weight: 16, conv_latency: 16, link_enable: 4'hF, link_cut: 37});

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      read_expect($sformatf("unmapped read %04h", unmapped[i]), unmapped[i], 0, ST_BAD_ADDR);
      write_status($sformatf("unmapped write %04h", unmapped[i]), unmapped[i], 1, ST_BAD_ADDR);
    end
    foreach (read_only[i])
      write_status($sformatf("read-only write %04h", read_only[i]), read_only[i], 32'h1234, ST_BAD_ADDR);
    read_expect("ID after write", REG_ID, 32'h5258_494D);
    read_expect("FRAME_COUNT after write", REG_FRAME_COUNT, 7);

    // numeric ranges: the whole 32-bit value must be in range
    write_expect("LAG_D 1023", REG_LAG_D, 1023, ST_DONE, 1023);
    write_expect("LAG_D 1024", REG_LAG_D, 1024, ST_BAD_ADDR, 1023);
    write_expect("LAG_D high bits", REG_LAG_D, 32'h8000_0005, ST_BAD_ADDR, 1023);
    write_expect("LAG_D 0", REG_LAG_D, 0, ST_DONE, 0);
    write_expect("N 256", REG_SAMPLES_PER_LINE, 256, ST_DONE, 256);
    write_expect("N 128", REG_SAMPLES_PER_LINE, 128, ST_BAD_ADDR, 256);
    write_expect("N 300", REG_SAMPLES_PER_LINE, 300, ST_BAD_ADDR, 256);
    write_expect("N 4224", REG_SAMPLES_PER_LINE, 4224, ST_BAD_ADDR, 256);
    write_expect("N 4096 plus 2^16", REG_SAMPLES_PER_LINE, 32'h0001_1000, ST_BAD_ADDR, 256);
    write_expect("N 4096", REG_SAMPLES_PER_LINE, 4096, ST_DONE, 4096);
    write_expect("N 384", REG_SAMPLES_PER_LINE, 384, ST_DONE, 384);
    write_expect("T 0", REG_TRANSMITS_PER_FRAME, 0, ST_BAD_ADDR, 64);
    write_expect("T 65", REG_TRANSMITS_PER_FRAME, 65, ST_BAD_ADDR, 64);
    write_expect("T 1", REG_TRANSMITS_PER_FRAME, 1, ST_DONE, 1);
    write_expect("T 64", REG_TRANSMITS_PER_FRAME, 64, ST_DONE, 64);
    write_expect("DECIM_PHASE 4", REG_DECIM_PHASE, 4, ST_BAD_ADDR, 0);
    write_expect("DECIM_PHASE 3", REG_DECIM_PHASE, 3, ST_DONE, 3);
    write_expect("CONV_LATENCY 32", REG_CONV_LATENCY, 32, ST_BAD_ADDR, 16);
    write_expect("CONV_LATENCY 31", REG_CONV_LATENCY, 31, ST_DONE, 31);
    write_expect("CONV_LATENCY 0", REG_CONV_LATENCY, 0, ST_DONE, 0);
    write_expect("LOG_OFFSET 8192", REG_LOG_OFFSET, 8192, ST_BAD_ADDR, 0);
    write_expect("LOG_OFFSET 8191", REG_LOG_OFFSET, 8191, ST_DONE, 8191);
    write_expect("LOG_SCALE 65536", REG_LOG_SCALE, 65536, ST_BAD_ADDR, 409);
    write_expect("LOG_SCALE 65535", REG_LOG_SCALE, 65535, ST_DONE, 65535);
    write_expect("AVG_WEIGHT 17", REG_AVG_WEIGHT, 17, ST_BAD_ADDR, 16);
    write_expect("AVG_WEIGHT 0", REG_AVG_WEIGHT, 0, ST_DONE, 0);
    write_expect("LINK_CUT 84", REG_LINK_CUT, 84, ST_BAD_ADDR, 37);
    write_expect("LINK_CUT high bits", REG_LINK_CUT, 32'h8000_0020, ST_BAD_ADDR, 37);
    write_expect("LINK_CUT 83", REG_LINK_CUT, 83, ST_DONE, 83);
    write_expect("LINK_CUT 0", REG_LINK_CUT, 0, ST_DONE, 0);
    write_expect("LINK_CUT 44", REG_LINK_CUT, 44, ST_DONE, 44);

    // bit fields ignore undefined bits
    write_expect("CONTROL undefined bits", REG_CONTROL, 32'hFFFF_FFFC, ST_DONE, 0);
    write_expect("LINK_ENABLE undefined bits", REG_LINK_ENABLE, 32'hFFFF_FFF5, ST_DONE, 5);
    write_expect("ADC_PDWN undefined bits", REG_ADC_PDWN, 32'h1234_567A, ST_DONE, 32'hA);
    write_expect("SPI_COMMAND undefined bits", REG_SPI_COMMAND, 32'hF100_1234, ST_DONE, 32'h0100_1234);
    write_expect("SPI_COMMAND mask 0", REG_SPI_COMMAND, 32'h0000_1234, ST_BAD_ADDR, 32'h0100_1234);
    write_expect("SPI_COMMAND read of two", REG_SPI_COMMAND, 32'h0380_0000, ST_BAD_ADDR, 32'h0100_1234);
    usb_cycles(10);
    eq("adc_pdwn pins", adc_pdwn, 4'hA);
    ok("cfg after writes", cfg == cfg_t'{scan_enable: 0, freeze: 0, lag_d: 0, samples_per_line: 384,
                                 transmits_per_frame: 64, decim_phase: 3, log_offset: 8191,
                                 log_scale: 65535, avg_weight: 0, conv_latency: 0, link_enable: 4'h5,
                                 link_cut: 44});

    // link training pulses and status inputs
    write_expect("LINK_TRAIN start 1 and 3", REG_LINK_TRAIN, 32'hFFFF_FFFA, ST_DONE, 32'h9);
    usb_cycles(20);
    eq("train pulses", {8'(train_pulses[3]), 8'(train_pulses[2]), 8'(train_pulses[1]), 8'(train_pulses[0])},
       32'h0100_0100);
    pll_lock = 2'b10;
    frozen_in = 1;
    scanning = 1;
    usb_cycles(10);
    read_expect("STATUS bits", REG_STATUS, 32'b01011);
    scanning = 0;
    frozen_in = 0;

    // event flags, link counts and frame counts
    for (int k = 0; k < 4; k++) pulse_dp(k);
    for (int n = 0; n < 3; n++) pulse_link(0, 2);
    pulse_link(1, 1);
    pulse_link(2, 0);
    @(posedge clk_sram) begin dropped_count <= 3; frame_count <= 12; end
    u_host.send('{32'h5A70_0001});
    expect_response("bad packet", ST_BAD_PACKET, 4'h7, 0, 32'h5A70_0001);
    usb_cycles(100);
    read_expect("ERROR_FLAGS all events", REG_ERROR_FLAGS, 32'h3FF);
    read_expect("LINK_COUNT_2", 16'(REG_LINK_COUNT_0 + 2), 3);
    read_expect("LINK_COUNT_1", 16'(REG_LINK_COUNT_0 + 1), 32'h0001_0000);
    read_expect("LINK_COUNT_0", REG_LINK_COUNT_0, 0);
    read_expect("FRAME_COUNT moved", REG_FRAME_COUNT, 12);
    read_expect("DROPPED_COUNT moved", REG_DROPPED_COUNT, 3);

    // write 1 to clear, bit by bit, undefined bits ignored
    write_expect("clear early and short", REG_ERROR_FLAGS, 32'hFFFF_FC05, ST_DONE, 32'h3FA);
    write_expect("clear nothing", REG_ERROR_FLAGS, 0, ST_DONE, 32'h3FA);
    write_expect("clear the rest", REG_ERROR_FLAGS, 32'h3FA, ST_DONE, 0);
    pll_lock = 2'b11;
    usb_cycles(20);
    read_expect("lock rising sets nothing", REG_ERROR_FLAGS, 0);
  endtask

  task automatic pulse_dp(input int k);
    @(posedge clk_dp) dp_events[k] <= 1;
    @(posedge clk_dp) dp_events[k] <= 0;
    repeat (12) @(posedge clk_dp);
  endtask

  // kind 0 clock lost, 1 slip, 2 window error
  task automatic pulse_link(input int kind, input int k);
    @(posedge clk_link);
    case (kind)
      0: link_clock_lost[k] <= 1;
      1: link_slip[k] <= 1;
      default: link_window_error[k] <= 1;
    endcase
    @(posedge clk_link);
    link_clock_lost <= 0;
    link_slip <= 0;
    link_window_error <= 0;
    repeat (12) @(posedge clk_link);
  endtask

  task automatic run_scanning();
    logic [31:0] data [$];
    logic [7:0] status;
    logic [31:0] value;

    // scanning as written by CONTROL
    write_expect("LAG_D before scan", REG_LAG_D, 100, ST_DONE, 100);
    write_expect("scan enable", REG_CONTROL, 1, ST_DONE, 1);
    write_expect("LAG_D while scan enabled", REG_LAG_D, 200, ST_SCANNING, 100);
    write_expect("N while scan enabled", REG_SAMPLES_PER_LINE, 256, ST_SCANNING, 4096);
    write_expect("T while scan enabled", REG_TRANSMITS_PER_FRAME, 2, ST_SCANNING, 64);
    write_expect("DECIM while scan enabled", REG_DECIM_PHASE, 1, ST_SCANNING, 0);
    write_expect("CONV while scan enabled", REG_CONV_LATENCY, 3, ST_SCANNING, 16);
    write_expect("LINK_CUT while scan enabled", REG_LINK_CUT, 40, ST_SCANNING, 37);
    write_expect("range after scanning check", REG_LAG_D, 5000, ST_SCANNING, 100);
    write_status("address before scanning check", 16'h0016, 1, ST_BAD_ADDR);
    write_status("read-only before scanning check", REG_FRAME_COUNT, 1, ST_BAD_ADDR);
    write_expect("LOG_OFFSET while scanning", REG_LOG_OFFSET, 77, ST_DONE, 77);
    write_expect("LOG_SCALE while scanning", REG_LOG_SCALE, 500, ST_DONE, 500);
    write_expect("AVG_WEIGHT while scanning", REG_AVG_WEIGHT, 4, ST_DONE, 4);
    eq("cfg lag unchanged", cfg.lag_d, 100);

    // table load right behind the scan enable, with a data word that looks like a header
    data = '{1, 32'h5A20_0001, 3, 4};
    u_host.send_table(8'h30, 0, data);
    expect_response("table while scan enabled", ST_SCANNING, CMD_TABLE, 16'h0030, 0);
    read_expect("command after refused load", REG_LAG_D, 100);
    u_host.send_table(8'h75, 0, data);
    expect_response("bad select while scanning", ST_SCANNING, CMD_TABLE, 16'h0075, 0);

    // scanning as the sequencer's level
    write_expect("scan disable", REG_CONTROL, 0, ST_DONE, 0);
    scanning = 1;
    usb_cycles(10);
    read_expect("STATUS scanning", REG_STATUS, 32'b00101);
    write_expect("LAG_D while datapath scans", REG_LAG_D, 300, ST_SCANNING, 100);
    u_host.send_table(8'h40, 10, data);
    expect_response("table while datapath scans", ST_SCANNING, CMD_TABLE, 16'h0040, 0);
    scanning = 0;
    usb_cycles(10);
    read_expect("STATUS idle", REG_STATUS, 32'b00100);
    eq("no table writes while scanning", tables_seen.size(), 0);
    write_expect("LAG_D after scan", REG_LAG_D, 300, ST_DONE, 300);

    // table loads and their checks
    data.delete();
    for (int i = 0; i < 200; i++) data.push_back(32'h3_0000 + 32'(i * 5));
    u_host.send_table(8'h1F, 16184, data);
    u_host.send_reg_write(REG_CONTROL, 1);
    expect_response("delay table", ST_DONE, CMD_TABLE, 16'h001F, 200);
    expect_response("control behind the load", ST_DONE, CMD_REG_WRITE, REG_CONTROL, 1);
    eq("table entries", tables_seen.size(), 200);
    begin
      int bad = 0;
      foreach (tables_seen[i])
        if (tables_seen[i] !== table_write_t'{select: 8'h1F, addr: 14'(16184 + i), data: 18'h3_0000 + 18'(i * 5)}) bad++;
      eq("table entry values", bad, 0);
    end
    ok("scan enable after the last entry", scan_rise_time > last_table_time && last_table_time > 0);
    write_expect("scan disable again", REG_CONTROL, 0, ST_DONE, 0);
    usb_cycles(20);
    tables_seen.delete();
    data = '{7, 8};
    u_host.send_table(8'h15, 0, data);
    expect_response("beam 5", ST_BAD_ADDR, CMD_TABLE, 16'h0015, 0);
    u_host.send_table(8'h0F, 0, data);
    expect_response("kind 0", ST_BAD_ADDR, CMD_TABLE, 16'h000F, 0);
    u_host.send_table(8'h70, 0, data);
    expect_response("kind 7", ST_BAD_ADDR, CMD_TABLE, 16'h0070, 0);
    u_host.send_table(8'h33, 11, data);
    expect_response("bandpass 11 and 12", ST_BAD_ADDR, CMD_TABLE, 16'h0033, 0);
    u_host.send_table(8'h33, 10, data);
    expect_response("bandpass 10 and 11", ST_DONE, CMD_TABLE, 16'h0033, 2);
    u_host.send_table(8'h62, 32'h8000_0000, data);
    expect_response("start address beyond", ST_BAD_ADDR, CMD_TABLE, 16'h0062, 0);
    u_host.send_table(8'h62, 22, data);
    expect_response("low-pass 22 and 23", ST_DONE, CMD_TABLE, 16'h0062, 2);
    u_host.send_table(8'h2E, 0, data);
    expect_response("beam 14", ST_BAD_ADDR, CMD_TABLE, 16'h002E, 0);
    data.delete();
    for (int i = 0; i < 1024; i++) data.push_back(32'(i));
    u_host.send_table(8'h20, 1, data);
    expect_response("apodization one too many", ST_BAD_ADDR, CMD_TABLE, 16'h0020, 0);
    u_host.send_table(8'h2F, 0, data);
    expect_response("apodization whole", ST_DONE, CMD_TABLE, 16'h002F, 1024);
    usb_cycles(20);
    eq("entries of good loads", tables_seen.size(), 2 + 2 + 1024);
  endtask

  // Host writes of 1 to EARLY_LINE swept against the event, one dp cycle
  // apart. The design's own clear and event strobes tell which trial met in
  // one clk_ctrl cycle.
  task automatic run_w1c();
    int same = 0;
    for (int k = 0; k < 40; k++) begin
      logic [31:0] value;
      longint clear_at = -1, event_at = -1;
      write_expect("clear before trial", REG_ERROR_FLAGS, 32'h3FF, ST_DONE, 0);
      fork
        u_host.send_reg_write(REG_ERROR_FLAGS, 1);
        begin
          repeat (k + 1) @(posedge clk_dp);
          dp_events[0] <= 1;
          @(posedge clk_dp) dp_events[0] <= 0;
        end
        begin
          longint c = 0;
          repeat (200) begin
            @(posedge clk_ctrl);
            c++;
            if (u_regs.clear[ERR_EARLY_LINE] && clear_at < 0) clear_at = c;
            if (u_regs.events[ERR_EARLY_LINE] && event_at < 0) event_at = c;
          end
        end
      join
      expect_response($sformatf("trial %0d write", k), ST_DONE, CMD_REG_WRITE, REG_ERROR_FLAGS, 0, 0);
      read_value(REG_ERROR_FLAGS, value);
      ok($sformatf("trial %0d strobes seen", k), clear_at > 0 && event_at > 0);
      if (clear_at == event_at) same++;
      $display("w1c trial %0d: event in clk_ctrl cycle %0d, clear in %0d, flag %0d", k, event_at,
               clear_at, value[ERR_EARLY_LINE]);
      eq($sformatf("trial %0d flag (event %0d, clear %0d)", k, event_at, clear_at),
         value[ERR_EARLY_LINE], event_at >= clear_at);
      if (clear_at == event_at) eq("event wins over a clear in its cycle", value[ERR_EARLY_LINE], 1);
    end
    ok("a trial met in one cycle", same > 0);
    $display("w1c: %0d trials with the clear and the event in one clk_ctrl cycle", same);
  endtask

  task automatic run_badpkt();
    logic [31:0] value;
    int bad_before;
    write_expect("LAG_D", REG_LAG_D, 100, ST_DONE, 100);
    bad_before = bad_pulses;

    // every kind of bad header, each followed by words that are not headers
    begin
      logic [31:0] bad [10] = '{32'h1234_5678, 32'h5A90_0001, 32'h5A00_0002, 32'h5A10_0003,
                                32'h5A20_0002, 32'h5A30_0002, 32'h5A34_0003, 32'h5A40_0001,
                                32'h5A40_0003, 32'hA510_0002};
      foreach (bad[i]) begin
        u_host.send('{bad[i], 32'h0000_0001, 32'h5A50_0000, 32'hFFFF_FFFF});
        u_host.send_reg_read(REG_LAG_D);
        expect_response($sformatf("bad header %08h", bad[i]), ST_BAD_PACKET, bad[i][23:20], 0, bad[i]);
        expect_response($sformatf("read after %08h", bad[i]), ST_DONE, CMD_REG_READ, REG_LAG_D, 100);
      end
    end
    usb_cycles(20);
    eq("one bad_packet pulse per bad header", bad_pulses - bad_before, 10);
    read_value(REG_ERROR_FLAGS, value);
    eq("BAD_PACKET flag", value, 1 << ERR_BAD_PACKET);

    // a table load of no entries is a bad header, and its words are discarded
    u_host.send('{32'h5A30_0002, 32'h0000_0030, 32'h0000_0000});
    u_host.send_reg_read(REG_LAG_D);
    expect_response("table of no entries", ST_BAD_PACKET, CMD_TABLE, 0, 32'h5A30_0002);
    expect_response("no reply for the discarded words", ST_DONE, CMD_REG_READ, REG_LAG_D, 100);
  endtask

  // responses in command order, frames at packet boundaries, host stalls
  typedef struct { int kind; logic [15:0] addr; logic [31:0] data; int first; int count; } cmd_t;
  logic [15:0] order_addr [4] = '{REG_LAG_D, REG_LOG_SCALE, REG_ID, REG_AVG_WEIGHT};
  logic [31:0] order_data [4] = '{32'd100, 32'd222, 32'h5258_494D, 32'd16};

  task automatic run_order();
    cmd_t cmds [$];
    int wait_frames_max = 0;

    write_expect("LAG_D", REG_LAG_D, 100, ST_DONE, 100);
    write_expect("LOG_SCALE", REG_LOG_SCALE, 222, ST_DONE, 222);
    rb_frozen = 1;
    frame_length = 500;
    frames_to_send = 1000;
    u_host.tx_stall_percent  = 30;
    u_host.tx_stall_max      = 6;
    u_host.rx_gap_percent    = 20;
    u_host.tx_pause_permille = 2;
    u_host.tx_pause_cycles   = 300;

    // one command at a time: at most the frame in progress goes first
    for (int i = 0; i < 12; i++) begin
      int frames_before = frames_received_count();
      if (i % 3 == 2) expect_readback($sformatf("single %0d", i), 100 * i, 3, ST_DONE);
      else read_expect($sformatf("single %0d", i), i % 2 ? REG_LAG_D : REG_LOG_SCALE, i % 2 ? 100 : 222);
      if (frames_received_count() - frames_before > wait_frames_max)
        wait_frames_max = frames_received_count() - frames_before;
      usb_cycles($urandom_range(1500));
    end
    ok($sformatf("a reply waits for at most two frame packets (%0d)", wait_frames_max),
       wait_frames_max <= 2);

    // pipelined commands of every kind
    for (int i = 0; i < 60; i++) begin
      cmd_t c;
      c.kind = $urandom_range(3);
      c.addr = order_addr[i % 4];
      c.data = order_data[i % 4];
      c.first = i * 50;
      c.count = 1 + i % 4;
      if (c.kind == 0) begin c.addr = 16'h0005; c.data = 0; end
      if (c.kind == 1) u_host.send_reg_read(c.addr);
      else if (c.kind == 2) u_host.send_readback(c.first, c.count);
      else if (c.kind == 3) u_host.send_reg_write(REG_AVG_WEIGHT, 16);
      else u_host.send_reg_read(c.addr);
      cmds.push_back(c);
    end
    foreach (cmds[i]) begin
      string name = $sformatf("pipelined %0d", i);
      case (cmds[i].kind)
        0: expect_response(name, ST_BAD_ADDR, CMD_REG_READ, 16'h0005, 0);
        1: expect_response(name, ST_DONE, CMD_REG_READ, cmds[i].addr, cmds[i].data);
        2: expect_readback_reply(name, cmds[i].first, cmds[i].count);
        default: expect_response(name, ST_DONE, CMD_REG_WRITE, REG_AVG_WEIGHT, 16);
      endcase
    end

    // a readback whose status word is late lets frame packets go first
    rb_status_delay = 12000;
    begin
      int frames_before = frames_received_count();
      u_host.send_readback(5, 2);
      u_host.send_reg_read(REG_LAG_D);
      expect_readback_reply("late readback", 5, 2);
      ok("frames passed the late readback", frames_received_count() - frames_before >= 2);
      expect_response("reply behind the late readback", ST_DONE, CMD_REG_READ, REG_LAG_D, 100);
    end
    rb_status_delay = 0;

    // readback range edges
    expect_readback("last two points", 262142, 2, ST_DONE);
    expect_readback("end one beyond", 262143, 2, ST_BAD_ADDR);
    expect_readback("first beyond", 262144, 1, ST_BAD_ADDR);
    expect_readback("first far beyond", 32'h8000_0000, 1, ST_BAD_ADDR);
    expect_readback("no points", 10, 0, ST_BAD_ADDR);
    expect_readback("count 262143 from 2", 2, 262143, ST_BAD_ADDR);
    expect_readback("count 262144", 0, 262144, ST_BAD_ADDR);
    expect_readback("count with a high bit", 0, 32'h8000_0001, ST_BAD_ADDR);

    frames_to_send = 0;
    usb_cycles(5000);
    drain_frames();
    eq("frame packet errors", frame_errors, 0);
    ok($sformatf("frames checked (%0d)", frames_checked), frames_checked >= 10);
    eq("host protocol errors", u_host.errors, 0);
  endtask

  task automatic expect_readback_reply(input string name, input int first, input int count);
    u_host.get_reply(words);
    eq({name, " readback length"}, words.size(), 2 + 2 * count);
    if (words.size() != 2 + 2 * count) return;
    eq({name, " readback header"}, words[0], {8'hA5, 4'h3, 20'(1 + 2 * count)});
    eq({name, " readback status"}, words[1], 0);
    begin
      int bad = 0;
      for (int i = 0; i < 2 * count; i++) if (words[2 + i] !== iq_value(first + i / 2, i % 2)) bad++;
      eq({name, " readback data"}, bad, 0);
    end
  endtask

  // rst_bridge alone in mid-traffic, and a command in the first cycle after it
  task automatic run_bridge_reset();
    logic [31:0] value;
    write_expect("LAG_D", REG_LAG_D, 100, ST_DONE, 100);
    write_expect("LOG_SCALE", REG_LOG_SCALE, 222, ST_DONE, 222);
    frame_length = 700;
    frames_to_send = 1000;
    u_host.tx_stall_percent = 10;

    for (int trial = 0; trial < 4; trial++) begin
      int sent_during;
      int replies = 0, bad_status = 0, first_cycle_reply = 0;
      logic [31:0] got [$];

      // reads in flight and frames on the bus, and in one trial a table load
      if (trial == 2) begin
        logic [31:0] data [$];
        for (int i = 0; i < 3000; i++) data.push_back(32'(i));
        tables_seen.delete();
        u_host.send_table(8'h1F, 0, data);
      end
      for (int i = 0; i < 40; i++) u_host.send_reg_read(REG_LAG_D);
      usb_cycles(300 + 237 * trial);
      kick_bridge = 1;
      @(posedge usb_clk);
      sent_during = u_host.words_sent;
      if (trial % 2 == 1) u_host.to_fpga.delete();
      usb_cycles(20);
      eq($sformatf("trial %0d words taken in reset", trial), u_host.words_sent - sent_during, 0);
      kick_bridge = 0;
      reset_host_framing();

      // the reset ends at a clk_bridge edge; the host has a command from
      // the first cycle after it
      @(negedge rst_bridge);
      if (trial % 2 == 1) u_host.send_reg_read(REG_LOG_SCALE);
      usb_cycles(100);
      while (u_host.to_fpga.size() != 0) usb_cycles(100);
      usb_cycles(4000);
      while (u_host.reply_lengths.size() != 0) begin
        u_host.get_reply(got);
        replies++;
        if (got.size() != 3 || got[0] != 32'hA520_0002) bad_status++;
        else if (got[1][31:24] == ST_BAD_PACKET) ;
        else if (got[1][31:24] != ST_DONE || got[2] != (got[1][15:0] == REG_LOG_SCALE ? 222 : 100))
          bad_status++;
        else if (got[1][15:0] == REG_LOG_SCALE) first_cycle_reply++;
      end
      if (trial % 2 == 1) eq($sformatf("trial %0d command from the first cycle answered", trial),
                             first_cycle_reply, 1);
      eq($sformatf("trial %0d replies after reset well formed", trial), bad_status, 0);
      if (trial == 2) begin
        int bad = 0;
        foreach (tables_seen[i]) if (tables_seen[i].addr != 14'(i) || tables_seen[i].data != 18'(i)) bad++;
        eq("table entries before the reset in order", bad, 0);
        ok($sformatf("table load cut by the reset (%0d entries)", tables_seen.size()),
           tables_seen.size() > 0 && tables_seen.size() < 3000);
      end
      ok($sformatf("trial %0d commands answered after reset (%0d)", trial, replies), replies > 0);
      drain_frames();
      read_expect($sformatf("trial %0d register kept", trial), REG_LAG_D, 100);
    end
    frames_to_send = 0;
    usb_cycles(20000);
    drain_frames();
    eq("frame packet errors", frame_errors, 0);
    ok($sformatf("frames after resets (%0d)", frames_checked), frames_checked >= 4);
    eq("transfers in reset", reset_transfers, 0);
    eq("host protocol errors", u_host.errors, 0);
  endtask

  // Moves of frame packets' last words as the host sees them at the pins. The
  // last word of a stand-in frame is known by its low half.
  int  tail_moves = 0;
  int  tail_offers_refused = 0;
  bit  tail_refused_pending = 0;

  function automatic bit is_tail_word(input logic [31:0] w);
    return w[15:0] == 16'((frame_length - 1) * 7 + 3) && w[31:24] != 8'hA5;
  endfunction

  // Clock stops. The host stops usb_clk low after the edge that fits the
  // armed kind. We look one edge ahead at the pins, and two edges ahead at
  // the WR_N pad register's input and the last-word flag of the word going
  // onto the pins. A refused last word does not always come back two edges
  // later, so STOP_REFUSED waits for a refusal after which it does.
  typedef enum int {STOP_NONE, STOP_MOVED, STOP_REFUSED, STOP_AHEAD_1, STOP_AHEAD_2} stop_kind_e;
  stop_kind_e stop_armed = STOP_NONE;
  bit         stop_fired = 0;
  longint     stop_length = 0;

  function automatic bit tail_offer_in_two();
    return !u_bridge.u_phy.wr_n_gate && u_bridge.u_phy.tag_last;
  endfunction

  always @(posedge usb_clk) begin
    automatic bit moved = 0, refused = 0, fire = 0;
    if (!u_host.wr_n_at_host && is_tail_word(u_host.data_at_host)) begin
      moved   = !usb_txe_n;
      refused = usb_txe_n;
      if (moved) tail_moves++;
      else tail_offers_refused++;
      tail_refused_pending = refused;
    end

    if (stop_armed != STOP_NONE) begin
      #1;
      case (stop_armed)
        STOP_MOVED:   fire = moved;
        STOP_REFUSED: fire = refused && tail_offer_in_two();
        STOP_AHEAD_1: fire = !tail_refused_pending && !usb_wr_n && is_tail_word(usb_data);
        STOP_AHEAD_2: fire = !tail_refused_pending && tail_offer_in_two();
        default:      fire = 0;
      endcase
      if (fire) begin
        u_host.stop_length  = stop_length;
        u_host.stop_after   = 0;
        u_host.stop_pending = 1;
        stop_armed = STOP_NONE;
        stop_fired = 1;
      end
    end
  end

  // The tail report at every bridge edge, phantom edges included, against the
  // moves the host saw up to the edge before. After a mismatch the expected
  // value follows the report, so a wrong flip fails one check.
  int    tail_checks = 0;
  int    tail_errors = 0;
  int    tail_moves_before = 0;
  bit    tail_slip = 0;
  bit    tail_watch = 0;
  bit    tail_edge_back = 0;
  bit    phantom_tail_offer [3];
  string tail_trial = "before the stops";

  always @(posedge bridge_clk) if (tail_watch) begin
    automatic string where = phantom_edge != 0 ? $sformatf("phantom edge %0d", phantom_edge)
                           : tail_edge_back ? "first edge back" : "running";
    automatic logic want;
    #2;
    if (phantom_edge != 0)
      phantom_tail_offer[phantom_edge] = !u_host.wr_n_at_host && is_tail_word(u_host.data_at_host);
    tail_edge_back = 0;
    tail_checks++;
    want = 1'(tail_moves_before) ^ tail_slip;
    if (tail_toggle !== want) begin
      tail_errors++;
      tail_slip = !tail_slip;
      if (tail_errors <= 10)
        $display("ERROR %0t tail report %b, want %b after %0d moves, %s, %s", $time, tail_toggle,
                 want, tail_moves_before, where, tail_trial);
    end
    tail_moves_before = tail_moves;
  end

  // One clock stop: usb_clk stops after the last real edge, and the bridge
  // clock makes two phantom edges with the bridge chip's usb_txe_n frozen.
  // After the moved word the chip keeps the value it drove last, and in the
  // other kinds it drives low. A bridge reset follows, then usb_clk returns.
  localparam longint STOP_WAIT_LIMIT = 400000000;

  task automatic tail_clock_stop(input int trial, input stop_kind_e kind);
    int     errors_before = tail_errors;
    longint words_before;
    string  name = $sformatf("trial %0d (%s)", trial, kind.name());

    stop_length = 2300000 + 700000 * (trial % 4);
    stop_fired  = 0;
    stop_armed  = kind;
    fork
      wait (stop_fired);
      #(STOP_WAIT_LIMIT);
    join_any
    if (!stop_fired) begin
      stop_armed = STOP_NONE;
      ok({name, " stop found within 400 us"}, 0);
      return;
    end
    tail_trial = name;

    // the chip's last usb_txe_n, out 1.5 ns after the edge
    #(1999);
    txe_n_frozen = (kind == STOP_MOVED) ? usb_txe_n : 1'b0;
    chip_frozen  = 1;
    words_before = u_host.words_received;

    // phantom edges
    @(negedge usb_clk);
    bridge_follow = 0;
    phantom_tail_offer = '{0, 0, 0};
    for (int p = 1; p <= 2; p++) begin
      #(USB_HALF_PERIOD);
      phantom_edge = p;
      phantom_clk  = 1;
      #(USB_HALF_PERIOD);
      phantom_clk  = 0;
    end
    phantom_edge = 0;

    // bridge reset, then usb_clk returns
    #(300000);
    kick_bridge = 1;
    wait (!u_host.clock_stopped);
    bridge_follow  = 1;
    chip_frozen    = 0;
    tail_edge_back = 1;
    eq({name, " host took no word while stopped"}, u_host.words_received - words_before, 0);
    usb_cycles(30);
    kick_bridge = 0;
    @(negedge rst_bridge);
    reset_host_framing();
    u_host.resync();
    tail_refused_pending = 0;
    usb_cycles(4000);

    case (kind)
      STOP_REFUSED: ok({name, " last word offered again at a phantom edge"},
                       phantom_tail_offer[1] || phantom_tail_offer[2]);
      STOP_AHEAD_1: ok({name, " last word first offered at phantom edge 1"}, phantom_tail_offer[1]);
      STOP_AHEAD_2: ok({name, " last word first offered at phantom edge 2"}, phantom_tail_offer[2]);
      default: ;
    endcase
    eq({name, " tail report through the stop"}, tail_errors - errors_before, 0);
    tail_trial = "after the stops";
  endtask

  // The tail report against the pins with frames on the bus and TXE_N high
  // at random edges, then through clock stops of every kind, two of each.
  task automatic run_tail_report();
    frame_length = 60;
    tail_watch = 1;
    frames_to_send = 100000;
    u_host.tx_stall_percent = 30;
    u_host.tx_stall_max = 3;
    usb_cycles(20200);
    ok($sformatf("last words moved (%0d) and refused (%0d)", tail_moves, tail_offers_refused),
       tail_moves >= 30 && tail_offers_refused >= 5);

    for (int trial = 0; trial < 8; trial++)
      tail_clock_stop(trial, stop_kind_e'(1 + trial % 4));
    tail_watch = 0;
    frames_to_send = 0;
    usb_cycles(5000);
    $display("tail report: %0d last words moved, %0d offers of them refused, %0d edges checked",
             tail_moves, tail_offers_refused, tail_checks);
    eq($sformatf("tail report equal to the moves at %0d edges", tail_checks), tail_errors, 0);
    ok($sformatf("tail report checked (%0d)", tail_checks), tail_checks > 40000);
    eq("host protocol errors", u_host.errors, 0);
  endtask

  // rst_ctrl alone in mid-traffic, requests around the end of the reset
  task automatic run_ctrl_reset();
    logic [7:0] status;
    logic [31:0] value;
    frame_length = 400;
    frames_to_send = 1000;

    for (int trial = 0; trial < 3; trial++) begin
      int after = 0, wrong = 0;
      write_expect("LAG_D", REG_LAG_D, 100, ST_DONE, 100);
      write_expect("CONTROL scan", REG_CONTROL, 1, ST_DONE, 1);
      write_expect("SPI transaction", REG_SPI_COMMAND, 32'h0100_1234, ST_DONE, 32'h0100_1234);
      for (int i = 0; i < 30; i++) u_host.send_reg_read(REG_LAG_D);
      // the reset starts after a few answers, so it lands among the reads
      // however long the frame packets between them take
      for (int i = 0; i < 30; i++) begin
        if (i == 8 + 6 * trial) fork begin
          kick_ctrl = 1;
          #(150000);
          kick_ctrl = 0;
        end join_none
        u_host.get_response(status, value);
        if (status != 0 || !(value == 100 || value == 512) || (after > 0 && value == 100)) wrong++;
        if (value == 512) after++;
      end
      eq($sformatf("trial %0d every read answered once, in order", trial), wrong, 0);
      ok($sformatf("trial %0d reset inside the reads (%0d after)", trial, after), after > 0 && after < 30);
      read_expect($sformatf("trial %0d CONTROL reset", trial), REG_CONTROL, 0);
      eq($sformatf("trial %0d cfg scan enable", trial), cfg.scan_enable, 0);
      read_expect($sformatf("trial %0d no extra reply", trial), REG_LAG_D, 512);
    end

    // reads sent from the start of a reset to after its end, 20 ns apart
    for (int d = 0; d < 16; d++) begin
      write_expect($sformatf("LAG_D before reset %0d", d), REG_LAG_D, 100, ST_DONE, 100);
      usb_cycles(10);
      fork begin
        kick_ctrl = 1;
        #(100000);
        kick_ctrl = 0;
      end join_none
      #(d * 20000);
      u_host.send_reg_read(REG_LAG_D);
      u_host.send_reg_read(REG_ID);
      expect_response($sformatf("read %0d ns into the reset", d * 20), ST_DONE, CMD_REG_READ, REG_LAG_D, 512);
      expect_response($sformatf("read behind it %0d", d), ST_DONE, CMD_REG_READ, REG_ID, 32'h5258_494D);
    end
    usb_cycles(100);
    eq("transfers in reset", reset_transfers, 0);
    eq("chip selects high in reset", csb_in_reset, 0);
    frames_to_send = 0;
    usb_cycles(20000);
    drain_frames();
    eq("frame packet errors", frame_errors, 0);
    eq("host protocol errors", u_host.errors, 0);
  endtask

  // the register file's own port around rst_ctrl
  int port_taken_in_reset = 0;
  always @(posedge clk_ctrl) if (rst_ctrl && port_req_valid && port_req_ready) port_taken_in_reset++;

  // one request at the register file's own port, driven between edges
  task automatic port_access(input reg_req_t r, output reg_rsp_t rsp);
    port_req = r;
    port_req_valid = 1;
    #1;
    while (!port_req_ready) begin
      @(posedge clk_ctrl);
      #1;
    end
    @(posedge clk_ctrl);
    #1;
    port_req_valid = 0;
    port_rsp_ready = 1;
    while (!port_rsp_valid) begin
      @(posedge clk_ctrl);
      #1;
    end
    rsp = port_rsp;
    @(posedge clk_ctrl);
    #1;
    port_rsp_ready = 0;
  endtask

  // Mode 0 presents a request in the first clk_ctrl cycle after the reset,
  // mode 1 also holds one through the reset.
  task automatic run_regs_port_reset(input bit hold);
    reg_rsp_t rsp;
    for (int trial = 0; trial < 2; trial++) begin
      @(posedge clk_ctrl);
      #1;
      port_access('{write: 1, addr: REG_LAG_D, data: 32'd77}, rsp);
      eq($sformatf("trial %0d write before reset", trial), rsp.data, 77);

      kick_ctrl = 1;
      @(posedge clk_ctrl);
      #1;
      port_req = '{write: trial == 0, addr: REG_LAG_D, data: 32'd99};
      port_req_valid = hold;
      #(100000);
      kick_ctrl = 0;

      // the reset ends at an edge, and the request is there in the cycle after it
      @(negedge rst_ctrl);
      #1;
      port_req_valid = 1;
      #1;
      eq($sformatf("trial %0d ready in the first cycle after reset", trial), port_req_ready, 1);
      port_access(port_req, rsp);
      eq($sformatf("trial %0d first-cycle response", trial), rsp.data, trial == 0 ? 99 : 512);
      eq($sformatf("trial %0d first-cycle status", trial), rsp.status, 0);
      repeat (3) @(posedge clk_ctrl);
    end
    if (hold) eq("register port takes no request in rst_ctrl", port_taken_in_reset, 0);
  endtask

  // rst_sram alone: readback before and after its status, frame packet cut
  task automatic run_sram_reset();
    logic [31:0] data [$];
    logic [7:0] status;
    rb_frozen = 1;
    expect_readback("before the reset", 10, 5, ST_DONE);

    // reset before the status word: local status 4
    rb_status_delay = 3000;
    fork begin
      #(3000000);
      kick_sram = 1;
      #(100000);
      kick_sram = 0;
    end join_none
    u_host.readback(20, 5, status, data);
    eq("readback lost before its status", status, ST_NOT_FROZEN);
    eq("readback lost before its status words", data.size(), 0);
    rb_status_delay = 0;

    // reset in the middle of the data: padded to its length
    fork begin
      #(3000000);
      kick_sram = 1;
      #(100000);
      kick_sram = 0;
    end join_none
    u_host.readback(0, 4000, status, data);
    eq("readback cut status", status, ST_DONE);
    eq("readback cut length", data.size(), 8000);
    eq("readback cut padded", data[7999], 0);
    expect_readback("after the resets", 30, 6, ST_DONE);

  endtask

  // rst_sram alone while a frame packet is on the bus
  task automatic run_sram_reset_frame();
    int waited = 0;
    allow_padding = 1;
    frame_length = 3000;
    frames_to_send = 3;
    usb_cycles(2000);
    kick_sram = 1;
    #(100000);
    kick_sram = 0;
    usb_cycles(2000);
    u_host.send_reg_read(REG_AVG_WEIGHT);
    while (u_host.reply_lengths.size() == 0 && waited < 30000) begin
      usb_cycles(1);
      waited++;
    end
    ok("command after a cut frame packet answered within 300 us", u_host.reply_lengths.size() != 0);
    if (u_host.reply_lengths.size() != 0)
      expect_response("command after a cut frame packet", ST_DONE, CMD_REG_READ, REG_AVG_WEIGHT, 16);
    frames_to_send = 0;
    usb_cycles(30000);
    eq("host protocol errors", u_host.errors, 0);
    drain_frames();
    eq("frame packets after the reset well formed", frame_errors, 0);
    ok("at most the packet in flight padded", frames_padded <= 1);
    ok("a frame packet after the reset", frames_checked > 0);
  endtask

  initial begin
    if (!$value$plusargs("flip=%s", flip)) flip = "";
    if (!$value$plusargs("test=%s", test)) test = "regmap";
    #100000 rst_all = 0;
    repeat (30) @(posedge usb_clk);

    case (test)
      "regmap":          run_regmap();
      "scanning":        run_scanning();
      "w1c":             run_w1c();
      "badpkt":          run_badpkt();
      "order":           run_order();
      "bridge_reset":    run_bridge_reset();
      "tail_report":     run_tail_report();
      "ctrl_reset":      run_ctrl_reset();
      "sram_reset":      run_sram_reset();
      "sram_reset_frame": run_sram_reset_frame();
      "regs_port_first": run_regs_port_reset(0);
      "regs_port_in_reset": run_regs_port_reset(1);
      default: begin
        failures++;
        $display("ERROR unknown test %s", test);
      end
    endcase

    if (u_host.errors != 0) begin
      failures++;
      $display("ERROR host model: %0d errors", u_host.errors);
    end
    $display("tb_bridge_regs %s: %0d host words sent, %0d received, %0d frames checked",
             test, u_host.words_sent, u_host.words_received, frames_checked);
    if (failures == 0) $display("RESULT PASS checks=%0d", checks);
    else               $display("RESULT FAIL checks=%0d failures=%0d", checks, failures);
    $finish;
  end

  initial begin
    int limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 6000;
    #(longint'(limit_us) * 1000000);
    $display("RESULT FAIL time limit of %0d us", limit_us);
    $finish;
  end

endmodule
