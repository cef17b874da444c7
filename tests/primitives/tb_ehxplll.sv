`timescale 1ps/1ps
// EHXPLLL model: lock, exact frequency against CLKI, output phases, loss and return of CLKI.
module tb_ehxplll;

  logic bad;
  int   errors = 0;

  // encode clock 40 MHz and bridge clock 100 MHz, stoppable
  logic enc = 1'b0, usb = 1'b0, enc_run = 1'b1;
  int   enc_half = 12500;

  initial begin
    bad = $test$plusargs("bad");
    if (bad)
      enc_half = 25000;
  end

  always begin
    #(enc_half);
    if (enc_run)
      enc = !enc;
  end

  always #5000 usb = !usb;

  // PLL A as in the clock plan: CLKOS is the compared output
  logic link, enc_ref, dp80, link_q, lock_a, fb_a;
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OS"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(4),   .CLKOP_CPHASE(5),   .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(12),  .CLKOS_CPHASE(11),  .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6),  .CLKOS2_CPHASE(7),  .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(4),  .CLKOS3_CPHASE(6),  .CLKOS3_FPHASE(0)
  ) u_pll_a (
    .CLKI(enc), .CLKFB(fb_a), .CLKINTFB(fb_a),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(link), .CLKOS(enc_ref), .CLKOS2(dp80), .CLKOS3(link_q),
    .LOCK(lock_a), .INTLOCK(), .REFCLK()
  );

  // PLL B: SRAM clock, forward phase 5.0 ns, capture phase 0.469 ns, control 50 MHz
  logic sram, fwd, cap, ctrl, lock_b;
  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(10), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(6),   .CLKOP_CPHASE(5),   .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(6),   .CLKOS_CPHASE(9),   .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6),  .CLKOS2_CPHASE(5),  .CLKOS2_FPHASE(3),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(16), .CLKOS3_CPHASE(15), .CLKOS3_FPHASE(0)
  ) u_pll_b (
    .CLKI(enc), .CLKFB(sram), .CLKINTFB(),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sram), .CLKOS(fwd), .CLKOS2(cap), .CLKOS3(ctrl),
    .LOCK(lock_b), .INTLOCK(), .REFCLK()
  );

  // PLL C: fed back from CLKOP, the bridge clock on CLKOS 1.25 ns ahead
  logic bridge_fb, bridge, lock_c;
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(4), .CLKOS_FPHASE(2)
  ) u_pll_c (
    .CLKI(usb), .CLKFB(bridge_fb), .CLKINTFB(),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(bridge_fb), .CLKOS(bridge), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_c), .INTLOCK(), .REFCLK()
  );

  // last rising edge of each clock
  time t_enc, t_usb, t_link, t_ref, t_dp80, t_link_q, t_sram, t_fwd, t_cap, t_ctrl, t_bridge, t_bridge_fb;
  always @(posedge enc)     t_enc    = $time;
  always @(posedge usb)     t_usb    = $time;
  always @(posedge link)    t_link   = $time;
  always @(posedge enc_ref) t_ref    = $time;
  always @(posedge dp80)    t_dp80   = $time;
  always @(posedge link_q)  t_link_q = $time;
  always @(posedge sram)    t_sram   = $time;
  always @(posedge fwd)     t_fwd    = $time;
  always @(posedge cap)     t_cap    = $time;
  always @(posedge ctrl)    t_ctrl   = $time;
  always @(posedge bridge)  t_bridge = $time;
  always @(posedge bridge_fb) t_bridge_fb = $time;

  task automatic expect_near(input string what, input longint got, input longint want, input int tol);
    if (got < want - tol || got > want + tol) begin
      errors++;
      if (errors < 20)
        $display("ERROR %0t: %s is %0d ps, expected %0d +- %0d", $time, what, got, want, tol);
    end
  endtask

  // every cycle period after lock, and the span over the whole window against CLKI
  logic measure = 1'b0;
  int   period_errors;

  period_check #(.NUM(25000), .DEN(3), .NAME("clk_link"))   u_p_link   (.clk(link),    .measure, .errors());
  period_check #(.NUM(25000), .DEN(1), .NAME("enc_ref"))    u_p_ref    (.clk(enc_ref), .measure, .errors());
  period_check #(.NUM(7500),  .DEN(1), .NAME("clk_sram"))   u_p_sram   (.clk(sram),    .measure, .errors());
  period_check #(.NUM(20000), .DEN(1), .NAME("clk_ctrl"))   u_p_ctrl   (.clk(ctrl),    .measure, .errors());
  period_check #(.NUM(10000), .DEN(1), .NAME("clk_bridge")) u_p_bridge (.clk(bridge),  .measure, .errors());
  period_check #(.NUM(10000), .DEN(1), .NAME("PLL C CLKOP")) u_p_bridge_fb (.clk(bridge_fb), .measure, .errors());
  period_check #(.NUM(12500), .DEN(1), .NAME("clk_dp80"))   u_p_dp80   (.clk(dp80),    .measure, .errors());

  assign period_errors = u_p_link.errors + u_p_ref.errors + u_p_sram.errors + u_p_ctrl.errors +
                         u_p_bridge.errors + u_p_bridge_fb.errors + u_p_dp80.errors;

  initial begin
    #1;
    fork
      begin
        wait (lock_a && lock_b && lock_c);
      end
      begin
        #2000000;
        errors++;
        $display("ERROR: no lock within 2 us (A %b, B %b, C %b)", lock_a, lock_b, lock_c);
      end
    join_any
    disable fork;

    if (errors == 0) begin
      // periods over 1,200 encode periods (30 us)
      @(posedge enc);
      measure = 1'b1;
      #30000000;
      @(posedge enc);
      #1;
      measure = 1'b0;
      #1;
      errors += period_errors;

      // phases: CLKI alignment, reference after the link edge, SRAM phases
      repeat (50) begin
        @(posedge enc);
        #1;
        expect_near("enc_ref after CLKI", t_ref - t_enc, 0, 0);
        @(posedge enc_ref);
        #1;
        expect_near("enc_ref after clk_link", t_ref - t_link, 4167, 1);
        expect_near("clk_link_q after clk_link", t_link_q - t_link, 2083, 1);
        @(posedge fwd);
        #1;
        expect_near("forward after clk_sram", t_fwd - t_sram, 5000, 1);
        @(posedge cap);
        #1;
        expect_near("capture after clk_sram", t_cap - t_sram, 469, 1);
        @(posedge usb);
        #1;
        expect_near("PLL C CLKOP after usb_clk", t_bridge_fb - t_usb, 0, 0);
        @(posedge bridge);
        #1;
        expect_near("clk_bridge before the next usb_clk edge", t_usb + 10000 - t_bridge, 1250, 1);
      end
      @(posedge dp80);
      #1;
      expect_near("clk_dp80 after clk_link", t_dp80 - t_link, 0, 0);

      // encode clock stops for 20 periods: lock falls, then returns
      enc_run = 1'b0;
      #500000;
      if (lock_a || lock_b) begin
        errors++;
        $display("ERROR: LOCK still high with CLKI stopped");
      end
      enc_run = 1'b1;
      #2000000;
      if (!lock_a || !lock_b) begin
        errors++;
        $display("ERROR: LOCK did not return after CLKI came back");
      end
    end

    if (errors == 0)
      $display("PASS tb_ehxplll");
    else
      $fatal(1, "FAIL tb_ehxplll: %0d errors", errors);
    $finish;
  end

endmodule

module period_check #(
  parameter longint NUM  = 1000,
  parameter longint DEN  = 1,
  parameter string  NAME = "clock"
) (
  input  logic clk,
  input  logic measure,
  output int   errors
);
  time first, last;
  int  cycles;
  logic active = 1'b0;

  initial errors = 0;

  // one cycle may round one picosecond either way; the span must not drift
  always @(posedge clk) begin
    if (measure && !active) begin
      active = 1'b1;
      first  = $time;
      cycles = 0;
    end else if (measure) begin
      cycles++;
      if (($time - last) * DEN > NUM + DEN || ($time - last + 1) * DEN < NUM) begin
        errors++;
        if (errors < 5)
          $display("ERROR %0t: %s period %0d ps, expected %0d/%0d", $time, NAME, $time - last, NUM, DEN);
      end
    end
    last = $time;
  end

  always @(negedge measure) begin
    if (active) begin
      active = 1'b0;
      if (cycles < 100) begin
        errors++;
        $display("ERROR: %s made only %0d cycles in the window", NAME, cycles);
      end else if ((last - first) * DEN > cycles * NUM + DEN || (last - first + 1) * DEN < cycles * NUM) begin
        errors++;
        $display("ERROR: %s drifted: %0d cycles took %0d ps, expected %0d/%0d each", NAME, cycles,
                 last - first, NUM, DEN);
      end
    end
  end
endmodule
