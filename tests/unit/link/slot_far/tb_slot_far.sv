// Slot timer at FOLD 2: the far copy of phase_zero_next against the near one
// while the encode reference jumps. +bad forces phase 3 for one cycle, which
// the slot timer's own check must report.
`timescale 1ps/1ps

module tb_slot_far;

  logic clk_link = 1'b0;
  logic rst_link = 1'b1;
  logic enc_ref = 1'b0;

  always #4167 clk_link = !clk_link;

  logic [1:0]  slot_phase;
  logic        slot_first, phase_zero_next, phase_zero_far;
  logic [31:0] slot_count;
  logic        phase_found, phase_error;

  slot_timer #(.FOLD(2)) u_slot (
    .clk_link, .rst_link, .enc_ref, .slot_phase, .slot_first, .phase_zero_next, .phase_zero_far,
    .slot_count, .phase_found, .phase_error);

  // 40 MHz reference; one half period in eight is drawn at random
  int unsigned seed = 1;
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    forever begin
      #(($urandom % 8 == 0) ? 2000 + $urandom % 38000 : 12500);
      enc_ref = !enc_ref;
    end
  end

  int checks = 0;
  int errors = 0;
  int resyncs = 0;
  int zeros = 0;
  logic [1:0] phase_q = 2'd0;

  always @(posedge clk_link) if (!rst_link) begin
    checks++;
    if (phase_zero_far != phase_zero_next) begin
      errors++;
      $display("CHECK FAIL t=%0t far %b next %b phase %0d", $time, phase_zero_far, phase_zero_next, slot_phase);
    end
    if (slot_phase == 2'd0 && phase_q != 2'd2) resyncs++;
    if (phase_zero_next) zeros++;
    phase_q <= slot_phase;
  end

  initial begin
    repeat (4) @(posedge clk_link);
    rst_link = 1'b0;
    if ($test$plusargs("bad")) begin
      repeat (1000) @(posedge clk_link);
      force u_slot.slot_phase = 2'd3;
      @(posedge clk_link);
      #1000 release u_slot.slot_phase;
    end
    repeat (200000) @(posedge clk_link);
    $display("zeros %0d resyncs %0d", zeros, resyncs);
    if (resyncs < 100) begin
      errors++;
      $display("CHECK FAIL only %0d resyncs", resyncs);
    end
    if (errors == 0) $display("RESULT PASS checks=%0d", checks);
    else             $display("RESULT FAIL errors=%0d", errors);
    $finish;
  end

endmodule
