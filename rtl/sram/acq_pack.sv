// Acquisition packer, clk_dp to clk_sram. Each beam's I/Q point and each
// completed group of four pixels waits in a holding register of its own,
// and one held word a cycle is written into the dual-clock FIFO, I/Q before
// pixels. Frame events wait until every data word ahead of them is in the
// FIFO, so the stream keeps the order in which the sequencer saw it. After a
// reset the first word is a cut marked as a restart, which ends any frame
// that the store was writing before the reset.
module acq_pack
  import rx_pkg::*;
#(
  // FOLD sets only the input rate, which the FIFO depth already covers
  /* verilator lint_off UNUSEDPARAM */
  parameter int FOLD       = 3,
  /* verilator lint_on UNUSEDPARAM */
  parameter int DEPTH_LOG2 = 5
) (
  input  logic                         clk_dp,
  input  logic                         rst_dp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                         cfg,      // clk_dp copy, frame geometry and weight
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [NUM_BEAMS-1:0]         iq_valid,
  input  logic [NUM_BEAMS-1:0][9:0]    iq_index,
  input  logic [NUM_BEAMS-1:0][IQ_W-1:0] iq_i,
  input  logic [NUM_BEAMS-1:0][IQ_W-1:0] iq_q,
  input  logic [NUM_BEAMS-1:0]         pix_valid,
  input  logic [NUM_BEAMS-1:0][9:0]    pix_index,
  input  logic [NUM_BEAMS-1:0][PIX_W-1:0] pix,
  input  logic [5:0]                   line_tx,

  input  logic                         frame_start,
  input  logic                         frame_first,
  input  logic                         frame_done,
  input  logic [3:0]                   frame_blanked,
  input  logic [31:0]                  frame_errors,
  input  logic                         frame_cut,
  input  logic                         freeze,
  input  logic                         unfreeze,

  output logic                         busy,
  output logic                         overflow,

  input  logic                         clk_sram,
  input  logic                         rst_sram,
  output logic                         acq_valid,
  output acq_word_t                    acq_word,
  input  logic                         acq_ready
);

  // holding registers
  logic      [NUM_BEAMS-1:0] iq_held;
  acq_word_t [NUM_BEAMS-1:0] iq_word;
  logic      [NUM_BEAMS-1:0] pix_held;
  acq_word_t [NUM_BEAMS-1:0] pix_word;
  logic      [NUM_BEAMS-1:0][23:0] pix_partial;

  // pending events, in stream order: cut or done, freeze, unfreeze, start
  logic        cut_held, done_held, freeze_held, unfreeze_held, start_held;
  logic        restart_held;
  logic [35:0] done_data, start_data;

  // one word a cycle, through two registers into the FIFO
  logic        take_valid;
  acq_word_t   take_word;
  logic        wr_en;
  acq_word_t   wr_word;
  logic        wr_full;
  logic        wrote;
  logic [DEPTH_LOG2:0] wr_level;
  logic [NUM_BEAMS-1:0] take_iq, take_pix;
  logic        iq_any, data_held;
  logic        take_cut, take_done, take_freeze, take_unfreeze, take_start;

  // One-hot select in stream order, then an AND-OR of the held words in two
  // steps: within each group (I/Q, pixels, events) into a register, then
  // across the groups into the FIFO's input register. A single AND-OR came
  // out at six LUT levels with long hops in the chain band.
  logic [NUM_BEAMS-1:0] iq_lower, pix_lower;
  logic                 cut_sel, done_sel, freeze_sel, unfreeze_sel, start_sel;
  acq_word_t            cut_word, done_word, freeze_word, unfreeze_word, start_word;

  always_comb begin
    iq_lower  = '0;
    pix_lower = '0;
    for (int b = 1; b < NUM_BEAMS; b++) begin
      iq_lower[b]  = iq_lower[b-1] || iq_held[b-1];
      pix_lower[b] = pix_lower[b-1] || pix_held[b-1];
    end
    take_iq  = iq_held & ~iq_lower;
    take_pix = iq_any ? '0 : pix_held & ~pix_lower;
  end

  assign cut_sel      = !data_held && cut_held;
  assign done_sel     = !data_held && !cut_held && done_held;
  assign freeze_sel   = !data_held && !cut_held && !done_held && freeze_held;
  assign unfreeze_sel = !data_held && !cut_held && !done_held && !freeze_held && unfreeze_held;
  assign start_sel    = !data_held && !cut_held && !done_held && !freeze_held && !unfreeze_held
                     && start_held;

  // the restart cut waits for the end of the FIFO's reset
  assign take_cut      = cut_sel && !(restart_held && wr_full);
  assign take_done     = done_sel;
  assign take_freeze   = freeze_sel;
  assign take_unfreeze = unfreeze_sel;
  assign take_start    = start_sel;
  assign take_valid    = data_held || take_cut || done_sel || freeze_sel || unfreeze_sel || start_sel;

  always_comb begin
    cut_word      = '0;
    cut_word.kind = ACQ_FRAME_CUT;
    cut_word.data = {35'h0, restart_held};
    done_word      = '0;
    done_word.kind = ACQ_FRAME_DONE;
    done_word.data = done_data;
    freeze_word      = '0;
    freeze_word.kind = ACQ_FREEZE;
    unfreeze_word      = '0;
    unfreeze_word.kind = ACQ_UNFREEZE;
    start_word      = '0;
    start_word.kind = ACQ_FRAME_START;
    start_word.data = start_data;
  end

  acq_word_t iq_pick, pix_pick, event_pick;
  acq_word_t iq_stage, pix_stage, event_stage;
  logic      stage_valid;

  always_comb begin
    iq_pick  = '0;
    pix_pick = '0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      iq_pick  = iq_pick  | ({$bits(acq_word_t){take_iq[b]}}  & iq_word[b]);
      pix_pick = pix_pick | ({$bits(acq_word_t){take_pix[b]}} & pix_word[b]);
    end
    event_pick = ({$bits(acq_word_t){cut_sel}} & cut_word)
               | ({$bits(acq_word_t){done_sel}} & done_word)
               | ({$bits(acq_word_t){freeze_sel}} & freeze_word)
               | ({$bits(acq_word_t){unfreeze_sel}} & unfreeze_word)
               | ({$bits(acq_word_t){start_sel}} & start_word);
  end

  always_ff @(posedge clk_dp) begin
    iq_stage    <= iq_pick;
    pix_stage   <= pix_pick;
    event_stage <= event_pick;
  end

  assign take_word = iq_stage | pix_stage | event_stage;

  // A word is taken whether or not the FIFO accepts it. A full FIFO is an
  // overflow, which the sizing rules out and testbenches assert against.
  logic [NUM_BEAMS-1:0] hold_overrun;

  // holding registers and word assembly, per beam
  logic [NUM_BEAMS-1:0] iq_held_next, pix_held_next;

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_beam
    logic pix_complete;

    assign pix_complete     = pix_valid[b] && pix_index[b][1:0] == 2'd3;
    assign iq_held_next[b]  = iq_valid[b] || (iq_held[b] && !take_iq[b]);
    assign pix_held_next[b] = pix_complete || (pix_held[b] && !take_pix[b]);

    always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp) begin
        iq_held[b]      <= 1'b0;
        pix_held[b]     <= 1'b0;
        hold_overrun[b] <= 1'b0;
      end else begin
        hold_overrun[b] <= (iq_valid[b] && iq_held[b] && !take_iq[b])
                        || (pix_complete && pix_held[b] && !take_pix[b]);
        iq_held[b]      <= iq_held_next[b];
        pix_held[b]     <= pix_held_next[b];
      end

    always_ff @(posedge clk_dp) begin
      if (iq_valid[b]) begin
        iq_word[b].kind  <= ACQ_IQ;
        iq_word[b].line  <= {line_tx, 2'(b)};
        iq_word[b].index <= iq_index[b];
        iq_word[b].data  <= {iq_q[b], iq_i[b]};
      end
      if (pix_valid[b]) begin
        case (pix_index[b][1:0])
          2'd0: pix_partial[b][7:0]   <= pix[b];
          2'd1: pix_partial[b][15:8]  <= pix[b];
          2'd2: pix_partial[b][23:16] <= pix[b];
          default: begin
            pix_word[b].kind  <= ACQ_PIXEL;
            pix_word[b].line  <= {line_tx, 2'(b)};
            pix_word[b].index <= {2'b00, pix_index[b][9:2]};
            pix_word[b].data  <= {4'h0, pix[b], pix_partial[b]};
          end
        endcase
      end
    end
  end

  // Any-held flags, registered from the next hold state. Taken as the OR of
  // the held flags, they put five LUT levels and long routes in front of the
  // marker selects, which missed clk_dp (runs/dp-margin-1.md).
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      iq_any    <= 1'b0;
      data_held <= 1'b0;
    end else begin
      iq_any    <= |iq_held_next;
      data_held <= |iq_held_next || |pix_held_next;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk_dp)
    if (!rst_dp && (iq_any != |iq_held || data_held != (|iq_held || |pix_held)))
      $error("acq_pack: registered any-held flag differs from the held flags");
`endif

  // frame events
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      cut_held      <= 1'b1;
      restart_held  <= 1'b1;
      done_held     <= 1'b0;
      freeze_held   <= 1'b0;
      unfreeze_held <= 1'b0;
      start_held    <= 1'b0;
    end else begin
      if (frame_cut)          cut_held <= 1'b1;
      else if (take_cut)      cut_held <= 1'b0;
      if (take_cut)           restart_held <= 1'b0;
      if (frame_done)         done_held <= 1'b1;
      else if (take_done)     done_held <= 1'b0;
      if (freeze)             freeze_held <= 1'b1;
      else if (take_freeze)   freeze_held <= 1'b0;
      if (unfreeze)           unfreeze_held <= 1'b1;
      else if (take_unfreeze) unfreeze_held <= 1'b0;
      if (frame_start)        start_held <= 1'b1;
      else if (take_start)    start_held <= 1'b0;
    end

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      stage_valid <= 1'b0;
      wr_en       <= 1'b0;
    end else begin
      stage_valid <= take_valid;
      wr_en       <= stage_valid;
    end

  always_ff @(posedge clk_dp) wr_word <= take_word;

  // frame parameters are taken as the frame starts, in clk_dp
  always_ff @(posedge clk_dp) begin
    if (frame_done)  done_data  <= {frame_errors, frame_blanked};
    if (frame_start) start_data <= {cfg.transmits_per_frame, cfg.samples_per_line, 7'h00,
                                    cfg.avg_weight, 3'b000, frame_first};
  end

  // clock crossing
  logic      rd_valid;
  acq_word_t rd_data;

  store_fifo #(.WIDTH($bits(acq_word_t)), .DEPTH_LOG2(DEPTH_LOG2)) u_fifo (
    .wr_clk(clk_dp), .wr_rst(rst_dp), .wr_en(wr_en), .wr_data(wr_word),
    .wr_full(wr_full), .wr_level(wr_level),
    .rd_clk(clk_sram), .rd_rst(rst_sram), .rd_en(acq_ready),
    .rd_data(rd_data), .rd_valid(rd_valid));

  assign acq_valid = rd_valid;
  assign acq_word  = rd_data;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      overflow <= 1'b0;
      wrote    <= 1'b0;
    end else begin
      overflow <= (wr_en && wr_full) || |hold_overrun;
      wrote    <= wr_en && !wr_full;
    end

  // Busy until the FIFO has handed every word to clk_sram. The level misses
  // the last cycle's write, which wrote covers.
  assign busy = data_held || cut_held || done_held || freeze_held || unfreeze_held
             || start_held || stage_valid || wr_en || wrote || wr_level != '0;

endmodule
