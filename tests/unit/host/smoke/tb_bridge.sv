// Bridge, register file and table loader driven from the host model
`timescale 1ps/1ps

module tb_bridge;
  import rx_pkg::*;
  import host_pkg::*;

  // clocks
  logic clk_ctrl = 0, clk_sram = 0, clk_dp = 0;
  always #10000 clk_ctrl = ~clk_ctrl;
  always #3750  clk_sram = ~clk_sram;
  always #4167  clk_dp   = ~clk_dp;

  logic usb_clk;
  wire  [31:0] usb_data;
  logic usb_txe_n, usb_rxf_n, usb_wr_n, usb_rd_n, usb_oe_n;

  host_model u_host (.*);

  // resets
  logic rst_async = 0;
  initial #1 rst_async = 1;
  logic rst_bridge, rst_ctrl, rst_sram, rst_dp;
  reset_sync u_rb (.clk(usb_clk),  .arst(rst_async), .rst(rst_bridge));
  logic ctrl_kick = 0, sram_kick = 0;
  reset_sync u_rc (.clk(clk_ctrl), .arst(rst_async | ctrl_kick), .rst(rst_ctrl));
  reset_sync u_rs (.clk(clk_sram), .arst(rst_async | sram_kick), .rst(rst_sram));
  reset_sync u_rd (.clk(clk_dp),   .arst(rst_async), .rst(rst_dp));

  // bridge
  logic         reg_req_valid, reg_req_ready, reg_rsp_valid, reg_rsp_ready;
  reg_req_t     reg_req;
  reg_rsp_t     reg_rsp;
  logic         tw_valid, tw_ready, tw_empty;
  table_write_t tw_data;
  logic         scanning = 0;
  logic         rbq_valid, rbq_ready;
  logic [17:0]  rbq_first, rbq_count;
  logic         rbreq_valid, rbreq_ready;
  logic [35:0]  rbreq;
  logic         rb_valid, rb_ready, pkt_valid, pkt_ready, pkt_last;
  logic [31:0]  rb_data, pkt_data;
  logic         bad_packet;

  bridge u_bridge (
    .clk_bridge(usb_clk), .rst_bridge, .rst_pins(rst_bridge), .rst_far(rst_bridge),
    .usb_data, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .clk_ctrl, .rst_ctrl, .reg_req_valid, .reg_req_ready, .reg_req,
    .reg_rsp_valid, .reg_rsp_ready, .reg_rsp,
    .tw_valid, .tw_ready, .tw_data, .tw_empty, .scanning,
    .rst_sram, .rbq_valid, .rbq_ready, .rbq_first, .rbq_count,
    .rbk_valid(rb_valid), .rbk_ready(rb_ready), .rbk_data(rb_data),
    .pkt_valid, .pkt_ready, .pkt_data, .pkt_last,
    .bad_packet);

  logic         tbl_we;
  table_write_t tbl_write;

  table_loader u_loader (
    .clk_bridge(usb_clk), .rst_bridge, .in_valid(tw_valid), .in_ready(tw_ready),
    .in_data(tw_data), .in_empty(tw_empty),
    .clk_dp, .rst_dp, .tbl_we, .tbl_write);

  cfg_t cfg;
  logic [3:0] train_start, adc_pdwn, adc_csb_n;
  logic adc_sclk;
  wire  adc_sdio;

  regs u_regs (
    .clk_ctrl, .rst_ctrl, .req_valid(reg_req_valid), .req_ready(reg_req_ready), .req(reg_req),
    .rsp_valid(reg_rsp_valid), .rsp_ready(reg_rsp_ready), .rsp(reg_rsp), .cfg,
    .clk_dp, .rst_dp, .scanning, .early_line(1'b0), .extra_line(1'b0),
    .short_frame(1'b0), .delay_clamp(1'b0),
    .clk_link(clk_dp), .rst_link(rst_dp), .link_live(4'hF), .link_ready(4'h0), .train_done(4'h0),
    .train_error(4'h0), .link_clock_lost(4'h0), .link_slip(4'h0), .link_window_error(4'h0),
    .train_start,
    .clk_sram, .rst_sram, .frozen(1'b0), .frame_count(32'd7), .dropped_count(32'd0),
    .clk_bridge(usb_clk), .rst_bridge, .bad_packet, .pll_lock(2'b11),
    .adc_pdwn, .adc_sclk, .adc_sdio, .adc_csb_n);

  // converter SPI responder: returns the low address byte inverted on reads
  logic [23:0] spi_shift;
  int          spi_bits;
  logic        spi_drive;
  logic        spi_out;
  logic [23:0] spi_last;
  logic [15:0] spi_instruction;
  assign adc_sdio = spi_drive ? spi_out : 1'bz;

  initial begin
    spi_bits  = 0;
    spi_drive = 0;
    spi_out   = 0;
  end

  always @(posedge adc_sclk or posedge adc_csb_n[0]) begin
    if (adc_csb_n[0]) begin
      if (spi_bits == 24) spi_last = spi_shift;
      spi_bits = 0;
    end else begin
      spi_shift = {spi_shift[22:0], adc_sdio};
      spi_bits++;
      if (spi_bits == 16) spi_instruction = spi_shift[15:0];
    end
  end

  always @(negedge adc_sclk or posedge adc_csb_n[0]) begin
    if (adc_csb_n[0]) spi_drive = 0;
    else if (spi_bits >= 16 && spi_bits < 24 && spi_instruction[15]) begin
      automatic logic [7:0] byte_out = ~spi_instruction[7:0];
      spi_drive = 1;
      spi_out   = byte_out[7 - (spi_bits - 16)];
    end
  end

  // frame store stand-in: frame packets and readback replies
  hs_cdc #(.WIDTH(36)) u_rbq (
    .src_clk(usb_clk), .src_rst(rst_bridge), .src_valid(rbq_valid), .src_ready(rbq_ready),
    .src_data({rbq_count, rbq_first}),
    .dst_clk(clk_sram), .dst_rst(rst_sram), .dst_valid(rbreq_valid), .dst_ready(rbreq_ready),
    .dst_data(rbreq));

  logic [32:0] pkt_in;
  logic        pkt_push;
  logic        pkt_full;
  logic [32:0] pkt_out;

  dc_fifo #(.WIDTH(33), .DEPTH_LOG2(9)) u_pkt_fifo (
    .wr_clk(clk_sram), .wr_rst(rst_sram), .wr_en(pkt_push), .wr_data(pkt_in),
    .wr_full(pkt_full), .wr_level(),
    .rd_clk(usb_clk), .rd_rst(rst_bridge), .rd_en(pkt_ready), .rd_data(pkt_out),
    .rd_valid(pkt_valid));
  assign pkt_data = pkt_out[31:0];
  assign pkt_last = pkt_out[32];

  logic [31:0] rb_in;
  logic        rb_push;
  logic        rb_full;

  dc_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) u_rb_fifo (
    .wr_clk(clk_sram), .wr_rst(rst_sram), .wr_en(rb_push), .wr_data(rb_in),
    .wr_full(rb_full), .wr_level(),
    .rd_clk(usb_clk), .rd_rst(rst_bridge), .rd_en(rb_ready), .rd_data(rb_data),
    .rd_valid(rb_valid));

  int  frames_to_send = 0;
  int  frame_length   = 200;
  int  frame_number   = 0;
  int  frame_word     = -1;
  bit  frozen         = 0;

  function automatic logic [31:0] frame_value(int frame, int i);
    return 32'(frame * 65536 + i * 7 + 3);
  endfunction

  function automatic logic [31:0] iq_value(int point, int half);
    return 32'(point * 2 + half) ^ 32'h0003_C000;
  endfunction

  // The store starts a frame only when the bridge asks with an empty FIFO.
  logic bridge_wants = 0;
  always @(posedge usb_clk) bridge_wants <= pkt_ready && !pkt_valid;

  // a pushed word that met a full FIFO is held
  always @(posedge clk_sram) if (!(pkt_push && pkt_full)) begin
    pkt_push <= 0;
    if (!rst_sram && (frames_to_send > 0 && bridge_wants && !pkt_push || frame_word >= 0)
        && $urandom_range(3) != 0) begin
      pkt_push <= 1;
      if (frame_word < 0) begin
        pkt_in <= {1'b0, 8'hA5, 4'h1, 20'(frame_length)};
        frame_word <= 0;
        frames_to_send <= frames_to_send - 1;
      end else begin
        pkt_in <= {frame_word == frame_length - 1, frame_value(frame_number, frame_word)};
        if (frame_word == frame_length - 1) begin
          frame_word   <= -1;
          frame_number <= frame_number + 1;
        end else frame_word <= frame_word + 1;
      end
    end
  end

  int rb_left = -1;
  int rb_point;

  assign rbreq_ready = (rb_left < 0);

  always @(posedge clk_sram) if (rst_sram) begin
    rb_push <= 0;
    rb_left <= -1;
  end else if (!(rb_push && rb_full)) begin
    rb_push <= 0;
    if (rbreq_valid && rbreq_ready) begin
      rb_push  <= 1;
      rb_in    <= {24'h0, frozen ? ST_DONE : ST_NOT_FROZEN};
      rb_left  <= frozen ? 2 * int'(rbreq[35:18]) : -1;
      rb_point <= 2 * int'(rbreq[17:0]);
    end else if (rb_left > 0 && !rst_sram) begin
      rb_push  <= 1;
      rb_in    <= iq_value(rb_point / 2, rb_point % 2);
      rb_point <= rb_point + 1;
      rb_left  <= rb_left - 1;
    end else if (rb_left == 0) rb_left <= -1;
  end

  // debug trace
  always @(posedge usb_clk) if ($test$plusargs("trace") && u_bridge.u_phy.state == 3'd3)
    $display("%t st=%0d tag=%b/%0d wr=%b sent=%0d taken=%b count=%0d next=%b txd=%08h out=%08h txe=%b",
      $time, u_bridge.u_phy.state, u_bridge.u_phy.tag_valid, u_bridge.u_phy.tag, u_bridge.u_phy.wr_sent_0,
      u_bridge.u_phy.sent_count, u_bridge.u_phy.word_taken, u_bridge.u_phy.count,
      u_bridge.u_phy.next_valid, u_bridge.u_phy.tx_data, u_bridge.u_phy.data_pad_out, usb_txe_n);

  // table writes seen in clk_dp
  table_write_t tables_seen [$];
  always @(posedge clk_dp) if (tbl_we) tables_seen.push_back(tbl_write);

  // checks
  int failures = 0;

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      failures++;
      $display("FAIL %s: got %08h, want %08h", what, got, want);
    end else if (u_host.verbose) $display("ok   %s = %08h", what, got);
  endtask

  logic [7:0]  status;
  logic [31:0] value;
  logic [31:0] words [$];
  logic [31:0] data [$];

  initial begin
    #100000 rst_async = 0;
    repeat (20) @(posedge usb_clk);

    // defaults
    u_host.reg_read(REG_ID, status, value);
    expect_equal("ID status", 32'(status), 0);
    expect_equal("ID", value, ID_VALUE);
    u_host.reg_read(REG_LOG_SCALE, status, value);
    expect_equal("LOG_SCALE reset", value, 409);
    u_host.reg_read(REG_CONV_LATENCY, status, value);
    expect_equal("CONV_LATENCY reset", value, 16);
    u_host.reg_read(REG_FRAME_COUNT, status, value);
    expect_equal("FRAME_COUNT from the store", value, 7);
    u_host.reg_read(16'h0077, status, value);
    expect_equal("unmapped read status", 32'(status), 2);

    // writes and range checks
    u_host.reg_write(REG_LAG_D, 100, status);
    expect_equal("LAG_D write", 32'(status), 0);
    u_host.reg_read(REG_LAG_D, status, value);
    expect_equal("LAG_D", value, 100);
    u_host.reg_write(REG_SAMPLES_PER_LINE, 300, status);
    expect_equal("N=300 refused", 32'(status), 2);
    u_host.reg_write(REG_SAMPLES_PER_LINE, 384, status);
    expect_equal("N=384", 32'(status), 0);
    u_host.reg_write(REG_TRANSMITS_PER_FRAME, 65, status);
    expect_equal("T=65 refused", 32'(status), 2);
    u_host.reg_write(REG_ID, 1, status);
    expect_equal("ID write refused", 32'(status), 2);
    expect_equal("cfg N", 32'(cfg.samples_per_line), 384);

    // frame shaping refused while scan is enabled, gain is not
    u_host.reg_write(REG_CONTROL, 1, status);
    expect_equal("scan enable", 32'(status), 0);
    u_host.reg_write(REG_LAG_D, 200, status);
    expect_equal("LAG_D while scanning", 32'(status), 1);
    u_host.reg_write(REG_LOG_SCALE, 500, status);
    expect_equal("LOG_SCALE while scanning", 32'(status), 0);

    // table load refused while scan is enabled
    data = '{1, 2, 3};
    u_host.table_load(8'h30, 0, data, status);
    expect_equal("table while scanning", 32'(status), 1);
    u_host.reg_write(REG_CONTROL, 0, status);
    scanning = 1;
    repeat (10) @(posedge usb_clk);
    u_host.table_load(8'h30, 0, data, status);
    expect_equal("table while datapath scanning", 32'(status), 1);
    scanning = 0;
    repeat (10) @(posedge usb_clk);
    expect_equal("no table writes yet", tables_seen.size(), 0);

    // table load
    data.delete();
    for (int i = 0; i < 300; i++) data.push_back(32'(i * 3 + 1));
    u_host.table_load(8'h1F, 100, data, status);
    expect_equal("delay table load", 32'(status), 0);
    expect_equal("table words", tables_seen.size(), 300);
    foreach (tables_seen[i]) begin
      if (tables_seen[i].select != 8'h1F || tables_seen[i].addr != 14'(100 + i) ||
          tables_seen[i].data != 18'(i * 3 + 1)) begin
        failures++;
        $display("FAIL table word %0d: %p", i, tables_seen[i]);
        break;
      end
    end
    // table from a hex file
    begin
      int fd = $fopen("tb_bridge_bandpass.hex", "w");
      for (int i = 0; i < 12; i++) $fwrite(fd, "%05x\n", 18'h3FFF0 + i);
      $fclose(fd);
      tables_seen.delete();
      u_host.table_load_hex(8'h30, 0, "tb_bridge_bandpass.hex", 12, status);
      expect_equal("hex table load", 32'(status), 0);
      expect_equal("hex table words", tables_seen.size(), 12);
      expect_equal("hex table last entry", 32'(tables_seen[11].data), 32'h3FFFB);
    end

    data = '{5, 6};
    u_host.table_load(8'h34, 11, data, status);
    expect_equal("bandpass beyond 12", 32'(status), 2);
    u_host.table_load(8'h74, 0, data, status);
    expect_equal("kind 7", 32'(status), 2);
    u_host.table_load(8'h25, 0, data, status);
    expect_equal("beam 5", 32'(status), 2);

    // bad packets and resynchronization
    u_host.send('{32'h1234_5678, 32'h5A90_0001, 32'h0000_0001, 32'h5A10_0009});
    u_host.send_reg_read(REG_LAG_D);
    u_host.get_response(status, value);
    expect_equal("bad header status", 32'(status), 3);
    u_host.get_response(status, value);
    expect_equal("read after resync", 32'(status), 0);
    expect_equal("read after resync value", value, 100);
    u_host.reg_read(REG_ERROR_FLAGS, status, value);
    expect_equal("bad packet flag", value, 32'(1 << ERR_BAD_PACKET));
    u_host.reg_write(REG_ERROR_FLAGS, 32'hFFFF_FFFF, status);
    u_host.reg_read(REG_ERROR_FLAGS, status, value);
    expect_equal("flags cleared", value, 0);

    // readback
    u_host.readback(0, 0, status, data);
    expect_equal("readback count 0", 32'(status), 2);
    u_host.readback(262000, 200, status, data);
    expect_equal("readback past end", 32'(status), 2);
    u_host.readback(10, 4, status, data);
    expect_equal("readback not frozen", 32'(status), 4);
    expect_equal("readback not frozen words", data.size(), 0);
    frozen = 1;
    u_host.readback(1000, 50, status, data);
    expect_equal("readback frozen", 32'(status), 0);
    expect_equal("readback words", data.size(), 100);
    foreach (data[i]) if (data[i] !== iq_value(1000 + i / 2, i % 2)) begin
      failures++;
      $display("FAIL readback word %0d: %08h", i, data[i]);
      break;
    end

    // SPI write then read of one converter
    u_host.reg_write(REG_SPI_COMMAND, 32'h0100_1234, status);
    expect_equal("spi write", 32'(status), 0);
    u_host.reg_read(REG_SPI_READ, status, value);
    expect_equal("spi write bits", 32'(spi_last), 32'h00_1234);
    u_host.reg_write(REG_SPI_COMMAND, 32'h0180_2200, status);
    expect_equal("spi read command", 32'(status), 0);
    u_host.reg_read(REG_SPI_READ, status, value);
    expect_equal("spi read byte", value, 32'h0000_00DD);
    u_host.reg_write(REG_SPI_COMMAND, 32'h0380_2200, status);
    expect_equal("spi read of two converters", 32'(status), 2);

    // control reset alone in the middle of pipelined reads: every read is
    // answered, from before or after the reset
    for (int i = 0; i < 30; i++) u_host.send_reg_read(REG_LAG_D);
    fork begin
      #3000000 ctrl_kick = 1;
      #200000  ctrl_kick = 0;
    end join_none
    begin
      int after = 0;
      for (int i = 0; i < 30; i++) begin
        u_host.get_response(status, value);
        if (status != 0 || !(value == 100 || value == 512)) begin
          failures++;
          $display("FAIL read %0d across control reset: %0d %08h", i, status, value);
        end
        if (value == 512) after++;
      end
      if (after == 0 || after == 30) begin
        failures++;
        $display("FAIL control reset did not fall inside the reads (%0d after)", after);
      end
    end
    u_host.reg_write(REG_LAG_D, 100, status);
    u_host.reg_write(REG_SPI_COMMAND, 32'h0100_1234, status);

    // frame store reset alone during a readback: the packet keeps its length
    fork begin
      #4000000 sram_kick = 1;
      #100000  sram_kick = 0;
    end join_none
    u_host.readback(0, 3000, status, data);
    expect_equal("readback across store reset status", 32'(status), 0);
    expect_equal("readback across store reset words", data.size(), 6000);
    expect_equal("padded last word", data[5999], 0);
    u_host.readback(0, 10, status, data);
    expect_equal("readback after store reset", 32'(status), 0);
    expect_equal("readback after store reset words", data.size(), 20);

    // frames and commands together, with stalls
    u_host.tx_stall_percent = 30;
    u_host.tx_stall_max     = 6;
    u_host.rx_gap_percent   = 20;
    u_host.tx_pause_permille = 2;
    u_host.tx_pause_cycles   = 300;
    frames_to_send = 6;
    for (int i = 0; i < 40; i++) u_host.send_reg_read(REG_LAG_D);
    for (int i = 0; i < 40; i++) begin
      u_host.get_response(status, value);
      if (status != 0 || value != 100) begin
        failures++;
        $display("FAIL pipelined read %0d: %0d %08h", i, status, value);
      end
    end
    for (int f = 0; f < 6; f++) begin
      u_host.get_frame(words);
      expect_equal("frame length", words.size(), frame_length + 1);
      for (int i = 1; i < words.size(); i++) if (words[i] !== frame_value(f, i - 1)) begin
        failures++;
        $display("FAIL frame %0d word %0d: %08h", f, i - 1, words[i]);
        break;
      end
    end

    failures += u_host.errors;
    $display("tb_bridge: %0d host words sent, %0d received, %0d failures",
             u_host.words_sent, u_host.words_received, failures);
    if (failures == 0) $display("PASS tb_bridge");
    else               $display("FAIL tb_bridge");
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL tb_bridge: timeout");
    $finish;
  end

endmodule
