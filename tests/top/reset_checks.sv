// No port of rx_top accepts a transfer while the logic behind it is in reset
`timescale 1ps/1ps

module reset_checks;

  int errors = 0;
  int checked = 0;

  function automatic void violation(input string what);
    errors++;
    if (errors < 20) $display("%t RESET CHECK: %s", $time, what);
  endfunction

  // bridge pins: strobes high while rst_bridge is asserted
  always @(posedge tb_top.usb_clk)
    if (tb_top.dut.rst_bridge) begin
      checked++;
      if (!tb_top.usb_rd_n || !tb_top.usb_wr_n || !tb_top.usb_oe_n)
        violation($sformatf("bridge strobes rd %b wr %b oe %b in rst_bridge", tb_top.usb_rd_n,
                            tb_top.usb_wr_n, tb_top.usb_oe_n));
    end

  // SRAM deselected while the frame store is in reset
  always @(posedge tb_top.dut.clk_sram)
    if (tb_top.dut.rst_store) begin
      checked++;
      if (tb_top.sram_ce_n !== 1'b1) violation("SRAM selected while the frame store is in reset");
      if (tb_top.dut.cmd_valid && tb_top.dut.u_sram.accept) violation("SRAM command accepted in rst_store");
    end

  // converter SPI stops with every chip select high
  always @(posedge tb_top.dut.clk_ctrl)
    if (tb_top.dut.rst_ctrl) begin
      checked++;
      if (tb_top.adc_csb_n !== 4'hF) violation($sformatf("SPI chip selects %b in rst_ctrl", tb_top.adc_csb_n));
    end

  // datapath: no line start and no table write in rst_dp
  always @(posedge tb_top.dut.clk_dp)
    if (tb_top.dut.rst_dp) begin
      checked++;
      if (tb_top.dut.line_start) violation("line start in rst_dp");
      if (tb_top.dut.tbl_we) violation("table write in rst_dp");
    end

  // links: no live converter while its link is in reset
  for (genvar k = 0; k < 4; k++) begin : g_link
    always @(posedge tb_top.dut.clk_link)
      if (tb_top.dut.rst_link_unit[k]) begin
        checked++;
        if (tb_top.dut.link_live[k]) violation($sformatf("link %0d live in its reset", k));
      end
  end

  // handshakes and FIFOs between domains
  handshake_check #(.NAME("register request")) c_reg_req (
    .src_clk(tb_top.dut.u_bridge.u_reg_req.src_clk), .src_rst(tb_top.dut.u_bridge.u_reg_req.src_rst),
    .src_valid(tb_top.dut.u_bridge.u_reg_req.src_valid), .src_ready(tb_top.dut.u_bridge.u_reg_req.src_ready),
    .dst_clk(tb_top.dut.u_bridge.u_reg_req.dst_clk), .dst_rst(tb_top.dut.u_bridge.u_reg_req.dst_rst),
    .dst_valid(tb_top.dut.u_bridge.u_reg_req.dst_valid), .dst_ready(tb_top.dut.u_bridge.u_reg_req.dst_ready));

  handshake_check #(.NAME("register response")) c_reg_rsp (
    .src_clk(tb_top.dut.u_bridge.u_reg_rsp.src_clk), .src_rst(tb_top.dut.u_bridge.u_reg_rsp.src_rst),
    .src_valid(tb_top.dut.u_bridge.u_reg_rsp.src_valid), .src_ready(tb_top.dut.u_bridge.u_reg_rsp.src_ready),
    .dst_clk(tb_top.dut.u_bridge.u_reg_rsp.dst_clk), .dst_rst(tb_top.dut.u_bridge.u_reg_rsp.dst_rst),
    .dst_valid(tb_top.dut.u_bridge.u_reg_rsp.dst_valid), .dst_ready(tb_top.dut.u_bridge.u_reg_rsp.dst_ready));

  handshake_check #(.NAME("readback request")) c_readback_request (
    .src_clk(tb_top.dut.u_store.u_rbq.src_clk), .src_rst(tb_top.dut.u_store.u_rbq.src_rst),
    .src_valid(tb_top.dut.u_store.u_rbq.src_valid), .src_ready(tb_top.dut.u_store.u_rbq.src_ready),
    .dst_clk(tb_top.dut.u_store.u_rbq.dst_clk), .dst_rst(tb_top.dut.u_store.u_rbq.dst_rst),
    .dst_valid(tb_top.dut.u_store.u_rbq.dst_valid), .dst_ready(tb_top.dut.u_store.u_rbq.dst_ready));

  fifo_check #(.NAME("table FIFO")) c_tables (
    .wr_clk(tb_top.dut.u_tables.u_fifo.wr_clk), .wr_rst(tb_top.dut.u_tables.u_fifo.wr_rst),
    .wr_en(tb_top.dut.u_tables.u_fifo.wr_en), .wr_full(tb_top.dut.u_tables.u_fifo.wr_full),
    .rd_clk(tb_top.dut.u_tables.u_fifo.rd_clk), .rd_rst(tb_top.dut.u_tables.u_fifo.rd_rst),
    .rd_en(tb_top.dut.u_tables.u_fifo.rd_en), .rd_valid(tb_top.dut.u_tables.u_fifo.rd_valid));

  fifo_check #(.NAME("acquisition FIFO")) c_acquisition (
    .wr_clk(tb_top.dut.u_acq.u_fifo.wr_clk), .wr_rst(tb_top.dut.u_acq.u_fifo.wr_rst),
    .wr_en(tb_top.dut.u_acq.u_fifo.wr_en), .wr_full(tb_top.dut.u_acq.u_fifo.wr_full),
    .rd_clk(tb_top.dut.u_acq.u_fifo.rd_clk), .rd_rst(tb_top.dut.u_acq.u_fifo.rd_rst),
    .rd_en(tb_top.dut.u_acq.u_fifo.rd_en), .rd_valid(tb_top.dut.u_acq.u_fifo.rd_valid));

  fifo_check #(.NAME("frame packet FIFO")) c_packets (
    .wr_clk(tb_top.dut.u_store.u_pkt.wr_clk), .wr_rst(tb_top.dut.u_store.u_pkt.wr_rst),
    .wr_en(tb_top.dut.u_store.u_pkt.wr_en), .wr_full(tb_top.dut.u_store.u_pkt.wr_full),
    .rd_clk(tb_top.dut.u_store.u_pkt.rd_clk), .rd_rst(tb_top.dut.u_store.u_pkt.rd_rst),
    .rd_en(tb_top.dut.u_store.u_pkt.rd_en), .rd_valid(tb_top.dut.u_store.u_pkt.rd_valid));

  fifo_check #(.NAME("readback FIFO")) c_readback (
    .wr_clk(tb_top.dut.u_store.u_rbk.wr_clk), .wr_rst(tb_top.dut.u_store.u_rbk.wr_rst),
    .wr_en(tb_top.dut.u_store.u_rbk.wr_en), .wr_full(tb_top.dut.u_store.u_rbk.wr_full),
    .rd_clk(tb_top.dut.u_store.u_rbk.rd_clk), .rd_rst(tb_top.dut.u_store.u_rbk.rd_rst),
    .rd_en(tb_top.dut.u_store.u_rbk.rd_en), .rd_valid(tb_top.dut.u_store.u_rbk.rd_valid));

  fifo_check #(.NAME("link 0 FIFO")) c_link0 (
    .wr_clk(tb_top.dut.g_link[0].u_link.u_fifo.wr_clk), .wr_rst(tb_top.dut.g_link[0].u_link.u_fifo.wr_rst),
    .wr_en(tb_top.dut.g_link[0].u_link.u_fifo.wr_en), .wr_full(tb_top.dut.g_link[0].u_link.u_fifo.wr_full),
    .rd_clk(tb_top.dut.g_link[0].u_link.u_fifo.rd_clk), .rd_rst(tb_top.dut.g_link[0].u_link.u_fifo.rd_rst),
    .rd_en(tb_top.dut.g_link[0].u_link.u_fifo.rd_en), .rd_valid(tb_top.dut.g_link[0].u_link.u_fifo.rd_valid));

  fifo_check #(.NAME("link 1 FIFO")) c_link1 (
    .wr_clk(tb_top.dut.g_link[1].u_link.u_fifo.wr_clk), .wr_rst(tb_top.dut.g_link[1].u_link.u_fifo.wr_rst),
    .wr_en(tb_top.dut.g_link[1].u_link.u_fifo.wr_en), .wr_full(tb_top.dut.g_link[1].u_link.u_fifo.wr_full),
    .rd_clk(tb_top.dut.g_link[1].u_link.u_fifo.rd_clk), .rd_rst(tb_top.dut.g_link[1].u_link.u_fifo.rd_rst),
    .rd_en(tb_top.dut.g_link[1].u_link.u_fifo.rd_en), .rd_valid(tb_top.dut.g_link[1].u_link.u_fifo.rd_valid));

  fifo_check #(.NAME("link 2 FIFO")) c_link2 (
    .wr_clk(tb_top.dut.g_link[2].u_link.u_fifo.wr_clk), .wr_rst(tb_top.dut.g_link[2].u_link.u_fifo.wr_rst),
    .wr_en(tb_top.dut.g_link[2].u_link.u_fifo.wr_en), .wr_full(tb_top.dut.g_link[2].u_link.u_fifo.wr_full),
    .rd_clk(tb_top.dut.g_link[2].u_link.u_fifo.rd_clk), .rd_rst(tb_top.dut.g_link[2].u_link.u_fifo.rd_rst),
    .rd_en(tb_top.dut.g_link[2].u_link.u_fifo.rd_en), .rd_valid(tb_top.dut.g_link[2].u_link.u_fifo.rd_valid));

  fifo_check #(.NAME("link 3 FIFO")) c_link3 (
    .wr_clk(tb_top.dut.g_link[3].u_link.u_fifo.wr_clk), .wr_rst(tb_top.dut.g_link[3].u_link.u_fifo.wr_rst),
    .wr_en(tb_top.dut.g_link[3].u_link.u_fifo.wr_en), .wr_full(tb_top.dut.g_link[3].u_link.u_fifo.wr_full),
    .rd_clk(tb_top.dut.g_link[3].u_link.u_fifo.rd_clk), .rd_rst(tb_top.dut.g_link[3].u_link.u_fifo.rd_rst),
    .rd_en(tb_top.dut.g_link[3].u_link.u_fifo.rd_en), .rd_valid(tb_top.dut.g_link[3].u_link.u_fifo.rd_valid));

  function automatic int total_errors();
    return errors + c_reg_req.errors + c_reg_rsp.errors + c_readback_request.errors + c_tables.errors +
           c_acquisition.errors + c_packets.errors + c_readback.errors + c_link0.errors + c_link1.errors +
           c_link2.errors + c_link3.errors;
  endfunction

  function automatic int total_checked();
    return checked + c_reg_req.checked + c_reg_rsp.checked + c_readback_request.checked + c_tables.checked +
           c_acquisition.checked + c_packets.checked + c_readback.checked + c_link0.checked + c_link1.checked +
           c_link2.checked + c_link3.checked;
  endfunction

endmodule

// A transfer on either side of a crossing while either side's reset is asserted
module handshake_check #(
  parameter string NAME = ""
) (
  input logic  src_clk,
  input logic  src_rst,
  input logic  src_valid,
  input logic  src_ready,
  input logic  dst_clk,
  input logic  dst_rst,
  input logic  dst_valid,
  input logic  dst_ready
);

  int errors = 0;
  int checked = 0;

  always @(posedge src_clk)
    if (src_rst || dst_rst) begin
      checked++;
      if (src_valid && src_ready) begin
        errors++;
        $display("%t RESET CHECK: %s taken at the source in reset", $time, NAME);
      end
    end

  always @(posedge dst_clk)
    if (src_rst || dst_rst) begin
      checked++;
      if (dst_valid && dst_ready) begin
        errors++;
        $display("%t RESET CHECK: %s delivered in reset", $time, NAME);
      end
    end

endmodule

module fifo_check #(
  parameter string NAME = ""
) (
  input logic  wr_clk,
  input logic  wr_rst,
  input logic  wr_en,
  input logic  wr_full,
  input logic  rd_clk,
  input logic  rd_rst,
  input logic  rd_en,
  input logic  rd_valid
);

  int errors = 0;
  int checked = 0;

  always @(posedge wr_clk)
    if (wr_rst || rd_rst) begin
      checked++;
      if (wr_en && !wr_full) begin
        errors++;
        $display("%t RESET CHECK: %s written in reset", $time, NAME);
      end
    end

  always @(posedge rd_clk)
    if (wr_rst || rd_rst) begin
      checked++;
      if (rd_en && rd_valid) begin
        errors++;
        $display("%t RESET CHECK: %s read in reset", $time, NAME);
      end
    end

endmodule
