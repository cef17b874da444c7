// cfg_cdc from clk_ctrl into clk_dp: latency of a register write and whole values only
`timescale 1ps / 1ps

module tb_cfg_cdc_latency;

  // clk_dp period in ps, 8333 at grade 8 and 12500 at grade 7
  parameter int DST_PERIOD = 8333;
  // latency bound in ps, 8 clk_ctrl plus 14 clk_dp periods unless given
  parameter int BOUND = 8 * 20000 + 14 * DST_PERIOD;
  parameter int WRITES = 400;

  localparam int SRC_PERIOD = 20000;
  localparam int WIDTH = 29;

  logic             src_clk = 1'b0;
  logic             dst_clk = 1'b0;
  logic             src_rst = 1'b1;
  logic             dst_rst = 1'b1;
  logic [WIDTH-1:0] src_data = '0;
  logic [WIDTH-1:0] dst_data;
  logic             dst_valid;

  cfg_cdc #(.WIDTH(WIDTH)) dut (
    .src_clk, .src_rst, .src_data, .dst_clk, .dst_rst, .dst_data, .dst_valid);

  // The destination clock wanders by up to 40 ps a half period, so the
  // writes meet every phase of the handshake loop.
  always #(SRC_PERIOD / 2) src_clk = ~src_clk;

  initial begin
    #(DST_PERIOD / 3);
    forever #(DST_PERIOD / 2 + $urandom_range(0, 40)) dst_clk = ~dst_clk;
  end

  int errors = 0;
  logic [WIDTH-1:0] old_value, new_value;
  longint written_at;
  longint min_latency = -1, max_latency = 0;

  // every destination edge shows the old or the new value, never a mix
  always @(posedge dst_clk)
    if (!dst_rst && dst_valid && dst_data !== old_value && dst_data !== new_value) begin
      errors++;
      if (errors <= 10) $display("ERROR %0t: dst_data %h is neither %h nor %h", $time, dst_data, old_value, new_value);
    end

  initial begin
    repeat (4) @(posedge src_clk);
    src_rst = 1'b0;
    dst_rst = 1'b0;
    old_value = '0;
    new_value = '0;
    wait (dst_valid);

    for (int n = 0; n < WRITES; n++) begin
      longint latency;
      repeat ($urandom_range(1, 9)) @(posedge src_clk);
      written_at = $time;
      new_value = WIDTH'($urandom) ^ old_value ^ WIDTH'(1 << (n % WIDTH));
      src_data <= new_value;
      // +tear shows the whole-value check failing on a mixed output
      if (n == WRITES / 2 && $test$plusargs("tear")) begin
        @(posedge dst_clk);
        #1 force dut.dst_data = {old_value[WIDTH-1:16], new_value[15:0]};
        @(posedge dst_clk);
        #1 release dut.dst_data;
      end
      wait (dst_data === new_value);
      latency = $time - written_at;
      if (min_latency < 0 || latency < min_latency) min_latency = latency;
      if (latency > max_latency) max_latency = latency;
      if (latency > BOUND) begin
        errors++;
        if (errors <= 10) $display("ERROR write %0d: latency %0d ps above the bound of %0d ps", n, latency, BOUND);
      end
      old_value = new_value;
    end

    $display("cfg_cdc latency: %0d writes, %0d to %0d ps, bound %0d ps (clk_dp period %0d ps)",
             WRITES, min_latency, max_latency, BOUND, DST_PERIOD);
    if (errors == 0) $display("PASS tb_cfg_cdc_latency");
    else             $display("FAIL tb_cfg_cdc_latency: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    $display("FAIL tb_cfg_cdc_latency: time limit");
    $fatal(1, "time limit");
  end

endmodule
