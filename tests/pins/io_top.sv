// I/O plan proof top: every rx_top port with its real I/O primitive, both PLLs and
// minimal logic behind each interface so that nothing is trimmed. Built against
// constraints/rx_top.lpf by tests/pins/run_io_build.sh.

module rx_top (
  input  logic        enc_clk,
  input  logic [3:0]  adc_dco,
  input  logic [3:0]  adc_fco,
  input  logic [31:0] adc_data,
  output logic        adc_sclk,
  inout  wire         adc_sdio,
  output logic [3:0]  adc_csb_n,
  output logic [3:0]  adc_pdwn,
  input  logic        line_sync,
  input  logic        frame_sync,
  output logic        sram_clk,
  output logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  input  logic        usb_clk,
  inout  wire  [31:0] usb_data,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  input  logic        rst_n,
  output logic [1:0]  led
);

  // PLL A: link, encode phase reference, grade 7 datapath
  logic clk_link, enc_ref, clk_dp80, lock_a, fb_a;

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OS"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(11), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(7), .CLKOS2_FPHASE(0)
  ) u_pll_a (
    .CLKI(enc_clk), .CLKFB(fb_a), .CLKINTFB(fb_a),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
    .CLKOP(clk_link), .CLKOS(enc_ref), .CLKOS2(clk_dp80), .CLKOS3(),
    .LOCK(lock_a), .INTLOCK(), .REFCLK()
  );

  // PLL B: SRAM, forward and capture phases
  logic clk_sram, clk_sram_fwd, clk_sram_cap, lock_b, fb_b;

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(10), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(2)
  ) u_pll_b (
    .CLKI(enc_clk), .CLKFB(fb_b), .CLKINTFB(fb_b),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
    .CLKOP(clk_sram), .CLKOS(clk_sram_fwd), .CLKOS2(clk_sram_cap), .CLKOS3(),
    .LOCK(lock_b), .INTLOCK(), .REFCLK()
  );

  // PLL D: control
  logic clk_ctrl, lock_d, fb_d;

  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(4), .CLKFB_DIV(5), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(12), .CLKOP_CPHASE(11), .CLKOP_FPHASE(0)
  ) u_pll_d (
    .CLKI(enc_clk), .CLKFB(fb_d), .CLKINTFB(fb_d),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_ctrl), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_d), .INTLOCK(), .REFCLK()
  );

  // PLL C: bridge clock in zero-delay mode, fed from the bank 1 PCLK pin, CLKOP fed back through
  // a primary clock buffer of its own, the bridge on CLKOS 1.071 ns ahead of it
  logic clk_bridge, lock_c, pll_c_op, clk_bridge_fb;

  DCCA u_fb_tree (.CLKI(pll_c_op), .CE(1'b1), .CLKO(clk_bridge_fb));

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(7), .CLKOP_CPHASE(6), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(7), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2)
  ) u_pll_c (
    .CLKI(usb_clk), .CLKFB(clk_bridge_fb), .CLKINTFB(),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_c_op), .CLKOS(clk_bridge), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_c), .INTLOCK(), .REFCLK()
  );

  // resets, asserted by the pin or a PLL out of lock
  logic rst_link, rst_sram, rst_ctrl, rst_bridge;

  proof_reset_sync u_rst_link   (.clk(clk_link), .arst(!rst_n || !lock_a), .rst(rst_link));
  proof_reset_sync u_rst_sram   (.clk(clk_sram), .arst(!rst_n || !lock_b), .rst(rst_sram));
  proof_reset_sync u_rst_ctrl   (.clk(clk_ctrl), .arst(!rst_n || !lock_d), .rst(rst_ctrl));
  proof_reset_sync u_rst_bridge (.clk(clk_bridge), .arst(!rst_n || !lock_c), .rst(rst_bridge));

  // converter links
  logic [3:0] word_sig;
  logic [3:0] stop_link, slip_link;

  for (genvar k = 0; k < 4; k++) begin : g_conv
    logic eclk, clk_word, rst_word, stop_sync, slip_sync;
    logic [8:0] lane_pin, lane_del, lane_flag;
    logic [35:0] word;
    logic [6:0] step;

    assign lane_pin = {adc_data[8*k +: 8], adc_fco[k]};

    ECLKSYNCB u_eclksync (.ECLKI(adc_dco[k]), .STOP(stop_sync), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(eclk), .RST(rst_word), .ALIGNWD(slip_sync), .CDIVX(clk_word));

    for (genvar d = 0; d < 9; d++) begin : g_lane
      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
        .A(lane_pin[d]), .LOADN(!rst_word), .MOVE(step[0] && step[d % 6 + 1]), .DIRECTION(step[6]),
        .Z(lane_del[d]), .CFLAG(lane_flag[d])
      );
      IDDRX2F u_iddr (
        .D(lane_del[d]), .ECLK(eclk), .SCLK(clk_word), .RST(rst_word), .ALIGNWD(1'b0),
        .Q0(word[4*d]), .Q1(word[4*d+1]), .Q2(word[4*d+2]), .Q3(word[4*d+3])
      );
    end

    proof_reset_sync u_rst_word (.clk(clk_word), .arst(rst_link), .rst(rst_word));
    proof_sync u_stop (.clk(clk_link), .d(stop_link[k]), .q(stop_sync));
    proof_sync u_slip (.clk(clk_word), .d(slip_link[k]), .q(slip_sync));

    logic sig_word;
    always_ff @(posedge clk_word) begin
      step     <= step + 7'd1;
      sig_word <= sig_word ^ (^word) ^ (^lane_flag);
    end

    proof_sync u_sig (.clk(clk_link), .d(sig_word), .q(word_sig[k]));
  end

  // link domain: sync inputs in the I/O register, encode phase sample, control of the links
  (* syn_useioff = 1 *) logic line_q, frame_q;
  logic enc_ref_q, enc_ref_qq;
  logic [15:0] link_acc;

  always_ff @(posedge clk_link) begin
    line_q     <= line_sync;
    frame_q    <= frame_sync;
    enc_ref_q  <= enc_ref;
    enc_ref_qq <= enc_ref_q;
  end

  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      link_acc  <= '0;
      stop_link <= '0;
      slip_link <= '0;
    end else begin
      link_acc  <= {link_acc[14:0], link_acc[15] ^ link_acc[13] ^ line_q ^ frame_q ^ enc_ref_qq ^ (^word_sig)};
      stop_link <= link_acc[3:0] & {4{link_acc[15]}};
      slip_link <= link_acc[7:4];
    end
  end

  logic dp80_acc;
  always_ff @(posedge clk_dp80) dp80_acc <= dp80_acc ^ link_acc[0];

  // SRAM: pin registers without reset, clock forwarded by ODDRX1F, data pins on the capture clock
  // because an I/O cell has one clock for its input and output registers
  logic [35:0] sram_acc, dq_i_q, dq_cap;
  logic [20:0] sram_next;
  logic sram_t_next;

  // one register stage ahead of the pins, because bank 8 is a die width away from the top
  always_ff @(posedge clk_sram) begin
    sram_next   <= sram_acc[20:0];
    sram_t_next <= sram_acc[21] | rst_sram;
  end

  ODDRX1F u_sram_clk (.SCLK(clk_sram_fwd), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));

  for (genvar i = 0; i < 20; i++) begin : g_a
    OFS1P3DX #(.GSR("DISABLED")) u_a (.CD(1'b0), .D(sram_next[i]), .SP(1'b1), .SCLK(clk_sram), .Q(sram_a[i]));
  end

  OFS1P3DX #(.GSR("DISABLED")) u_ce (.CD(1'b0), .D(rst_sram), .SP(1'b1), .SCLK(clk_sram), .Q(sram_ce_n));
  OFS1P3DX #(.GSR("DISABLED")) u_we (.CD(1'b0), .D(sram_next[20]), .SP(1'b1), .SCLK(clk_sram), .Q(sram_we_n));

  for (genvar i = 0; i < 36; i++) begin : g_dq
    logic o, t;
    OFS1P3DX #(.GSR("DISABLED")) u_o (.CD(1'b0), .D(sram_acc[i] ^ sram_acc[35]), .SP(1'b1), .SCLK(clk_sram_cap), .Q(o));
    OFS1P3DX #(.GSR("DISABLED")) u_t (.CD(1'b0), .D(sram_t_next), .SP(1'b1), .SCLK(clk_sram_cap), .Q(t));
    logic i_pad;
    BB u_pad (.I(o), .T(t), .O(i_pad), .B(sram_dq[i]));
    IFS1P3DX #(.GSR("DISABLED")) u_i (.CD(1'b0), .D(i_pad), .SP(1'b1), .SCLK(clk_sram_cap), .Q(dq_i_q[i]));
  end

  always_ff @(posedge clk_sram) begin
    dq_cap   <= dq_i_q;
    sram_acc <= {sram_acc[34:0], sram_acc[35] ^ sram_acc[20]} ^ dq_cap;
  end

  // bridge: every bus pin launched and captured in its I/O register on the deskewed clock
  logic [31:0] bridge_acc, ud_i_q, bridge_next;
  logic txe_q, rxf_q, bridge_t_next;

  always_ff @(posedge clk_bridge) begin
    bridge_next   <= bridge_acc;
    bridge_t_next <= bridge_acc[0] | rst_bridge;
  end

  for (genvar i = 0; i < 32; i++) begin : g_ud
    logic o, t;
    OFS1P3DX #(.GSR("DISABLED")) u_o (.CD(1'b0), .D(bridge_next[i]), .SP(1'b1), .SCLK(clk_bridge), .Q(o));
    OFS1P3DX #(.GSR("DISABLED")) u_t (.CD(1'b0), .D(bridge_t_next), .SP(1'b1), .SCLK(clk_bridge), .Q(t));
    logic i_pad;
    BB u_pad (.I(o), .T(t), .O(i_pad), .B(usb_data[i]));
    IFS1P3DX #(.GSR("DISABLED")) u_i (.CD(1'b0), .D(i_pad), .SP(1'b1), .SCLK(clk_bridge), .Q(ud_i_q[i]));
  end

  IFS1P3DX #(.GSR("DISABLED")) u_txe (.CD(1'b0), .D(usb_txe_n), .SP(1'b1), .SCLK(clk_bridge), .Q(txe_q));
  IFS1P3DX #(.GSR("DISABLED")) u_rxf (.CD(1'b0), .D(usb_rxf_n), .SP(1'b1), .SCLK(clk_bridge), .Q(rxf_q));
  OFS1P3DX #(.GSR("DISABLED")) u_wr (.CD(1'b0), .D(bridge_acc[1] | rst_bridge), .SP(1'b1), .SCLK(clk_bridge), .Q(usb_wr_n));
  OFS1P3DX #(.GSR("DISABLED")) u_rd (.CD(1'b0), .D(bridge_acc[2] | rst_bridge), .SP(1'b1), .SCLK(clk_bridge), .Q(usb_rd_n));
  OFS1P3DX #(.GSR("DISABLED")) u_oe (.CD(1'b0), .D(bridge_acc[3] | rst_bridge), .SP(1'b1), .SCLK(clk_bridge), .Q(usb_oe_n));

  always_ff @(posedge clk_bridge) bridge_acc <= {bridge_acc[30:0], bridge_acc[31] ^ txe_q ^ rxf_q} ^ ud_i_q;

  // control: converter SPI and power-down, status LEDs
  logic [7:0] ctrl_cnt;
  logic sdio_q;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      ctrl_cnt  <= '0;
      adc_sclk  <= 1'b0;
      adc_csb_n <= '1;
      adc_pdwn  <= '0;
      led       <= '0;
    end else begin
      ctrl_cnt  <= ctrl_cnt + 8'd1;
      adc_sclk  <= ctrl_cnt[0];
      adc_csb_n <= ~ctrl_cnt[7:4];
      adc_pdwn  <= ctrl_cnt[3:0] & {4{sdio_q}};
      led       <= {sram_acc[0] ^ bridge_acc[0], dp80_acc ^ link_acc[1]};
    end
  end

  always_ff @(posedge clk_ctrl) sdio_q <= adc_sdio;

  assign adc_sdio = ctrl_cnt[1] ? 1'bz : ctrl_cnt[2];

endmodule

module proof_reset_sync (
  input  logic clk,
  input  logic arst,
  output logic rst
);
  logic meta;

  always_ff @(posedge clk or posedge arst) begin
    if (arst) {rst, meta} <= 2'b11;
    else      {rst, meta} <= {meta, 1'b0};
  end
endmodule

module proof_sync (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic meta;

  always_ff @(posedge clk) {q, meta} <= {meta, d};
endmodule
