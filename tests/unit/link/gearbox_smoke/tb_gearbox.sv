// Smoke test of link_gearbox with edge-aligned 120 and 80 MHz clocks
`timescale 1ps/1ps

module tb_gearbox;

  localparam int WIDTH = 388;

  logic clk_link = 1'b0;
  logic clk_dp = 1'b0;
  logic rst_link = 1'b1;
  logic rst_dp = 1'b1;

  // both clocks from one 25 ns period, rounded to the picosecond
  initial forever
    for (int k = 0; k < 6; k++) begin
      clk_link = (k % 2 == 0);
      #(((k + 1) * 25000) / 6 - (k * 25000) / 6);
    end

  initial forever
    for (int k = 0; k < 4; k++) begin
      clk_dp = (k % 2 == 0);
      #(6250);
    end

  // link-side slot grid and a payload that changes in the slot_first cycle
  logic [1:0]       slot_phase = 2'd2;
  logic [31:0]      slot_count = '0;
  logic [WIDTH-1:0] link_data = '0;
  logic             phase_zero_next;

  // Phase 0 starts at the edge that releases rst_link, where the gearbox's
  // load enables leave their reset value of 1.
  assign phase_zero_next = slot_phase == 2'd2;

  always @(posedge clk_link) begin
    slot_phase <= phase_zero_next ? 2'd0 : slot_phase + 1'b1;
    if (phase_zero_next) begin
      slot_count <= slot_count + 1;
      link_data  <= {WIDTH/32 + 1{slot_count + 32'd1 ^ 32'h5A5A_0F0F}};
    end
  end

  logic             dp_slot_first;
  logic [1:0]       dp_slot_phase;
  logic [31:0]      dp_slot_count;
  logic [WIDTH-1:0] dp_data;

  link_gearbox #(.FOLD(2), .WIDTH(WIDTH)) u_gearbox (
    .clk_link, .rst_link, .phase_zero_next, .phase_zero_far(phase_zero_next), .slot_count, .link_data,
    .clk_dp, .rst_dp, .dp_slot_first, .dp_slot_phase, .dp_slot_count, .dp_data);

  int errors = 0;
  int slots = 0;
  logic [31:0] last_count;
  logic        phase_zero_seen = 1'b0;

  // checks halfway through each datapath cycle
  always @(negedge clk_dp) if (!rst_dp) begin
    if (dp_slot_first) begin
      if (dp_slot_phase != 2'd0) errors++;
      if (dp_data != WIDTH'({WIDTH/32 + 1{dp_slot_count ^ 32'h5A5A_0F0F}})) begin
        errors++;
        if (errors < 10) $display("%0t ERROR payload of slot %0d", $time, dp_slot_count);
      end
      if (phase_zero_seen && dp_slot_count != last_count + 1) begin
        errors++;
        if (errors < 10) $display("%0t ERROR slot count %0d after %0d", $time, dp_slot_count, last_count);
      end
      // one slot of latency: the link grid is already one slot further on
      if (phase_zero_seen && slot_count != dp_slot_count + 1) begin
        errors++;
        if (errors < 10) $display("%0t ERROR latency, link slot %0d dp slot %0d", $time, slot_count, dp_slot_count);
      end
      last_count      <= dp_slot_count;
      phase_zero_seen <= 1'b1;
      slots++;
    end else if (dp_slot_phase != 2'd1) begin
      errors++;
    end
  end

  initial begin
    #(100000);
    rst_link = 1'b0;
    // the datapath side leaves reset three clk_dp edges later, as in rx_top
    repeat (3) @(posedge clk_dp);
    rst_dp   = 1'b0;
    #(100000000);
    if (slots < 3000) errors++;
    $display("slots %0d errors %0d", slots, errors);
    $display("RESULT %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
