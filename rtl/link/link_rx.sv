// Receiver for one converter link. The DCO drives an edge clock and a /2
// divider, nine IDDRX2F turn the eight data lanes and the FCO lane into 36
// bits per word clock, and the words cross to the link clock through a
// dual-clock FIFO. A toggle from the word domain tells the link side that the
// DCO is running, and a sampler on the quadrature link clock tells where the
// word clock edge falls in the link cycle. Everything else is in link_align.
module link_rx
  import rx_pkg::*;
#(
  // INDEX and ECLK_INDEX name the converter and its edge clock for the pin
  // and placement constraints; the logic does not depend on them.
  /* verilator lint_off UNUSEDPARAM */
  parameter int          INDEX         = 0,
  parameter int          ECLK_INDEX    = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int          WINDOW_GUARD  = 3,
  parameter logic [11:0] TRAIN_PATTERN = 12'hB38,
  parameter int          RETURN_CYCLES = 4096,
  parameter int          RETRY_CYCLES  = 65536
) (
  input  logic             clk_link,
  input  logic             clk_link_q,
  input  logic             rst_link,    // registered once more here

  // converter pins
  input  logic             dco,
  input  logic             fco,
  input  logic [7:0]       data,

  // slot grid and control
  input  logic             slot_first,
  input  logic [1:0]       slot_phase,
  input  logic             line_start,
  input  logic             enable,
  input  logic             train_start,
  input  logic [6:0]       cut_bits,

  // samples
  output logic [7:0][11:0] sample,
  output logic [7:0][11:0] sample_raw,
  output logic             live,

  // events
  output logic             clock_lost,
  output logic             returned,
  output logic             slip,
  output logic             window_error,

  // status
  output logic             train_done,
  output logic [3:0]       state_code,
  output logic [3:0]       frame_position,
  output logic             word_slipped,
  output logic             trained,
  output logic             train_error,
  output logic [8:0][6:0]  lane_tap,
  output logic [7:0][3:0]  lane_offset
);


  logic       eclk;
  logic       clk_word;
  logic       eclk_stop;
  logic       div_reset;
  logic       word_slip;
  logic       word_reset;
  logic       delay_loadn;
  logic [8:0] delay_move;
  logic [8:0] pins;
  logic [8:0] delayed;
  logic [35:0] word;

  // Both sides move one word per 120 MHz cycle, so the FIFO never fills. The
  // delay limit flags are not needed either, because training never steps
  // past tap 127.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fifo_full;
  logic [8:0]  delay_limit;
  /* verilator lint_on UNUSEDSIGNAL */

  // edge clock and word clock
  ECLKSYNCB u_eclksync (.ECLKI(dco), .STOP(eclk_stop), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) u_clkdiv (
    .CLKI(eclk), .RST(div_reset), .ALIGNWD(word_slip), .CDIVX(clk_word));

  // lanes, FCO last
  assign pins = {fco, data};

  for (genvar l = 0; l < 9; l++) begin : g_lane
    logic [3:0] bits;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(pins[l]), .LOADN(delay_loadn), .MOVE(delay_move[l]), .DIRECTION(1'b0),
      .Z(delayed[l]), .CFLAG(delay_limit[l]));

    IDDRX2F u_iddr (
      .D(delayed[l]), .SCLK(clk_word), .ECLK(eclk), .RST(div_reset), .ALIGNWD(1'b0),
      .Q0(bits[3]), .Q1(bits[2]), .Q2(bits[1]), .Q3(bits[0]));

    assign word[4*l +: 4] = bits;
  end

  // Second stage of the link reset, in three kept copies that release
  // together: the control, its training registers, and the rest of the
  // link. One register for all 677 loads took up to 9.3 ns of routing at
  // grade 7 (runs/pnr-spread-g7-14.md).
  (* keep *) logic rst_local;
  (* keep *) logic rst_control;
  (* keep *) logic rst_train;

  (* keep *) always_ff @(posedge clk_link) rst_local <= rst_link;
  (* keep *) always_ff @(posedge clk_link) rst_control <= rst_link;
  (* keep *) always_ff @(posedge clk_link) rst_train <= rst_link;

  // word domain
  logic rst_word;

  // The initial value only matters in simulation; the flop starts at zero.
  /* verilator lint_off PROCASSINIT */
  logic word_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  reset_sync u_rst_word (.clk(clk_word), .arst(rst_local | word_reset), .rst(rst_word));

  // The toggle has no reset, so it keeps running while the FIFO is held in
  // reset and shows the DCO's return.
  always_ff @(posedge clk_word) word_toggle <= ~word_toggle;

  logic [35:0] fifo_data;
  logic        fifo_valid;
  logic        fifo_valid_next;
  logic        fifo_read;

  link_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) u_fifo (
    .wr_clk(clk_word), .wr_rst(rst_word), .wr_en(1'b1), .wr_data(word), .wr_full(fifo_full),
    .rd_clk(clk_link), .rd_rst(rst_local), .rd_en(fifo_read),
    .rd_data(fifo_data), .rd_valid(fifo_valid), .rd_valid_next(fifo_valid_next));

`ifndef SYNTHESIS
  // The control's valid copy follows the FIFO's flag a cycle late only at an
  // asynchronous read-side reset of the FIFO, which clears the flag at once.
  always @(posedge clk_link)
    if (!rst_local && !u_fifo.rd_side_rst && u_align.reading && u_align.valid_copy != fifo_valid)
      $error("link_rx: FIFO valid copy differs from the FIFO while reading");
`endif

  // Word clock phase against the link clock. The toggle is sampled a quarter
  // and three quarters into the link cycle; the two samples differ when the
  // word clock edge lies in the middle half, away from the link edge at which
  // the FIFO synchronizer samples.
  // The falling-edge sample is taken onto the rising edge alone before the
  // compare, so the half-cycle path has no logic and one load. Through the
  // XOR it took up to 4.2 ns of routing at grade 7.
  logic quarter_sample;
  logic three_quarter_sample;
  logic quarter_held;
  logic three_quarter_held;
  logic phase_middle;
  logic phase_safe;
  logic toggle_link;

  always_ff @(posedge clk_link_q) begin
    quarter_sample     <= word_toggle;
    quarter_held       <= quarter_sample;
    three_quarter_held <= three_quarter_sample;
    phase_middle       <= quarter_held ^ three_quarter_held;
  end

  always_ff @(negedge clk_link_q) three_quarter_sample <= word_toggle;

  cdc_sync u_safe (.clk(clk_link), .rst(rst_local), .d(phase_middle), .q(phase_safe));
  cdc_sync u_toggle (.clk(clk_link), .rst(rst_local), .d(word_toggle), .q(toggle_link));

  // link clock side
  // The FIFO shows a word two cycles after its fetch, and reading starts
  // three cycles after the first word shows. That fixes the link cycle in
  // which each word is read, and with it the frame position p.
  link_align #(
    .WINDOW_GUARD(WINDOW_GUARD), .TRAIN_PATTERN(TRAIN_PATTERN),
    .RETURN_CYCLES(RETURN_CYCLES), .RETRY_CYCLES(RETRY_CYCLES), .FILL_SLACK(3)
  ) u_align (
    .clk(clk_link), .rst(rst_control), .rst_train,
    .slot_first, .slot_phase, .line_start, .enable, .train_start, .cut_bits,
    .fifo_data, .fifo_valid, .fifo_valid_next, .fifo_read, .phase_safe, .word_toggle(toggle_link),
    .eclk_stop, .div_reset, .word_slip, .word_reset, .delay_loadn, .delay_move,
    .sample, .sample_raw, .live, .train_done, .clock_lost, .returned, .slip, .window_error,
    .state_code, .frame_position, .word_slipped, .trained, .train_error,
    .lane_tap, .lane_offset);

endmodule
