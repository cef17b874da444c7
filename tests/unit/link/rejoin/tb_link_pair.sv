// Two converter links on one slot timer: drop and return, a slip and a cut change, of link A alone.
// At FOLD 2 the links feed the gearbox and the rejoin gates of the 80 MHz
// datapath, and every check is made there.
`timescale 1ps/1ps

module tb_link_pair;
  import rx_pkg::*;

  parameter int CUT_BITS = 38;
  parameter int FOLD = 3;

  localparam int LINE_SLOTS = 96;
  // run state to first presentable ring entry: plan at cycle 6, held
  // samples one slot later, ring distance at most 7
  localparam int RING_FILL_SLOTS = 10;
  localparam int LINKS = 2;

  // Clocks from one 25 ns encode period. The link clock leads every encode
  // edge by half a cycle, enc_ref is in phase with the encode clock and
  // clk_link_q trails the link clock by 2.08 ns, as PLL A makes them. The
  // 80 MHz datapath clock rises with the link edge that starts each slot.
  logic enc = 1'b0;
  logic enc_ref = 1'b0;
  logic clk_link = 1'b0;
  logic clk_link_q = 1'b0;
  logic clk_dp = 1'b0;

  initial begin
    #(25000);
    forever begin
      enc = 1'b1;
      enc_ref = 1'b1;
      #(12500);
      enc = 1'b0;
      enc_ref = 1'b0;
      #(12500);
    end
  end

  initial begin
    #(25000 - 4167);
    forever
      for (int k = 0; k < 6; k++) begin
        clk_link = (k % 2 == 0);
        #(((k + 1) * 25000) / 6 - (k * 25000) / 6);
      end
  end

  initial begin
    #(25000 - 4167);
    forever begin
      clk_dp = 1'b1;
      #(6250);
      clk_dp = 1'b0;
      #(6250);
    end
  end

  initial begin
    #(25000 - 4167 + 2083);
    forever
      for (int k = 0; k < 6; k++) begin
        clk_link_q = (k % 2 == 0);
        #(((k + 1) * 25000) / 6 - (k * 25000) / 6);
      end
  end

  // converters A and B
  logic [LINKS-1:0] power_down = '0;
  logic [LINKS-1:0] dco, fco;
  logic [LINKS-1:0][7:0] lanes;

  adc_model #(.OUT_DELAY_PS(2300)) u_adc_a (
    .enc, .power_down(power_down[0]), .test_mode(1'b0), .test_pattern(12'hB38),
    .dco(dco[0]), .fco(fco[0]), .data(lanes[0]));
  adc_model #(.OUT_DELAY_PS(2600)) u_adc_b (
    .enc, .power_down(power_down[1]), .test_mode(1'b0), .test_pattern(12'hB38),
    .dco(dco[1]), .fco(fco[1]), .data(lanes[1]));

  // design
  logic        rst_link = 1'b1;
  logic [6:0]  cut = 7'(CUT_BITS);
  logic [1:0]  slot_phase;
  logic        slot_first;
  logic        phase_zero_next, phase_zero_far;
  logic [31:0] slot_count;
  logic        phase_found, phase_error;
  logic        line_start;

  slot_timer #(.FOLD(FOLD)) u_slot (
    .clk_link, .rst_link, .enc_ref, .slot_phase, .slot_first, .phase_zero_next, .phase_zero_far, .slot_count, .phase_found,
    .phase_error);

  logic [LINKS-1:0][7:0][11:0] sample, sample_raw;
  logic [LINKS-1:0] live, clock_lost, returned, slip, window_error, train_done;
  logic [LINKS-1:0][3:0] state_code;

  // where the checks look: the link outputs, or the datapath at FOLD 2
  logic                        check_clk;
  logic                        check_first;
  logic                        check_line;
  logic [LINKS-1:0]            check_live;
  logic [LINKS-1:0][7:0][11:0] check_sample;
  int                          check_slots;

  if (FOLD == 3) begin : g_link_side
    assign line_start   = slot_first && (slot_count % LINE_SLOTS == 0);
    assign check_clk    = clk_link;
    assign check_first  = slot_first;
    assign check_line   = line_start;
    assign check_live   = live;
    assign check_sample = sample;
    assign check_slots  = 0;
  end else begin : g_datapath_side
    logic              rst_dp = 1'b1;
    logic              dp_slot_first;
    logic [1:0]        dp_slot_phase;
    logic [31:0]       dp_slot_count;
    logic [LINKS-1:0]  geared_live;
    logic [LINKS-1:0][7:0][11:0] geared_sample;

    always @(posedge clk_dp) rst_dp <= rst_link;

    logic [LINKS-1:0][96:0] link_word, geared_word;

    // ungated samples, gated again by link_join, as in rx_top
    for (genvar k = 0; k < LINKS; k++) begin : g_word
      assign link_word[k] = {live[k], sample_raw[k]};
      assign {geared_live[k], geared_sample[k]} = geared_word[k];
    end

    link_gearbox #(.FOLD(2), .LINKS(LINKS), .WIDTH(LINKS * 97)) u_gearbox (
      .clk_link, .rst_link, .phase_zero_next, .phase_zero_far, .slot_count, .link_data(link_word),
      .clk_dp, .rst_dp, .dp_slot_first, .dp_slot_phase, .dp_slot_count,
      .dp_data(geared_word));

    // the sequencer's line start, in the slot whose samples are sample 0
    assign line_start   = 1'b1;
    assign check_line   = dp_slot_first && (dp_slot_count % LINE_SLOTS == 0);
    assign check_clk    = clk_dp;
    assign check_first  = dp_slot_first;
    assign check_slots  = 1;

    for (genvar k = 0; k < LINKS; k++) begin : g_join
      link_join u_join (
        .clk_dp, .rst_dp, .slot_first(dp_slot_first), .line_start(check_line),
        .live_in(geared_live[k]), .sample_in(geared_sample[k]),
        .live(check_live[k]), .sample(check_sample[k]));
    end
  end

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    /* verilator lint_off PINCONNECTEMPTY */
    link_rx #(.INDEX(k), .ECLK_INDEX(k)) u_link (
      .clk_link, .clk_link_q, .rst_link, .dco(dco[k]), .fco(fco[k]), .data(lanes[k]),
      .slot_first, .slot_phase, .line_start, .enable(1'b1), .train_start(1'b0), .cut_bits(cut),
      .sample(sample[k]), .sample_raw(sample_raw[k]), .live(live[k]), .clock_lost(clock_lost[k]),
      .returned(returned[k]),
      .slip(slip[k]), .window_error(window_error[k]), .train_done(train_done[k]),
      .state_code(state_code[k]), .frame_position(), .word_slipped(), .trained(), .train_error(),
      .lane_tap(), .lane_offset());
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // checks
  int checks = 0;
  int failures = 0;
  string flip;
  string test;

  task automatic eq(input string name, input longint got, input longint want);
    bit pass = (got == want);
    checks++;
    if (flip == name) pass = !pass;
    if (!pass) begin
      failures++;
      $display("CHECK FAIL %s: got %0d, want %s%0d (t=%0t)", name, got, flip == name ? "not " : "", want, $time);
    end
  endtask

  task automatic ok(input string name, input bit cond);
    eq(name, longint'(cond), 1);
  endtask

  // Every slot, at the edge that ends its first cycle: a live link presents
  // the conversion of encode edge s - CONV_LATENCY - LINK_LATENCY_SLOTS on
  // every channel, a blanked one zeros. The datapath sees it a slot later.
  int shift [LINKS] = '{0, 0};
  int live_slots [LINKS] = '{0, 0};
  int dark_slots [LINKS] = '{0, 0};
  int wrong [LINKS] = '{0, 0};
  int blank_wrong [LINKS] = '{0, 0};
  int rise_outside [LINKS] = '{0, 0};
  int mid_slot_change [LINKS] = '{0, 0};
  int events [LINKS][4];
  time rise_time [LINKS][$];
  time fall_time [LINKS][$];
  logic [LINKS-1:0] live_seen = '0;
  logic first_seen = 0, line_seen = 0;
  bit checking = 0;

  initial foreach (events[k, e]) events[k][e] = 0;

  // when each link last entered the run state
  time run_entry [LINKS] = '{0, 0};
  logic [LINKS-1:0] in_run = '0;
  always @(posedge clk_link) for (int k = 0; k < LINKS; k++) begin
    if (state_code[k] == 4'd8 && !in_run[k]) run_entry[k] = $time;
    in_run[k] <= state_code[k] == 4'd8;
  end

  always @(posedge clk_link) if (!rst_link)
    for (int k = 0; k < LINKS; k++) begin
      if (clock_lost[k])   events[k][0]++;
      if (returned[k])     events[k][1]++;
      if (slip[k])         events[k][2]++;
      if (window_error[k]) events[k][3]++;
    end

  always @(posedge check_clk) if (!rst_link) begin
    if (check_first) begin
      int unsigned want = u_adc_a.conversion - 1 - 16 - LINK_LATENCY_SLOTS - check_slots;
      for (int k = 0; k < LINKS; k++) begin
        if (check_live[k] && !live_seen[k]) begin
          rise_time[k].push_back($time);
          if (!check_line) rise_outside[k]++;
        end
        if (!check_live[k] && live_seen[k]) fall_time[k].push_back($time);
        if (check_live[k]) begin
          live_slots[k]++;
          for (int d = 0; d < 8; d++)
            if (check_sample[k][d] != {3'(d), 9'(want - shift[k])}) begin
              wrong[k]++;
              if (wrong[k] < 4 && checking)
                $display("%0t link %0d channel %0d sample %h, want %h", $time, k, d, check_sample[k][d], {3'(d), 9'(want - shift[k])});
            end
        end else begin
          dark_slots[k]++;
          if (check_sample[k] != '0) blank_wrong[k]++;
        end
      end
      live_seen <= check_live;
    end else if (check_live != live_seen) begin
      for (int k = 0; k < LINKS; k++) if (check_live[k] != live_seen[k]) mid_slot_change[k]++;
    end
  end

  task automatic wait_slots(input int n);
    repeat (n) @(posedge clk_link iff slot_first);
  endtask

  task automatic wait_live(input int k, input int limit_slots);
    int waited = 0;
    while (!check_live[k] && waited < limit_slots) begin
      @(posedge clk_link iff slot_first);
      waited++;
    end
  endtask

  task automatic report(input string step);
    $display("%0t %-14s live %b states %0d %0d, live slots %0d %0d, events A %0d %0d %0d %0d B %0d %0d %0d %0d",
             $time, step, check_live, state_code[0], state_code[1], live_slots[0], live_slots[1],
             events[0][0], events[0][1], events[0][2], events[0][3],
             events[1][0], events[1][1], events[1][2], events[1][3]);
  endtask

  // reset the counts that a step looks at
  int base_events [LINKS][4];
  int base_wrong [LINKS];
  int base_dark [LINKS];

  task automatic mark();
    base_events = events;
    base_wrong = wrong;
    base_dark = dark_slots;
  endtask

  task automatic expect_b_untouched(input string name);
    eq({name, ": link B live in every slot"}, dark_slots[1] - base_dark[1], 0);
    eq({name, ": link B samples"}, wrong[1] - base_wrong[1], 0);
    eq({name, ": link B events"}, events[1][0] + events[1][1] + events[1][2] + events[1][3] -
                                  base_events[1][0] - base_events[1][1] - base_events[1][2] - base_events[1][3], 0);
  endtask

  task automatic bring_up();
    #(200000);
    rst_link = 1'b0;
    wait_live(0, 4000);
    wait_live(1, 4000);
    report("aligned");
    ok("link A live after start", check_live[0]);
    ok("link B live after start", check_live[1]);
    wait_slots(2 * LINE_SLOTS);
    checking = 1;
    wrong = '{0, 0};
    ok("start: both links live", check_live == 2'b11);
  endtask

  task automatic run_drop_return();
    time return_time;
    int b_before;
    bring_up();

    // converter A powered down: only link A blanks
    mark();
    b_before = live_slots[1];
    power_down[0] = 1'b1;
    wait_slots(400);
    report("powered down");
    eq("clock loss on A once", events[0][0] - base_events[0][0], 1);
    eq("A blanked", check_live[0], 0);
    eq("A samples while blanked", blank_wrong[0], 0);
    eq("B live in every slot", live_slots[1] - b_before, 400);
    expect_b_untouched("drop");

    // converter back: A realigns and rejoins at a line start
    mark();
    b_before = live_slots[1];
    power_down[0] = 1'b0;
    return_time = $time;
    wait_live(0, 4000);
    wait_slots(1);
    report("returned");
    ok("A live again", check_live[0]);
    eq("return reported once", events[0][1] - base_events[0][1], 1);
    ok("A rose after the clock returned",
       rise_time[0].size() != 0 && rise_time[0][rise_time[0].size() - 1] > return_time);
    ok("A rejoined at the first line start after its realignment",
       rise_time[0].size() != 0 && rise_time[0][rise_time[0].size() - 1] - run_entry[0] <= (LINE_SLOTS + RING_FILL_SLOTS) * 25000);
    wait_slots(3 * LINE_SLOTS);
    eq("A samples after the return", wrong[0] - base_wrong[0], 0);
    expect_b_untouched("return");
    eq("no other events on A", events[0][2] + events[0][3] - base_events[0][2] - base_events[0][3], 0);
  endtask

  task automatic run_slip();
    int b_before;
    bring_up();
    mark();
    b_before = live_slots[1];
    u_adc_a.slip_bit();
    wait_slots(40);
    report("slipped");
    eq("slip on A once", events[0][2] - base_events[0][2], 1);
    eq("no clock loss on A", events[0][0] - base_events[0][0], 0);
    eq("A blanked after the slip", check_live[0], 0);
    wait_live(0, 4000);
    wait_slots(1);
    report("realigned");
    ok("A live again", check_live[0]);
    ok("A rejoined at the first line start after its realignment",
       rise_time[0].size() != 0 && rise_time[0][rise_time[0].size() - 1] - run_entry[0] <= (LINE_SLOTS + RING_FILL_SLOTS) * 25000);
    wait_slots(3 * LINE_SLOTS);
    eq("A samples after realignment", wrong[0] - base_wrong[0], 0);
    expect_b_untouched("slip");
  endtask

  // A new cut leaves both running links alone. Link A, restarted by a
  // power-down, aligns with it: 12 bits less assign every frame to the next
  // encode edge, so A then presents each conversion one slot later.
  task automatic run_cut();
    bring_up();
    mark();
    cut = 7'(CUT_BITS - 12);
    wait_slots(400);
    report("cut changed");
    eq("no events on A after the cut change", events[0][0] + events[0][1] + events[0][2] + events[0][3] -
       base_events[0][0] - base_events[0][1] - base_events[0][2] - base_events[0][3], 0);
    eq("A live after the cut change", dark_slots[0] - base_dark[0], 0);
    eq("A samples after the cut change", wrong[0] - base_wrong[0], 0);
    expect_b_untouched("cut change");

    mark();
    power_down[0] = 1'b1;
    wait_slots(400);
    shift[0] = 1;
    power_down[0] = 1'b0;
    wait_live(0, 4000);
    wait_slots(3 * LINE_SLOTS);
    report("restarted");
    ok("A live with the new cut", check_live[0]);
    eq("A one conversion later with the new cut", wrong[0] - base_wrong[0], 0);
    eq("no window error on A", events[0][3] - base_events[0][3], 0);
    expect_b_untouched("restart with the new cut");
  endtask

  initial begin
    if (!$value$plusargs("flip=%s", flip)) flip = "";
    if (!$value$plusargs("test=%s", test)) test = "drop_return";
    case (test)
      "drop_return": run_drop_return();
      "slip":        run_slip();
      "cut":         run_cut();
      default: begin
        failures++;
        $display("ERROR unknown test %s", test);
      end
    endcase
    // rules over the whole run
    for (int k = 0; k < LINKS; k++) begin
      eq($sformatf("link %0d live rose only at a line start", k), rise_outside[k], 0);
      eq($sformatf("link %0d live changed only at a slot boundary", k), mid_slot_change[k], 0);
      eq($sformatf("link %0d zeros while blanked", k), blank_wrong[k], 0);
      eq($sformatf("link %0d samples while live", k), wrong[k], 0);
      eq($sformatf("link %0d window errors", k), events[k][3], 0);
    end
    eq("slot phase errors", phase_error, 0);
    if (failures == 0) $display("RESULT PASS checks=%0d", checks);
    else               $display("RESULT FAIL checks=%0d failures=%0d", checks, failures);
    $finish;
  end

  initial begin
    int limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 600;
    #(longint'(limit_us) * 1000000);
    report("time limit");
    $display("RESULT FAIL time limit of %0d us", limit_us);
    $finish;
  end

endmodule
