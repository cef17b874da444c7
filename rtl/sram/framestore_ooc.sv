// Packer, frame store and SRAM controller without pads, for out-of-context timing
module framestore_ooc
  import rx_pkg::*;
#(
  parameter int FOLD = 3
) (
  input  logic        clk_dp,
  input  logic        rst_dp,
  input  cfg_t        cfg,
  input  logic [NUM_BEAMS-1:0]            iq_valid,
  input  logic [NUM_BEAMS-1:0][9:0]       iq_index,
  input  logic [NUM_BEAMS-1:0][IQ_W-1:0]  iq_i,
  input  logic [NUM_BEAMS-1:0][IQ_W-1:0]  iq_q,
  input  logic [NUM_BEAMS-1:0]            pix_valid,
  input  logic [NUM_BEAMS-1:0][9:0]       pix_index,
  input  logic [NUM_BEAMS-1:0][PIX_W-1:0] pix,
  input  logic [5:0]  line_tx,
  input  logic        frame_start,
  input  logic        frame_first,
  input  logic        frame_done,
  input  logic [3:0]  frame_blanked,
  input  logic [31:0] frame_errors,
  input  logic        frame_cut,
  input  logic        freeze,
  input  logic        unfreeze,
  output logic        busy,
  output logic        overflow,
  input  logic        clk_sram,
  input  logic        clk_sram_fwd,
  input  logic        clk_sram_cap,
  input  logic        rst_sram,
  input  logic        clk_bridge,
  input  logic        rst_bridge,
  output logic        pkt_valid,
  output logic [31:0] pkt_data,
  output logic        pkt_last,
  input  logic        pkt_ready,
  input  logic        tail_toggle,
  input  logic        rbq_valid,
  output logic        rbq_ready,
  input  logic [17:0] rbq_first,
  input  logic [17:0] rbq_count,
  output logic        rbk_valid,
  output logic [31:0] rbk_data,
  output logic        rbk_last,
  input  logic        rbk_ready,
  output logic        frozen,
  output logic [31:0] frame_count,
  output logic [31:0] dropped_count,
  output logic [3:0]  buffer_state,
  output logic        iq_capture,
  output logic        iq_kept_valid,
  output logic        readback_active,
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic [19:0] sram_a,
  output logic [35:0] sram_dq_o,
  output logic [35:0] sram_dq_t,
  input  logic [35:0] sram_dq_i
);

  logic        rst_store, rst_store_pkt, rst_store_rbk;
  logic        acq_valid, acq_ready;
  acq_word_t   acq_word;
  logic        cmd_valid, cmd_write, rd_valid;
  logic [19:0] cmd_addr;
  logic [35:0] cmd_wdata, rd_data;
  logic [1:0]  cmd_tag, rd_tag;

  acq_pack #(.FOLD(FOLD)) u_acq (.*);

  frame_store u_store (.*);

  sram_ctrl #(.PADS(1'b0)) u_ctrl (.*);

endmodule
