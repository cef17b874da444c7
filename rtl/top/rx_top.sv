// Receive image top level. Four converter links feed the beamformer, four
// receive chains turn the beams into I/Q points and pixels, the frame store
// averages and buffers frames in the external SRAM, and the bridge carries
// frames, register traffic and table loads to and from the host. Each unit
// lives in its own clock domain and every crossing goes through rtl/common.
module rx_top
  import rx_pkg::*;
#(
  parameter int FOLD = 3
) (
  // encode clock and board reset
  input  logic        enc_clk,
  input  logic        rst_n,

  // converters
  input  logic [3:0]  adc_dco,
  input  logic [3:0]  adc_fco,
  input  logic [31:0] adc_data,
  output logic        adc_sclk,
  inout  wire         adc_sdio,
  output logic [3:0]  adc_csb_n,
  output logic [3:0]  adc_pdwn,

  // transmit controller
  input  logic        line_sync,
  input  logic        frame_sync,

  // SRAM
  output logic        sram_clk,
  output logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,

  // USB FIFO bridge
  input  logic        usb_clk,
  inout  wire  [31:0] usb_data,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,

  output logic [1:0]  led
);

  // clocks and resets
  logic clk_link, clk_link_q, clk_dp, enc_ref;
  logic clk_sram, clk_sram_fwd, clk_sram_cap, clk_bridge, clk_ctrl;
  logic rst_link, rst_link_slot, rst_link_copy, rst_link_regs, rst_dp, rst_dp_seq, rst_sram, rst_sram_acq;
  logic rst_bridge, rst_bridge_tables, rst_bridge_pins, rst_bridge_far;
  logic rst_ctrl;
  logic pll_a_lock, pll_b_lock, pll_d_lock;

  clock_reset #(.FOLD(FOLD)) u_clocks (
    .enc_clk, .usb_clk, .rst_n,
    .clk_link, .clk_link_q, .clk_dp, .enc_ref,
    .clk_sram, .clk_sram_fwd, .clk_sram_cap, .clk_bridge, .clk_ctrl,
    .rst_link, .rst_link_slot, .rst_link_copy, .rst_link_regs, .rst_dp, .rst_dp_seq, .rst_sram,
    .rst_sram_acq, .rst_bridge, .rst_bridge_tables, .rst_bridge_pins, .rst_bridge_far, .rst_ctrl,
    .pll_a_lock, .pll_b_lock, .pll_d_lock
  );

  // configuration into each domain
  // The frame store takes its settings from the acquisition stream's frame
  // markers, so only the links and the datapath need a copy. The links take
  // the cut with their enables, so no link aligns on a cut left from reset.
  cfg_t                 cfg_ctrl, cfg_dp;
  logic                 cfg_dp_valid;
  logic [NUM_LINKS-1:0] link_enable;
  logic [CUT_W-1:0]     link_cut;

  cfg_cdc #(.WIDTH(CUT_W + NUM_LINKS), .RESET_VALUE({CUT_W'(LINK_CUT_RESET), NUM_LINKS'(0)})) u_cfg_link (
    .src_clk(clk_ctrl), .src_rst(rst_ctrl), .src_data({cfg_ctrl.link_cut, cfg_ctrl.link_enable}),
    .dst_clk(clk_link), .dst_rst(rst_link), .dst_data({link_cut, link_enable}), .dst_valid());
  cfg_cdc #(.WIDTH(CFG_W)) u_cfg_dp (
    .src_clk(clk_ctrl), .src_rst(rst_ctrl), .src_data(cfg_ctrl),
    .dst_clk(clk_dp), .dst_rst(rst_dp), .dst_data(cfg_dp), .dst_valid(cfg_dp_valid));

  // Datapath reset for the large units, from two kept register stages each,
  // so that no reset net spans the die: one register driving every reset in
  // the datapath took 10.8 ns. These units enter reset two cycles after
  // rst_dp and leave it two cycles after it.
  localparam int RST_ACQ  = NUM_BEAMS;
  localparam int RST_HOPS = NUM_BEAMS + 1;
  logic [NUM_BEAMS+1:0] rst_unit;

  for (genvar u = 0; u <= NUM_BEAMS + 1; u++) begin : g_rst_unit
    logic stage;

    (* keep *)
    always_ff @(posedge clk_dp) begin
      stage       <= rst_dp;
      rst_unit[u] <= stage;
    end
  end

  // The beamformer's second stage is a copy for its control and one per
  // beam, because one copy cannot sit beside registers spread over most of
  // the die.
  logic                 rst_bf_stage;
  logic                 rst_bf;
  logic [NUM_BEAMS-1:0] rst_bf_beam;

  (* keep *)
  always_ff @(posedge clk_dp) begin
    rst_bf_stage <= rst_dp;
    rst_bf       <= rst_bf_stage;
  end

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_rst_bf_beam
    (* keep *)
    always_ff @(posedge clk_dp) rst_bf_beam[b] <= rst_bf_stage;
  end

  // slot timing
  logic [1:0]  slot_phase;
  logic        phase_zero_next, phase_zero_far;
  logic [31:0] slot_count;
  logic        phase_found, phase_error;

  slot_timer #(.FOLD(FOLD)) u_slot (
    .clk_link, .rst_link(rst_link_slot), .enc_ref,
    .slot_phase, .slot_first(), .phase_zero_next, .phase_zero_far, .slot_count, .phase_found, .phase_error);

  // Slot signals for each link-clock unit, from a register of its own so that
  // no net crosses the die. The keep attribute stops synthesis from merging
  // the copies back into one register.
  localparam int SLOT_USERS = NUM_LINKS + 2;   // links, beamformer, sequencer
  localparam int SLOT_BF    = NUM_LINKS;
  localparam int SLOT_SEQ   = NUM_LINKS + 1;

  logic [SLOT_USERS-1:0][1:0] copy_phase;
  logic [SLOT_USERS-1:0]      copy_first;

  // Three register stages per unit, loaded from one register by the slot
  // timer that holds the phase one ahead, so the copies, four cycles on,
  // equal slot_phase. Each stage is a plain register. The middle stage of
  // the units away from PLL A's corner is held mid-die by the floorplan,
  // because the placer otherwise put all three stages at the unit and left
  // the first hop across the die (8.4 ns, runs/pnr-g8-17.md). A resync
  // before the phase is locked reaches the copies four cycles later.
  logic [1:0] phase_early;
  logic       first_early;

  always_ff @(posedge clk_link or posedge rst_link_slot)
    if (rst_link_slot) begin
      phase_early <= 2'd0;
      first_early <= 1'b0;
    end else begin
      phase_early <= (slot_phase == 2'd2) ? 2'd0 : slot_phase + 2'd1;
      first_early <= slot_phase == 2'd2;
    end

  // At FOLD 2 the beamformer and sequencer take the gearbox's phase, so
  // only the links' copies are built. Kept copies without loads were placed
  // and timed (their reset missed by 0.85 ns, run spread g7-4).
  localparam int SLOT_COPIES = (FOLD == 3) ? SLOT_USERS : NUM_LINKS;

  for (genvar u = SLOT_COPIES; u < SLOT_USERS; u++) begin : g_slot_none
    assign copy_phase[u] = 2'd0;
    assign copy_first[u] = 1'b0;
  end

  for (genvar u = 0; u < SLOT_COPIES; u++) begin : g_slot_copy
    logic [1:0] near_phase, mid_phase;

    (* keep *)
    always_ff @(posedge clk_link or posedge rst_link_slot)
      if (rst_link_slot) near_phase <= 2'd0;
      else          near_phase <= phase_early;

    (* keep *)
    always_ff @(posedge clk_link or posedge rst_link_copy)
      if (rst_link_copy) mid_phase <= 2'd0;
      else          mid_phase <= near_phase;

    (* keep *)
    always_ff @(posedge clk_link or posedge rst_link_copy)
      if (rst_link_copy) copy_phase[u] <= 2'd0;
      else          copy_phase[u] <= mid_phase;

    // the sequencer takes the phase only
    if (u == SLOT_SEQ) begin : g_no_first
      assign copy_first[u] = 1'b0;
    end else begin : g_first
      logic near_first, mid_first;

      (* keep *)
      always_ff @(posedge clk_link or posedge rst_link_slot)
        if (rst_link_slot) near_first <= 1'b0;
        else          near_first <= first_early;

      (* keep *)
      always_ff @(posedge clk_link or posedge rst_link_copy)
        if (rst_link_copy) mid_first <= 1'b0;
        else          mid_first <= near_first;

      (* keep *)
      always_ff @(posedge clk_link or posedge rst_link_copy)
        if (rst_link_copy) copy_first[u] <= 1'b0;
        else          copy_first[u] <= mid_first;
    end
  end

  // Link reset, two kept register stages per link, because the links sit at
  // opposite edges and one reset register took 13.1 ns to reach them. The
  // second stage sits in the link, copied for its loads, and here for the
  // ready flag.
  logic [NUM_LINKS-1:0] rst_link_first;
  logic [NUM_LINKS-1:0] rst_link_unit;

  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_rst_link
    (* keep *)
    always_ff @(posedge clk_link) begin
      rst_link_first[k] <= rst_link;
      rst_link_unit[k]  <= rst_link_first[k];
    end
  end

  // converter links
  logic [NUM_LINKS-1:0][CH_PER_LINK-1:0][SAMPLE_W-1:0] link_sample, link_sample_raw;
  logic [NUM_LINKS-1:0] link_live, link_lost, link_returned, link_slip, link_window;
  logic [NUM_LINKS-1:0] train_start, train_done, train_error;
  logic [NUM_LINKS-1:0][3:0] link_position;
  logic [NUM_LINKS-1:0] line_start_to_link;
  logic [NUM_LINKS-1:0] line_start_copy, live_copy;
  logic [NUM_LINKS-1:0][3:0] link_state;
  logic [NUM_LINKS-1:0] link_ready;

  // state code of the link's run state (link chapter, Link states)
  localparam logic [3:0] LINK_RUN = 4'd8;

  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link
    link_rx #(.INDEX(k), .ECLK_INDEX(k % 2)) u_link (
      .clk_link, .clk_link_q, .rst_link(rst_link_first[k]),
      .dco(adc_dco[k]), .fco(adc_fco[k]), .data(adc_data[8*k +: 8]),
      .slot_first(copy_first[k]), .slot_phase(copy_phase[k]), .line_start(line_start_to_link[k]),
      .enable(link_enable[k]), .train_start(train_start[k]), .cut_bits(link_cut),
      .sample(link_sample[k]), .sample_raw(link_sample_raw[k]), .live(link_live[k]),
      .clock_lost(link_lost[k]), .returned(link_returned[k]),
      .slip(link_slip[k]), .window_error(link_window[k]),
      .train_done(train_done[k]), .state_code(link_state[k]), .frame_position(link_position[k]),
      .word_slipped(), .trained(), .train_error(train_error[k]),
      .lane_tap(), .lane_offset());

    // Ready: aligned, waiting for a line start or in a line. It is registered
    // here because state_code is a decode of the one-hot state and the
    // status synchronizer must see a flop.
    logic ready;

    always_ff @(posedge clk_link or posedge rst_link_unit[k])
      if (rst_link_unit[k]) ready <= 1'b0;
      else                  ready <= link_state[k] == LINK_RUN;

    assign link_ready[k] = ready;
  end

  // samples, slot timing and line start in the datapath clock
  logic [NUM_CH-1:0][SAMPLE_W-1:0] dp_sample;
  logic [NUM_LINKS-1:0] dp_live;
  logic [NUM_LINKS-1:0] status_live;
  logic [1:0] dp_slot_phase;
  logic       dp_slot_first;
  logic       line_start;

  // At FOLD 3 the line buffers gate the samples with live themselves, one
  // live copy per channel, so they take the samples ungated.
  if (FOLD == 3) begin : g_same_clock
    assign dp_sample       = link_sample_raw;
    assign dp_live         = link_live;
    assign dp_slot_phase   = copy_phase[SLOT_BF];
    assign dp_slot_first   = copy_first[SLOT_BF];
    assign line_start_to_link = line_start_copy;
    assign status_live     = link_live;
  end else begin : g_gearbox
    logic [NUM_LINKS-1:0][CH_PER_LINK*SAMPLE_W:0] link_word, geared_word;
    logic [NUM_CH-1:0][SAMPLE_W-1:0]              geared_sample;
    logic [NUM_LINKS-1:0]                         geared_live;
    logic                                         rst_gearbox;

    // The gearbox's datapath side carries the slot phase, so it is reset
    // with the link domain and never by rst_dp. Reset by rst_dp it showed
    // the last phase for one or two extra cycles after the reset ends, and
    // a line sync taken at the reset's end moved a slot.
    reset_sync u_rst_gearbox (.clk(clk_dp), .arst(rst_link), .rst(rst_gearbox));

    // The ungated samples cross, and link_join gates them with the live
    // that crosses beside them. Gated in the link, the live term became a
    // synchronous reset on every held register, next to the load enable.
    for (genvar k = 0; k < NUM_LINKS; k++) begin : g_word
      assign link_word[k] = {link_live[k], link_sample_raw[k]};
      assign {geared_live[k], geared_sample[CH_PER_LINK*k +: CH_PER_LINK]} = geared_word[k];
    end

    // The link side takes the slot timer's reset copy beside PLL A, which
    // releases with rst_link. On rst_link, whose register sits among the
    // control units, the load marks beside PLL A missed by up to 1.0 ns.
    link_gearbox #(.FOLD(FOLD), .LINKS(NUM_LINKS), .WIDTH(NUM_LINKS*(CH_PER_LINK*SAMPLE_W+1))) u_gearbox (
      .clk_link, .rst_link(rst_link_slot), .phase_zero_next, .phase_zero_far, .slot_count, .link_data(link_word),
      .clk_dp, .rst_dp(rst_gearbox), .dp_slot_first, .dp_slot_phase, .dp_slot_count(),
      .dp_data(geared_word));

    // The links present a slot's samples a slot before the datapath gets
    // them, and the sequencer decides a line start only in the slot before
    // the datapath's. So the links join as soon as they are aligned, and the
    // rejoin rule is kept after the gearbox, where the line start is made.
    assign line_start_to_link = '1;

    for (genvar k = 0; k < NUM_LINKS; k++) begin : g_join
      link_join u_join (
        .clk_dp, .rst_dp, .slot_first(dp_slot_first), .line_start(line_start_copy[k]),
        .live_in(geared_live[k]), .sample_in(geared_sample[CH_PER_LINK*k +: CH_PER_LINK]),
        .live(dp_live[k]), .sample(dp_sample[CH_PER_LINK*k +: CH_PER_LINK]));
    end

    assign status_live = dp_live;
  end

  // sequencer
  logic       pipe_busy, bf_busy, acq_busy;
  logic [NUM_BEAMS-1:0] chain_busy;
  logic [5:0] line_tx;
  logic       frame_start, frame_first, frame_done, frame_cut;
  logic [3:0] frame_blanked;
  logic [31:0] frame_errors;
  logic       seq_freeze, seq_unfreeze, scanning, seq_frozen;
  logic       early_line, extra_line, short_frame, clamp_event;
  logic       store_frozen;

  assign pipe_busy = bf_busy | (|chain_busy) | acq_busy;

  // Line start for each rejoin gate and live back from it, through kept
  // registers beside the gate: a line start from the sequencer and the live
  // that it opens made a round trip across the die in one cycle.

  // Each copy repeats the sequencer's last step, the slot end from the
  // link's own slot phase copy and the armed line start, so the route from
  // the sequencer starts at its registers and ends in one LUT.
  logic line_armed;

  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link_line
    logic [1:0] local_phase;

    assign local_phase = (FOLD == 3) ? copy_phase[k] : dp_slot_phase;

    (* keep *)
    always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp) begin
        line_start_copy[k] <= 1'b0;
        live_copy[k]       <= 1'b0;
      end else begin
        line_start_copy[k] <= (local_phase == 2'(FOLD - 1)) && line_armed;
        live_copy[k]       <= dp_live[k];
      end
  end

  sequencer #(.FOLD(FOLD)) u_seq (
    .clk_dp, .rst_dp(rst_dp_seq), .line_sync, .frame_sync,
    .slot_phase((FOLD == 3) ? copy_phase[SLOT_SEQ] : dp_slot_phase), .cfg(cfg_dp),
    .cfg_valid(cfg_dp_valid), .pipe_busy,
    .live(live_copy), .delay_clamp(clamp_event),
    .store_frozen, .rst_sram,
    .line_start, .line_start_next(), .line_armed, .line_tx, .frame_start, .frame_first, .frame_done,
    .frame_blanked, .frame_errors, .frame_cut,
    .freeze(seq_freeze), .unfreeze(seq_unfreeze),
    .scanning, .frozen(seq_frozen),
    .early_line, .extra_line, .short_frame);

  // table writes, with a copy for each destination
  logic                          tbl_we, bf_tbl_we;
  table_write_t                  tbl_write, bf_tbl_write;
  logic [NUM_BEAMS-1:0]          chain_tbl_we;
  table_write_t [NUM_BEAMS-1:0]  chain_tbl_write;

  table_fanout u_table_fanout (
    .clk(clk_dp), .rst(rst_unit[RST_HOPS]), .in_we(tbl_we), .in_write(tbl_write),
    .bf_we(bf_tbl_we), .bf_write(bf_tbl_write),
    .chain_we(chain_tbl_we), .chain_write(chain_tbl_write));

  // beamformer
  logic beam_valid, beam_first, beam_last;
  logic [NUM_BEAMS-1:0][BEAM_W-1:0] beam;

  beamformer #(.FOLD(FOLD)) u_bf (
    .clk_dp, .rst_dp(rst_bf), .rst_beam(rst_bf_beam),
    .slot_first(dp_slot_first), .slot_phase(dp_slot_phase),
    .sample(dp_sample), .live(dp_live), .line_start,
    .lag_d(cfg_dp.lag_d), .samples_per_line(cfg_dp.samples_per_line),
    .tbl_we(bf_tbl_we), .tbl_write(bf_tbl_write),
    .beam_valid, .beam_first, .beam_last, .beam,
    .clamp_event, .busy(bf_busy));

  // receive chains
  logic [NUM_BEAMS-1:0]             iq_valid, pix_valid;
  logic [NUM_BEAMS-1:0][9:0]        iq_index, pix_index;
  logic [NUM_BEAMS-1:0][IQ_W-1:0]   iq_i, iq_q;
  logic [NUM_BEAMS-1:0][PIX_W-1:0]  pix;

  // Two register stages carry each beam from the beamformer's sums to its
  // chain, which sits in another part of the die.
  localparam int BEAM_HOPS = 2;

  logic [BEAM_HOPS:0][NUM_BEAMS-1:0] hop_valid, hop_first, hop_last;
  logic [BEAM_HOPS:0][NUM_BEAMS-1:0][BEAM_W-1:0] hop_beam;

  always_comb begin
    hop_valid[0] = {NUM_BEAMS{beam_valid}};
    hop_first[0] = {NUM_BEAMS{beam_first}};
    hop_last[0]  = {NUM_BEAMS{beam_last}};
    hop_beam[0]  = beam;
  end

  // Kept apart per beam, one process per beam and stage, so each chain's copy
  // can sit by the chain: equal bits of one register are merged otherwise.
  // The chain reads the marks only with valid, which alone is reset.
  for (genvar h = 1; h <= BEAM_HOPS; h++) begin : g_beam_hop
    for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_beam
      (* keep *)
      always_ff @(posedge clk_dp or posedge rst_unit[RST_HOPS])
        if (rst_unit[RST_HOPS]) hop_valid[h][b] <= 1'b0;
        else                    hop_valid[h][b] <= hop_valid[h-1][b];

      (* keep *)
      always_ff @(posedge clk_dp) begin
        hop_first[h][b] <= hop_first[h-1][b];
        hop_last[h][b]  <= hop_last[h-1][b];
      end

      always_ff @(posedge clk_dp) hop_beam[h][b] <= hop_beam[h-1][b];
    end
  end

  // Log settings of the frame, taken at its start with the weight in the
  // packer's start word, so a write during a frame shows first in the next.
  logic [LOG_W-1:0] frame_log_offset;
  logic [15:0]      frame_log_scale;

  always_ff @(posedge clk_dp)
    if (frame_start) begin
      frame_log_offset <= cfg_dp.log_offset;
      frame_log_scale  <= cfg_dp.log_scale;
    end

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_chain
    rx_chain #(.FOLD(FOLD), .BEAM(b)) u_chain (
      .clk_dp, .rst_dp(rst_unit[b]),
      .in_valid(hop_valid[BEAM_HOPS][b]), .in_first(hop_first[BEAM_HOPS][b]),
      .in_last(hop_last[BEAM_HOPS][b]), .in_data(hop_beam[BEAM_HOPS][b]),
      .decim_phase(cfg_dp.decim_phase), .log_offset(frame_log_offset),
      .log_scale(frame_log_scale),
      .tbl_we(chain_tbl_we[b]), .tbl_write(chain_tbl_write[b]),
      .iq_valid(iq_valid[b]), .iq_index(iq_index[b]), .iq_i(iq_i[b]), .iq_q(iq_q[b]),
      .iq_last(),
      .pix_valid(pix_valid[b]), .pix_index(pix_index[b]), .pix(pix[b]), .pix_last(),
      .busy(chain_busy[b]));
  end

  // acquisition into the SRAM domain
  logic      acq_valid, acq_ready, acq_overflow;
  acq_word_t acq_word;

  acq_pack #(.FOLD(FOLD)) u_acq (
    .clk_dp, .rst_dp(rst_unit[RST_ACQ]), .cfg(cfg_dp),
    .iq_valid, .iq_index, .iq_i, .iq_q, .pix_valid, .pix_index, .pix, .line_tx,
    .frame_start, .frame_first, .frame_done, .frame_blanked, .frame_errors,
    .frame_cut, .freeze(seq_freeze), .unfreeze(seq_unfreeze),
    .busy(acq_busy), .overflow(acq_overflow),
    .clk_sram, .rst_sram(rst_sram_acq), .acq_valid, .acq_word, .acq_ready);

  // frame store and SRAM
  logic        rst_store, rst_store_pkt, rst_store_rbk;
  logic        cmd_valid, cmd_write;
  logic [19:0] cmd_addr;
  logic [35:0] cmd_wdata;
  logic [1:0]  cmd_tag, rd_tag;
  logic        rd_valid;
  logic [35:0] rd_data;
  logic        pkt_valid, pkt_ready, pkt_last;
  logic [31:0] pkt_data;
  logic        tail_toggle;
  logic        rbq_valid, rbq_ready;
  logic [17:0] rbq_first, rbq_count;
  logic        rbk_valid, rbk_ready, rbk_last;
  logic [31:0] rbk_data;
  logic [31:0] frame_count, dropped_count;

  frame_store u_store (
    .clk_sram, .rst_store, .rst_store_pkt, .rst_store_rbk,
    .acq_valid, .acq_word, .acq_ready,
    .cmd_valid, .cmd_write, .cmd_addr, .cmd_wdata, .cmd_tag,
    .rd_valid, .rd_tag, .rd_data,
    .clk_bridge, .rst_bridge,
    .pkt_valid, .pkt_data, .pkt_last, .pkt_ready,
    .tail_toggle,
    .rbq_valid, .rbq_ready, .rbq_first, .rbq_count,
    .rbk_valid, .rbk_data, .rbk_last, .rbk_ready,
    .frozen(store_frozen), .frame_count, .dropped_count,
    .buffer_state(), .iq_capture(), .iq_kept_valid(), .readback_active());

  logic [35:0] sram_dq_o, sram_dq_t, sram_dq_i;

  sram_ctrl u_sram (
    .clk_sram, .clk_sram_fwd, .clk_sram_cap, .rst_sram, .rst_store, .rst_store_pkt, .rst_store_rbk,
    .cmd_valid, .cmd_write, .cmd_addr, .cmd_wdata, .cmd_tag,
    .rd_valid, .rd_tag, .rd_data,
    .sram_clk, .sram_ce_n, .sram_we_n, .sram_a,
    .sram_dq_o, .sram_dq_t, .sram_dq_i);

  for (genvar i = 0; i < 36; i++) begin : g_dq
    BB u_dq (.I(sram_dq_o[i]), .T(sram_dq_t[i]), .O(sram_dq_i[i]), .B(sram_dq[i]));
  end

  // bridge, table loading and registers
  host_pkg::reg_req_t reg_req;
  host_pkg::reg_rsp_t reg_rsp;
  logic reg_req_valid, reg_req_ready, reg_rsp_valid, reg_rsp_ready;
  logic tw_valid, tw_ready, tw_empty, bad_packet;
  table_write_t tw_data;
  logic scanning_bridge;

  cdc_sync u_scanning (.clk(clk_bridge), .rst(rst_bridge), .d(scanning), .q(scanning_bridge));

  bridge u_bridge (
    .clk_bridge, .rst_bridge, .rst_pins(rst_bridge_pins), .rst_far(rst_bridge_far),
    .usb_data, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .clk_ctrl, .rst_ctrl,
    .reg_req_valid, .reg_req_ready, .reg_req,
    .reg_rsp_valid, .reg_rsp_ready, .reg_rsp,
    .tw_valid, .tw_ready, .tw_data, .tw_empty, .scanning(scanning_bridge),
    .rst_sram,
    .rbq_valid, .rbq_ready, .rbq_first, .rbq_count,
    .rbk_valid, .rbk_ready, .rbk_data,
    .pkt_valid, .pkt_ready, .pkt_data, .pkt_last,
    .usb_clk_pin(usb_clk), .tail_toggle,
    .bad_packet);

  table_loader u_tables (
    .clk_bridge, .rst_bridge(rst_bridge_tables),
    .in_valid(tw_valid), .in_ready(tw_ready), .in_data(tw_data), .in_empty(tw_empty),
    .clk_dp, .rst_dp, .tbl_we, .tbl_write);

  regs u_regs (
    .clk_ctrl, .rst_ctrl,
    .req_valid(reg_req_valid), .req_ready(reg_req_ready), .req(reg_req),
    .rsp_valid(reg_rsp_valid), .rsp_ready(reg_rsp_ready), .rsp(reg_rsp),
    .cfg(cfg_ctrl),
    .clk_dp, .rst_dp, .scanning, .early_line, .extra_line, .short_frame,
    .delay_clamp(clamp_event),
    .clk_link, .rst_link(rst_link_regs), .link_live(status_live), .link_ready, .train_done, .train_error,
    .link_frame_position(link_position),
    .link_clock_lost(link_lost), .link_slip, .link_window_error(link_window),
    .train_start,
    .clk_sram, .rst_sram, .frozen(store_frozen), .frame_count, .dropped_count,
    .clk_bridge, .rst_bridge, .bad_packet,
    .pll_lock({pll_b_lock, pll_a_lock}),
    .adc_pdwn, .adc_sclk, .adc_sdio, .adc_csb_n);

  // status lights: locked, scanning
  assign led = {scanning, pll_a_lock & pll_b_lock & pll_d_lock};

endmodule
