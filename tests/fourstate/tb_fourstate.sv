// Four-state run: reset, a register read over the bridge, and every control
// output checked for unknown values once the domains are out of reset
`timescale 1ps/1ps

module tb_fourstate;

  reg          enc_clk = 1'b0;
  reg          rst_n   = 1'b1;
  wire [3:0]   adc_dco = 4'b0;
  wire [3:0]   adc_fco = 4'b0;
  wire [31:0]  adc_data = 32'b0;
  wire         adc_sclk, adc_sdio;
  wire [3:0]   adc_csb_n, adc_pdwn;
  wire         sram_clk, sram_ce_n, sram_we_n;
  wire [19:0]  sram_a;
  wire [35:0]  sram_dq;
  reg          usb_clk = 1'b0;
  reg          usb_txe_n = 1'b1;
  reg          usb_rxf_n = 1'b1;
  wire         usb_wr_n, usb_rd_n, usb_oe_n;
  wire [31:0]  usb_data;
  wire [1:0]   led;
  integer      errors = 0;
  integer      checks = 0;

  pullup (adc_sdio);
  always #12500 enc_clk = ~enc_clk;
  initial #1 rst_n = 1'b0;

  rx_top dut (
    .enc_clk(enc_clk), .rst_n(rst_n),
    .adc_dco(adc_dco), .adc_fco(adc_fco), .adc_data(adc_data), .adc_sclk(adc_sclk),
    .adc_sdio(adc_sdio), .adc_csb_n(adc_csb_n), .adc_pdwn(adc_pdwn),
    .line_sync(1'b0), .frame_sync(1'b0),
    .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq(sram_dq), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n),
    .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n), .led(led));

  // minimal bridge chip: sends one register read, takes the response
  always #5000 usb_clk = ~usb_clk;

  reg  [31:0] command [0:1];
  integer     sent = 0;
  integer     taken = 0;
  reg  [31:0] response [0:2];
  reg         host_drive = 1'b0;
  reg         host_ready = 1'b0;
  reg  [31:0] host_data;

  assign usb_data = host_drive ? host_data : 32'hzzzzzzzz;

  initial begin
    command[0] = 32'h5A200001;
    command[1] = 32'h00000000;
  end

  // Our outputs reach the bridge 3 ns after our clock edge, which leads
  // usb_clk by 1.25 ns here; without the delay the bridge would take each
  // of them one edge early.
  wire        wr_n_at_bridge, rd_n_at_bridge, oe_n_at_bridge;
  wire [31:0] data_at_bridge;

  assign #3000 wr_n_at_bridge = usb_wr_n;
  assign #3000 rd_n_at_bridge = usb_rd_n;
  assign #3000 oe_n_at_bridge = usb_oe_n;
  assign #3000 data_at_bridge = usb_data;

  always @(posedge usb_clk) begin
    if (!rd_n_at_bridge && !usb_rxf_n) sent = sent + 1;
    if (!wr_n_at_bridge && !usb_txe_n && taken < 3) begin
      response[taken] = data_at_bridge;
      taken = taken + 1;
    end
    #1500;
    host_drive = !oe_n_at_bridge;
    host_data  = (sent < 2) ? command[sent] : 32'h0;
    usb_rxf_n  = !(host_ready && sent < 2);
    usb_txe_n  = !host_ready;
  end


  // control outputs: strobes, selects, clocks and levels
  wire [39:0] control = {usb_wr_n, usb_rd_n, usb_oe_n, sram_ce_n, sram_we_n, sram_clk,
                         sram_a, adc_sclk, adc_csb_n, adc_pdwn, led};

  task check_outputs(input [8*24-1:0] when);
    begin
      checks = checks + 1;
      if (^control === 1'bx) begin
        errors = errors + 1;
        $display("%t ERROR unknown control output %s: %b", $time, when, control);
      end
      if (^usb_data === 1'bx && !(usb_data === 32'hzzzzzzzz)) begin
        errors = errors + 1;
        $display("%t ERROR usb_data partly unknown %s: %h", $time, when, usb_data);
      end
    end
  endtask

  integer    i;

  initial begin
    repeat (20) @(posedge enc_clk);
    rst_n = 1'b1;
    wait (led[0] === 1'b1);
    repeat (40) @(posedge enc_clk);
    // +bad shows the check an unknown strobe
    if ($test$plusargs("bad")) force usb_oe_n = 1'bx;
    check_outputs("after reset");
    host_ready = 1'b1;
    wait (taken == 3);
    if (response[0] !== 32'hA5200002 || response[1][31:24] !== 8'd0 || response[2] !== 32'h5258494D) begin
      errors = errors + 1;
      $display("%t ERROR ID read response %h %h %h", $time, response[0], response[1], response[2]);
    end
    for (i = 0; i < 200; i = i + 1) begin
      @(posedge enc_clk);
      check_outputs("during traffic");
    end
    if (checks == 0) errors = errors + 1;
    if (errors == 0) $display("FOURSTATE PASS: %0d checks", checks);
    else             $display("FOURSTATE FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000000;
    $display("FOURSTATE FAIL: time limit");
    $finish;
  end

endmodule
