// Pin engine against scripted TXE_N and RXF_N, checked edge by edge against
// the read and write tables of the interface document
`timescale 1ps/1ps

module tb_phy_tables;
  logic clk = 0;
  always #5000 clk = ~clk;

  logic rst = 1;
  wire  [31:0] usb_data;
  logic usb_txe_n = 1, usb_rxf_n = 1;
  logic usb_wr_n, usb_rd_n, usb_oe_n;
  logic rx_valid, tx_ready;
  logic [31:0] rx_data;
  logic tx_valid = 0;
  logic [31:0] tx_data = 0;

  bridge_phy u_phy (
    .clk, .rst, .rst_far(rst), .rst_tail(rst), .usb_data, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .rx_valid, .rx_ready(1'b1), .rx_data, .tx_valid, .tx_ready, .tx_data, .tx_last(1'b0));

  // bridge side: drives from the edge that sees OE_N low
  logic        bridge_drive = 0;
  logic [31:0] bridge_word;
  assign usb_data = bridge_drive ? bridge_word : 'z;

  string txe_script, rxf_script;
  string oe_seen, rd_seen, wr_seen, drive_seen, moved;
  int    edge_number;
  int    words_to_send;
  int    tx_index;
  int    failures = 0;

  function automatic logic script_bit(input string script, input int index, input logic idle);
    return (index < script.len()) ? (script[index] == "1") : idle;
  endfunction

  always @(posedge clk) if (!rst) begin
    if (edge_number < txe_script.len()) begin
      oe_seen    = {oe_seen, usb_oe_n ? "1" : "0"};
      rd_seen    = {rd_seen, usb_rd_n ? "1" : "0"};
      wr_seen    = {wr_seen, usb_wr_n ? "1" : "0"};
      drive_seen = {drive_seen, u_phy.data_pad_t[0] ? "0" : "1"};
      if (!usb_rd_n && !usb_rxf_n) moved = {moved, $sformatf(" %0d:%0h", edge_number, usb_data)};
      if (!usb_wr_n && !usb_txe_n) moved = {moved, $sformatf(" %0d:%0h", edge_number, usb_data)};
    end
    if (!usb_rd_n && !usb_rxf_n) bridge_word <= bridge_word + 1;
    edge_number++;
    #1500;
    bridge_drive = !usb_oe_n;
    usb_txe_n = script_bit(txe_script, edge_number, 1'b0);
    usb_rxf_n = script_bit(rxf_script, edge_number, 1'b1);
  end

  // transmit stream
  always @(posedge clk) if (!rst && tx_valid && tx_ready) begin
    tx_index++;
    tx_data <= 32'hA0 + tx_index;
    if (tx_index == words_to_send) tx_valid <= 0;
  end

  task automatic check(input string what, input string got, input string want);
    if (got != want) begin
      failures++;
      $display("FAIL %s: got %s, want %s", what, got, want);
    end
  endtask

  task automatic run(input string name, input string txe, input string rxf, input int words);
    rst = 1;
    txe_script = txe;
    rxf_script = rxf;
    oe_seen = ""; rd_seen = ""; wr_seen = ""; drive_seen = ""; moved = "";
    edge_number = 0;
    tx_index = 0;
    bridge_word = 32'hB0;
    usb_txe_n = 1;
    usb_rxf_n = 1;
    words_to_send = words;
    tx_data = 32'hA0;
    tx_valid = (words > 0);
    repeat (3) @(posedge clk);
    #100 rst = 0;
    repeat (txe.len() + 4) @(posedge clk);
    $display("%s: oe_n %s rd_n %s wr_n %s drive %s moved%s", name, oe_seen, rd_seen, wr_seen,
             drive_seen, moved);
  endtask

  initial begin
    // read burst with a stall at edge 8
    run("read", "1111111111111", "1000000010000", 0);
    check("read oe_n", oe_seen, "1111100000001");
    check("read rd_n", rd_seen, "1111110000001");
    check("read words", moved, " 6:b0 7:b1 9:b2 10:b3 11:b4");

    // write whose first word meets TXE_N high
    run("write", "1000001001000", "1111111111111", 3);
    check("write drive", drive_seen, "0000011111111");
    check("write wr_n", wr_seen, "1111110111010");
    check("write words", moved, " 10:a0 12:a1");

    if (failures == 0) $display("PASS tb_phy_tables");
    else               $display("FAIL tb_phy_tables: %0d failures", failures);
    $finish;
  end
endmodule
