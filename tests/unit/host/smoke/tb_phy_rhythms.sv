// Pin engine writing against steady TXE_N rhythms: every word taken exactly
// once, in order, within the bound of the interface document
`timescale 1ps/1ps

module tb_phy_rhythms;
  logic clk = 0;
  always #5000 clk = ~clk;

  // take-to-take bounds of the interface document, in edges
  localparam int BOUND_32 = 128;
  localparam int BOUND_64 = 2142;

  logic rst = 1;
  wire  [31:0] usb_data;
  logic usb_txe_n = 1;
  logic usb_wr_n, usb_rd_n, usb_oe_n;
  logic rx_valid, tx_ready;
  logic [31:0] rx_data;
  logic tx_valid = 0;
  logic [31:0] tx_data = 0;

  bridge_phy u_phy (
    .clk, .rst, .rst_far(rst), .usb_data, .usb_txe_n, .usb_rxf_n(1'b1), .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .rx_valid, .rx_ready(1'b1), .rx_data, .tx_valid, .tx_ready, .tx_data);

  // endless stream of numbered words
  logic [31:0] tx_index;

  always @(posedge clk)
    if (rst) begin
      tx_index <= 0;
      tx_data  <= 32'hC000_0000;
    end else if (tx_valid && tx_ready) begin
      tx_index <= tx_index + 1;
      tx_data  <= 32'hC000_0000 + tx_index + 1;
    end

  // TXE_N: a prefix, then the pattern over and over
  string prefix, pattern;
  int    edge_number;
  int    failures = 0;

  function automatic logic txe_at(input int index);
    if (index < prefix.len()) return prefix[index] == "1";
    return pattern[(index - prefix.len()) % pattern.len()] == "1";
  endfunction

  // bridge side
  int   taken;
  int   last_take;
  int   worst_gap;
  int   wr_low_last;
  bit   bad;
  string case_name;

  always @(posedge clk) if (!rst) begin
    if (!usb_wr_n && wr_low_last == edge_number - 1 && !bad) begin
      bad = 1;
      $display("FAIL %s: WR_N low at edges %0d and %0d", case_name, edge_number - 1, edge_number);
    end
    if (!usb_wr_n) wr_low_last = edge_number;
    if (!usb_wr_n && !usb_txe_n) begin
      if (usb_data !== 32'hC000_0000 + taken && !bad) begin
        bad = 1;
        $display("FAIL %s: edge %0d took %08h, word %0d is %08h", case_name, edge_number, usb_data,
                 taken, 32'hC000_0000 + taken);
      end
      if (edge_number >= prefix.len() && (taken > 0 || prefix.len() > 0) &&
          edge_number - last_take > worst_gap)
        worst_gap = edge_number - last_take;
      if ($test$plusargs("takes")) $display("%s: edge %0d takes word %0d", case_name, edge_number, taken);
      taken++;
      last_take = (edge_number < prefix.len()) ? prefix.len() - 1 : edge_number;
    end
    edge_number++;
    #1500;
    usb_txe_n = txe_at(edge_number);
  end

  task automatic run(input string name, input string head, input string rhythm, input int words,
                     input int bound);
    rst = 1;
    prefix = head;
    pattern = rhythm;
    case_name = name;
    edge_number = 0;
    taken = 0;
    worst_gap = 0;
    wr_low_last = -10;
    bad = 0;
    usb_txe_n = 1;
    tx_valid = 1;
    repeat (3) @(posedge clk);
    #100 rst = 0;

    // the first gap runs from the end of the prefix, or from reset
    last_take = (head.len() > 0) ? head.len() - 1 : 0;
    while (taken < words && !bad && edge_number - last_take <= bound + (taken == 0 ? 16 : 0))
      @(posedge clk);
    if (!bad && taken < words) begin
      bad = 1;
      $display("FAIL %s: %0d words taken, none in the %0d edges after edge %0d", case_name, taken,
               edge_number - last_take, last_take);
    end
    if (!bad && worst_gap > bound) begin
      bad = 1;
      $display("FAIL %s: %0d edges between two words, bound %0d", case_name, worst_gap, bound);
    end
    if (bad) failures++;
    else $display("%s: %0d words, at most %0d edges apart (bound %0d)", name, taken, worst_gap, bound);
    tx_valid = 0;
    repeat (4) @(posedge clk);
  endtask

  function automatic string ones(input int n);
    string s = "";
    repeat (n) s = {s, "1"};
    return s;
  endfunction

  string rhythms [$] = '{"01", "10", "011", "110", "0011", "0110", "00111", "01011", "0001", "01111",
                         "0010111", "0101101", "00110101111", "0111111111111101"};

  initial begin
    // steady low: one word every second edge
    run("low", "", "0", 40, 2);

    foreach (rhythms[i]) run(rhythms[i], "", rhythms[i], 24, BOUND_32);

    // one low edge in every period, up to 32 edges, then two lengths beyond
    for (int period = 2; period <= 32; period++)
      run($sformatf("0 then %0d high", period - 1), "", {"0", ones(period - 1)}, 6, BOUND_32);
    run("0 then 62 high", "", {"0", ones(62)}, 3, BOUND_64);
    run("0 then 63 high", "", {"0", ones(63)}, 3, BOUND_64);

    // rhythms after a long refusal run, so that the refusal count starts anywhere
    for (int pause = 200; pause < 264; pause += 7) begin
      run($sformatf("%0d high, then 01", pause), {"0000", ones(pause)}, "01", 12, BOUND_32);
      run($sformatf("%0d high, then 0111", pause), {"0000", ones(pause)}, "0111", 12, BOUND_32);
    end

    if (failures == 0) $display("PASS tb_phy_rhythms");
    else               $display("FAIL tb_phy_rhythms: %0d failures", failures);
    $finish;
  end
endmodule
