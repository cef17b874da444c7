// cfg_cdc between unrelated clocks, with resets of each side alone and torn captures
`timescale 1ps / 1ps

module tb_cfg_cdc;

  parameter int PHASES = 40;

  localparam int WIDTH = 32;
  localparam logic [WIDTH-1:0] RESET_VALUE = 32'h0000_5A5A;

  // The source is a register with a reset value of its own, as a register
  // file is, and it differs from the destination's placeholder.
  localparam logic [WIDTH-1:0] SOURCE_RESET = 32'h0000_00F0;

  logic             src_clk = 1'b0;
  logic             dst_clk = 1'b0;
  logic             src_rst = 1'b0;
  logic             dst_rst = 1'b0;
  logic [WIDTH-1:0] src_data;
  logic [WIDTH-1:0] dst_data;
  logic             dst_valid;

  cfg_cdc #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) dut (
    .src_clk, .src_rst, .src_data, .dst_clk, .dst_rst, .dst_data, .dst_valid);

  // clocks
  int src_half = 4000;
  int dst_half = 6100;

  always begin
    #(src_half + $urandom_range(0, 200)) src_clk = ~src_clk;
  end

  always begin
    #(dst_half + $urandom_range(0, 200)) dst_clk = ~dst_clk;
  end

  // every value the source ever held at an edge out of reset
  logic [WIDTH-1:0] written [$];
  int  errors;
  int  checks;
  int  converged;
  int  torn;
  int  updates;
  bit  corrupt = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR %0t ps: %s", $time, what);
  endtask

  // source register, written only out of reset
  always @(posedge src_rst) src_data = SOURCE_RESET;

  always @(src_data)
    if (written.size() == 0 || written[$] !== src_data) written.push_back(src_data);

  // source resets that find a request on its way to the destination
  int src_resets, src_resets_in_flight;

  always @(posedge src_rst) begin
    src_resets++;
    if (dut.src_req != dut.dst_ack) src_resets_in_flight++;
  end

  function automatic bit was_written(input logic [WIDTH-1:0] value);
    foreach (written[i]) if (written[i] === value) return 1'b1;
    return 1'b0;
  endfunction

  // once valid, the output is a value that the source held
  logic [WIDTH-1:0] last_out = RESET_VALUE;

  always @(posedge dst_clk) begin
    checks++;
    if (dst_valid && !was_written(dst_data))
      fail($sformatf("dst_data %h was never held by the source", dst_data));
    if (dst_rst && dst_data !== RESET_VALUE)
      fail($sformatf("dst_data %h in reset, expected the reset value", dst_data));
    if (dst_data !== last_out) updates++;
    last_out = dst_data;
  end

  // valid from the first value taken after a destination reset until the next one
  bit valid_seen = 1'b0;

  always @(posedge dst_clk) begin
    if (dst_rst && dst_valid) fail("dst_valid in reset");
    if (!dst_valid && dst_data !== RESET_VALUE) fail($sformatf("dst_data %h without dst_valid", dst_data));
    if (valid_seen && !dst_valid && !dst_rst) fail("dst_valid fell without a reset");
    valid_seen = dst_valid && !dst_rst;
  end

  // A torn capture is modelled by overwriting the first capture after each
  // reset, since a zero-delay simulation always samples the bus whole.
  bit tear_next = 1'b0;

  always @(posedge dst_clk)
    if (tear_next && !dst_rst && !src_rst && dut.dst_req_sync != dut.dst_ack) begin
      tear_next = 1'b0;
      #1;
      force dut.capture = ~dut.hold ^ 32'h0102_0408;
      #1;
      release dut.capture;
      torn++;
    end

  // resets at random times, released on the own clock edge
  int src_hold = 4;
  int dst_hold = 4;

  always @(posedge src_clk)
    if (src_rst) begin
      if (src_hold > 0) src_hold--;
      else begin
        src_rst <= 1'b0;
        tear_next = 1'b1;
      end
    end

  always @(posedge dst_clk)
    if (dst_rst) begin
      if (dst_hold > 0) dst_hold--;
      else begin
        dst_rst <= 1'b0;
        tear_next = 1'b1;
      end
    end

  task automatic side_reset(input bit source);
    #($urandom_range(1, 2 * src_half) + 1);
    if (source) begin
      src_hold = $urandom_range(0, 5);
      src_rst  = 1'b1;
      wait (!src_rst);
    end else begin
      dst_hold = $urandom_range(0, 5);
      dst_rst  = 1'b1;
      wait (!dst_rst);
    end
  endtask

  // value changes in the first source cycle after a reset, too
  task automatic new_value();
    @(posedge src_clk);
    #1;
    if (!src_rst) src_data = $urandom;
  endtask

  // a value held long enough must arrive
  task automatic settle(input int phase);
    logic [WIDTH-1:0] want;
    @(posedge src_clk);
    #1;
    want = src_data;
    #(32 * (src_half + dst_half + 400));
    @(posedge dst_clk);
    if (corrupt && phase == 5) want = ~want;
    if (dst_data !== want) fail($sformatf("dst_data %h, source holds %h", dst_data, want));
    else converged++;
    if (dst_valid !== 1'b1) fail("dst_valid low after the value settled");
  endtask

  initial begin
    #1;
    src_rst = 1'b1;
    dst_rst = 1'b1;
    corrupt = $test$plusargs("corrupt");
    wait (!src_rst && !dst_rst);
    for (int phase = 0; phase < PHASES; phase++) begin
      src_half = $urandom_range(2000, 9000);
      dst_half = $urandom_range(2000, 9000);

      // bursts of changes, some every source cycle
      repeat ($urandom_range(1, 30)) begin
        new_value();
        repeat ($urandom_range(0, 1) * $urandom_range(0, 20)) @(posedge src_clk);
      end
      settle(phase);

      // reset one side while values change, then change in the first cycle after it
      fork
        side_reset(phase % 2 == 0);
        repeat ($urandom_range(5, 30)) new_value();
      join
      new_value();
      settle(phase);
    end

    $display("cfg_cdc: %0d checks, %0d output changes, %0d settled values, %0d torn captures injected, %0d values written",
             checks, updates, converged, torn, written.size());
    $display("cfg_cdc: %0d source resets, %0d with a request in flight", src_resets, src_resets_in_flight);
    if (converged != 2 * PHASES || torn < PHASES) fail("too few settled values or torn captures");
    if (src_resets_in_flight < PHASES / 8) fail("too few source resets with a request in flight");
    if (errors == 0) $display("PASS tb_cfg_cdc");
    else             $display("FAIL tb_cfg_cdc: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL tb_cfg_cdc: time limit");
    $fatal(1, "time limit");
  end

endmodule
