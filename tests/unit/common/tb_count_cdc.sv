// count_cdc between unrelated clocks: exact counts under bursts, destination resets and skewed bits
`timescale 1ps / 1ps

module tb_count_cdc;

  parameter int PHASES = 40;
  parameter int WIDTH  = 16;
  parameter int GAP    = 8;

  logic             src_clk = 1'b0;
  logic             dst_clk = 1'b0;
  logic             dst_rst = 1'b0;
  logic             src_pulse = 1'b0;
  logic [WIDTH-1:0] dst_count;

  count_cdc #(.WIDTH(WIDTH), .GAP(GAP)) dut (.src_clk, .src_pulse, .dst_clk, .dst_rst, .dst_count);

  // clocks
  int src_half = 4000;
  int dst_half = 6100;

  always begin
    #(src_half + $urandom_range(0, 200)) src_clk = ~src_clk;
  end

  always begin
    #(dst_half + $urandom_range(0, 200)) dst_clk = ~dst_clk;
  end

  int errors;
  int sent;
  int settled;
  int skewed;
  int saturated;
  longint expected;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR %0t ps: %s", $time, what);
  endtask

  // reference count: every event taken out of the source side's reset
  always @(posedge src_clk) begin
    if (dut.src_side_rst) expected = 0;
    else if (src_pulse) begin
      sent++;
      if (expected < (64'd1 << WIDTH) - 1) expected++;
      else saturated++;
    end
  end

  // Gray bus history, so that each synchronizer bit can be sampled as it
  // was up to one destination period earlier
  realtime          gray_time [$];
  logic [WIDTH-1:0] gray_value [$];

  initial begin
    gray_time.push_back(0);
    gray_value.push_back('0);
  end

  always @(dut.shown_gray) begin
    gray_time.push_back($realtime);
    gray_value.push_back(dut.shown_gray);
  end

  // Each bit of the capture takes the bus as it was a random routed delay
  // of up to one destination period before the edge, the bound that the
  // crossing check holds a synchronizer input to.
  always @(posedge dst_clk) begin
    logic [WIDTH-1:0] sampled;
    logic [WIDTH-1:0] value;
    realtime          now;
    realtime          at;
    now = $realtime;
    sampled = dut.shown_gray;
    for (int b = 0; b < WIDTH; b++) begin
      at = now - $urandom_range(0, 2 * dst_half);
      for (int i = gray_time.size() - 1; i >= 0; i--)
        if (gray_time[i] < at) begin
          value = gray_value[i];
          sampled[b] = value[b];
          break;
        end
    end
    while (gray_time.size() > 1 && gray_time[1] < now - 4 * dst_half) begin
      void'(gray_time.pop_front());
      void'(gray_value.pop_front());
    end
    if (!dst_rst) begin
      #1;
      if (sampled !== dut.u_sync.meta) skewed++;
      force dut.u_sync.meta = sampled;
      #1;
      release dut.u_sync.meta;
    end
  end

  // the count read never runs ahead of the events, never goes back and
  // is never unknown
  logic [WIDTH-1:0] last_count = '0;

  always @(posedge dst_clk) begin
    if ($isunknown(dst_count)) fail("dst_count unknown");
    else if (dst_rst) begin
      if (dst_count !== '0) fail($sformatf("dst_count %0d in reset", dst_count));
    end else begin
      if (dst_count < last_count) fail($sformatf("dst_count went back from %0d to %0d", last_count, dst_count));
      if (longint'(dst_count) > expected)
        fail($sformatf("dst_count %0d ahead of %0d events", dst_count, expected));
    end
    last_count = dst_rst ? '0 : dst_count;
  end

  // events in bursts, some in every source cycle
  task automatic events(input int count, input int spacing);
    repeat (count) begin
      @(posedge src_clk);
      src_pulse <= 1'b1;
      @(posedge src_clk);
      src_pulse <= 1'b0;
      repeat (spacing) @(posedge src_clk);
    end
  endtask

  task automatic burst();
    @(posedge src_clk);
    src_pulse <= 1'b1;
    repeat ($urandom_range(2, 40)) @(posedge src_clk);
    src_pulse <= 1'b0;
  endtask

  // Once the source is quiet, the count must arrive whole. Steps not yet
  // published leave GAP source cycles each.
  task automatic settle();
    longint pending;
    pending = expected - longint'(dut.shown);
    repeat (GAP * (pending + 2) + 4) @(posedge src_clk);
    repeat (4) @(posedge dst_clk);
    if (longint'(dst_count) != expected) fail($sformatf("dst_count %0d, %0d events counted", dst_count, expected));
    else settled++;
  endtask

  task automatic destination_reset();
    #($urandom_range(1, 2 * dst_half));
    dst_rst = 1'b1;
    repeat ($urandom_range(1, 6)) @(posedge dst_clk);
    dst_rst <= 1'b0;
  endtask

  initial begin
    #1;
    dst_rst = 1'b1;
    repeat (6) @(posedge dst_clk);
    dst_rst <= 1'b0;
    repeat (6) @(posedge src_clk);

    for (int phase = 0; phase < PHASES; phase++) begin
      src_half = $urandom_range(2000, 9000);
      dst_half = $urandom_range(2000, 9000);

      events($urandom_range(1, 20), $urandom_range(0, 3) * $urandom_range(0, 12));
      burst();
      settle();

      // reset in mid-traffic, with an event in the first source cycle after it
      fork
        destination_reset();
        events($urandom_range(1, 10), $urandom_range(0, 6));
      join
      events(1, 0);
      settle();
      wait (!dut.src_side_rst);
      events(1, 0);
      settle();
    end

    // saturation at the top of the count
    if (WIDTH <= 8) begin
      events((1 << WIDTH) + 10, 0);
      settle();
      if (dst_count !== '1) fail($sformatf("dst_count %0d, expected saturation", dst_count));
    end

    $display("count_cdc: %0d events, %0d settled counts, %0d skewed captures, %0d events past saturation",
             sent, settled, skewed, saturated);
    if (settled != 3 * PHASES + (WIDTH <= 8)) fail("too few settled counts");
    if (skewed < PHASES) fail("too few skewed captures");
    if (WIDTH <= 8 && saturated == 0) fail("saturation not reached");
    if (errors == 0) $display("PASS tb_count_cdc");
    else             $display("FAIL tb_count_cdc: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd4_000_000_000);
    $display("FAIL tb_count_cdc: time limit");
    $fatal(1, "time limit");
  end

endmodule
