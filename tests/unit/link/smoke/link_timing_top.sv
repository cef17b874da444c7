// Timing wrapper: PLL A, slot_timer and one link_rx on converter A's pins
module link_timing_top (
  input  logic       enc_clk,
  input  logic       adc_dco,
  input  logic       adc_fco,
  input  logic [7:0] adc_data,
  input  logic       adc_sclk,
  output logic       adc_sdio
);

  logic clk_link, clk_link_q, enc_ref, pll_lock;

  // PLL A as in clock_reset, with the quadrature link clock on CLKOS3
  (* FREQUENCY_PIN_CLKI = "40" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(13), .CLKOS_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(4), .CLKOS3_CPHASE(4), .CLKOS3_FPHASE(0)
  ) u_pll_a (
    .CLKI(enc_clk), .CLKFB(clk_link),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_link), .CLKOS(enc_ref), .CLKOS2(), .CLKOS3(clk_link_q),
    .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  logic rst_link;
  reset_sync u_rst (.clk(clk_link), .arst(!pll_lock), .rst(rst_link));

  // control from one pin: enable, train start, line start and the cut
  logic [2:0] control;
  logic [6:0] cut;

  always_ff @(posedge clk_link) begin
    control <= {control[1:0], adc_sclk};
    if (control == 3'b101) cut <= {cut[5:0], adc_sclk};
  end

  logic [1:0]  slot_phase;
  logic        slot_first, phase_found, phase_error;
  logic [31:0] slot_count;

  slot_timer u_slot (
    .clk_link, .rst_link, .enc_ref, .slot_phase, .slot_first, .slot_count,
    .phase_found, .phase_error);

  logic [7:0][11:0] sample;
  logic [8:0][6:0]  lane_tap;
  logic [7:0][3:0]  lane_offset;
  logic [3:0]       state_code, frame_position;
  logic live, clock_lost, returned, slip, window_error, train_done;
  logic word_slipped, trained, train_error;

  // Line start from a register, high in the slot_first cycle of slot 0, as
  // rx_top drives each link from a register copy of its own.
  logic line_start;

  always_ff @(posedge clk_link)
    line_start <= control[2] && slot_phase == 2'd2 && slot_count[7:0] == 8'hFF;

  link_rx u_link (
    .clk_link, .clk_link_q, .rst_link,
    .dco(adc_dco), .fco(adc_fco), .data(adc_data),
    .slot_first, .slot_phase, .line_start,
    .enable(control[1]), .train_start(control[0] && !control[1]), .cut_bits(cut),
    .sample, .live, .clock_lost, .returned, .slip, .window_error,
    .train_done, .state_code, .frame_position, .word_slipped, .trained, .train_error,
    .lane_tap, .lane_offset);

  // Fold every output into one pin so nothing is trimmed, in two registered
  // steps, because one 256-input XOR in a cycle set the clock on one seed.
  logic [255:0] observed;
  logic [15:0]  partial;
  logic         folded;

  always_ff @(posedge clk_link) begin
    observed <= {35'(0), slot_count[31:8], phase_found, phase_error, lane_tap, lane_offset,
                 state_code, frame_position, live, clock_lost, returned, slip, window_error,
                 train_done, word_slipped, trained, train_error, sample};
    for (int k = 0; k < 16; k++) partial[k] <= ^observed[16*k +: 16];
    folded   <= ^partial;
    adc_sdio <= folded;
  end
endmodule
