// cfg_cdc with the source reset asserted at every phase around a load, and
// the held value left as a bitwise mix of its two candidates when the reset
// lands in the setup window of the load edge
`timescale 1ps / 1ps

module tb_cfg_cdc_reset;

  parameter int SETUP_PS = 300;
  parameter int CYCLES   = 8;

  localparam int WIDTH = 32;
  localparam logic [WIDTH-1:0] RESET_VALUE  = 32'h0000_5A5A;
  localparam logic [WIDTH-1:0] SOURCE_RESET = 32'h0000_00F0;

  logic             src_clk = 1'b0;
  logic             dst_clk = 1'b0;
  logic             src_rst = 1'b0;
  logic             dst_rst = 1'b0;
  logic [WIDTH-1:0] src_data = SOURCE_RESET;
  logic [WIDTH-1:0] dst_data;
  logic             dst_valid;

  cfg_cdc #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) dut (
    .src_clk, .src_rst, .src_data, .dst_clk, .dst_rst, .dst_data, .dst_valid);

  // Clocks without jitter, so that the next source edge is known when the
  // reset is asserted.
  int      src_half = 10000;
  int      dst_half = 4167;
  realtime src_rise_at;

  always begin
    src_rise_at = $realtime + src_half;
    #(src_half) src_clk = 1'b1;
    #(src_half) src_clk = 1'b0;
  end

  always begin
    #(dst_half) dst_clk = ~dst_clk;
  end

  function automatic realtime next_src_rise();
    return src_clk ? src_rise_at + 2 * src_half : src_rise_at;
  endfunction

  int  errors;
  int  trials;
  int  in_window;
  int  mixes;
  int  mixes_captured;
  int  skewed;
  int  settled;
  bit  corrupt = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR %0t ps: %s", $time, what);
  endtask

  // every value the source held at an edge, and every mix made
  logic [WIDTH-1:0] written [$];
  logic [WIDTH-1:0] mixed [$];

  always @(src_data)
    if (written.size() == 0 || written[$] !== src_data) written.push_back(src_data);

  function automatic bit was_written(input logic [WIDTH-1:0] value);
    foreach (written[i]) if (written[i] === value) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit was_mixed(input logic [WIDTH-1:0] value);
    foreach (mixed[i]) if (mixed[i] === value) return 1'b1;
    return 1'b0;
  endfunction

  // forced values
  logic [WIDTH-1:0] mix;
  logic [WIDTH-1:0] sampled;

  // held value history, for the destination's per-bit capture delay
  realtime          hold_time [$];
  logic [WIDTH-1:0] hold_value [$];

  always @(dut.hold) begin
    hold_time.push_back($realtime);
    hold_value.push_back(dut.hold);
  end

  // The capture is routed within two destination periods, the bound of the
  // crossing check for handshake data, so each bit takes the held value as
  // it was up to that long before the edge.
  always @(posedge dst_clk) begin
    logic [WIDTH-1:0] value;
    realtime          now;
    realtime          at;
    bit               taking;
    taking = !dst_rst && dut.dst_req_sync != dut.dst_ack;
    now = $realtime;
    sampled = dut.hold;
    for (int b = 0; b < WIDTH; b++) begin
      at = now - $urandom_range(0, 4 * dst_half - 400);
      for (int i = hold_time.size() - 1; i >= 0; i--)
        if (hold_time[i] < at) begin
          value = hold_value[i];
          sampled[b] = value[b];
          break;
        end
    end
    while (hold_time.size() > 1 && hold_time[1] < now - 8 * dst_half) begin
      void'(hold_time.pop_front());
      void'(hold_value.pop_front());
    end
    if (taking) begin
      #1;
      if (sampled !== dut.capture) skewed++;
      force dut.capture = sampled;
      #1;
      release dut.capture;
      if (was_mixed(dut.capture)) mixes_captured++;
    end
  end

  // once valid, the output is a value the source held
  always @(posedge dst_clk) begin
    if ($isunknown(dst_data) || $isunknown(dst_valid)) fail("output unknown");
    if (dst_valid && !was_written(dst_data)) begin
      if (was_mixed(dst_data)) fail($sformatf("dst_data %h is a mix made at a source reset", dst_data));
      else fail($sformatf("dst_data %h was never held by the source", dst_data));
    end
  end

  // Assert the source reset, with the source register taking its reset
  // value at once. Within the setup window of the next edge, each bit of the
  // held value ends as the value it would have loaded without the reset or
  // as the one it loads in the reset.
  task automatic source_reset(input int hold_cycles);
    realtime          edge_at;
    logic [WIDTH-1:0] would;
    logic [WIDTH-1:0] mask;
    bit               window;
    edge_at = next_src_rise();
    window = edge_at - $realtime < SETUP_PS;
    would = (dut.src_ack_sync == dut.src_req) ? src_data : dut.hold;
    src_rst = 1'b1;
    src_data = SOURCE_RESET;
    if (window) begin
      in_window++;
      @(posedge src_clk);
      #1;
      mask = $urandom;
      mix = (would & mask) | (dut.hold & ~mask);
      if (mix !== would && mix !== dut.hold) begin
        mixes++;
        mixed.push_back(mix);
      end
      force dut.hold = mix;
      #1;
      // A bad input keeps the mix through the end of the reset, so that it
      // is captured twice.
      if (!corrupt) release dut.hold;
    end
    repeat (hold_cycles) @(posedge src_clk);
    src_rst <= 1'b0;
    if (corrupt && window) begin
      repeat (60) @(posedge dst_clk);
      release dut.hold;
    end
  endtask

  // a value held long enough must arrive
  task automatic settle();
    @(posedge src_clk);
    #(40 * (2 * src_half + 2 * dst_half));
    @(posedge dst_clk);
    if (dst_data !== src_data || dst_valid !== 1'b1)
      fail($sformatf("dst_data %h valid %b, source holds %h", dst_data, dst_valid, src_data));
    else settled++;
  endtask

  // source edges that load the held value
  task automatic wait_load();
    logic request;
    do begin
      request = dut.src_req;
      @(posedge src_clk);
      #1;
    end while (dut.src_req === request);
  endtask

  // One trial: a new value, then after the next load a second one, so that
  // the held value, the source and the reset value all differ. The reset
  // falls c cycles and a fraction of a cycle after that load, or, with a
  // negative offset, that far ahead of the first load edge from cycle c on.
  task automatic trial(input int c, input int offset);
    @(posedge src_clk);
    #1;
    src_data = $urandom;
    wait_load();
    src_data = $urandom;
    if (offset >= 0) #(c * 2 * src_half + offset - 1);
    else begin
      repeat (c) @(posedge src_clk);
      #1;
      while (dut.src_ack_sync != dut.src_req) begin
        @(posedge src_clk);
        #1;
      end
      #(next_src_rise() - $realtime + offset);
    end
    trials++;
    source_reset($urandom_range(3, 5));
    if ($urandom_range(0, 1)) begin
      @(posedge src_clk);
      #1;
      src_data = $urandom;
    end
    settle();
  endtask

  int configs [4][2] = '{'{10000, 4167}, '{4167, 10000}, '{3750, 10000}, '{10000, 6250}};
  int offsets [$];

  initial begin
    corrupt = $test$plusargs("corrupt");
    written.push_back(SOURCE_RESET);
    #1;
    src_rst = 1'b1;
    dst_rst = 1'b1;
    #100000;
    @(posedge src_clk);
    src_rst <= 1'b0;
    @(posedge dst_clk);
    dst_rst <= 1'b0;
    settle();

    foreach (configs[k]) begin
      src_half = configs[k][0];
      dst_half = configs[k][1];
      offsets = {};
      for (int s = 0; s < 16; s++) offsets.push_back(1 + s * 2 * src_half / 16);
      for (int s = 0; s < 4; s++) offsets.push_back(-40 - s * SETUP_PS / 4);
      for (int c = 0; c < CYCLES; c++)
        foreach (offsets[i]) trial(c, offsets[i]);
    end

    $display("cfg_cdc_reset: %0d source resets, %0d in a setup window, %0d mixes made, %0d captures of a mix, %0d skewed captures, %0d settled values",
             trials, in_window, mixes, mixes_captured, skewed, settled);
    if (in_window < trials / 5 || mixes < in_window / 2 || mixes_captured == 0 || settled != trials + 1)
      fail("too few resets in a setup window, mixes, captured mixes or settled values");
    if (errors == 0) $display("PASS tb_cfg_cdc_reset");
    else             $display("FAIL tb_cfg_cdc_reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("FAIL tb_cfg_cdc_reset: time limit");
    $fatal(1, "time limit");
  end

endmodule
