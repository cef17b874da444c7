// Shared sizes and types of the receive image
package rx_pkg;

  // array and line
  localparam int NUM_LINKS    = 4;
  localparam int CH_PER_LINK  = 8;
  localparam int NUM_CH       = 32;
  localparam int NUM_BEAMS    = 4;
  localparam int MAX_SAMPLES  = 4096;
  localparam int MAX_TRANSMITS = 64;
  localparam int RING_DEPTH   = 1024;
  localparam int KNOTS        = 512;
  localparam int ZONES        = 32;

  // Slots from a conversion's encode edge, less CONV_LATENCY, to the slot in
  // which every link presents it. Fixed by the link receiver's alignment.
  localparam int LINK_LATENCY_SLOTS = 8;

  // word widths
  localparam int SAMPLE_W = 12;
  localparam int BEAM_W   = 17;
  localparam int FILT_W   = 18;
  localparam int COEF_W   = 18;
  localparam int KNOT_W   = 18;
  localparam int APOD_W   = 16;
  localparam int IQ_W     = 18;
  localparam int ENV_W    = 20;
  localparam int LOG_W    = 13;
  localparam int PIX_W    = 8;

  // register fields
  localparam int LAG_W    = 10;
  localparam int NSAMP_W  = 13;
  localparam int NTX_W    = 7;
  localparam int CUT_W    = 7;

  // Link cut at reset, in bits of the slot grid. It puts the simulated
  // board's frame boundary (position 7) at window position 5.
  localparam int LINK_CUT_RESET = 37;

  // table kinds, select = kind << 4 | beam
  localparam logic [3:0] TBL_DELAY = 4'h1;
  localparam logic [3:0] TBL_APOD  = 4'h2;
  localparam logic [3:0] TBL_BPF   = 4'h3;
  localparam logic [3:0] TBL_COS   = 4'h4;
  localparam logic [3:0] TBL_SIN   = 4'h5;
  localparam logic [3:0] TBL_LPF   = 4'h6;
  localparam logic [3:0] TBL_ALL_BEAMS = 4'hF;

  // table write into clk_dp
  typedef struct packed {
    logic [7:0]  select;
    logic [13:0] addr;
    logic [17:0] data;
  } table_write_t;

  // configuration snapshot, from clk_ctrl to every domain through cfg_cdc
  typedef struct packed {
    logic               scan_enable;
    logic               freeze;
    logic [LAG_W-1:0]   lag_d;
    logic [NSAMP_W-1:0] samples_per_line;
    logic [NTX_W-1:0]   transmits_per_frame;
    logic [1:0]         decim_phase;
    logic [LOG_W-1:0]   log_offset;
    logic [15:0]        log_scale;
    logic [4:0]         avg_weight;
    logic [4:0]         conv_latency;
    logic [3:0]         link_enable;
    logic [CUT_W-1:0]   link_cut;
  } cfg_t;

  localparam int CFG_W = $bits(cfg_t);

  // acquisition stream, clk_dp to clk_sram
  typedef enum logic [2:0] {
    ACQ_PIXEL      = 3'd0,   // 4 pixels, line, word index
    ACQ_IQ         = 3'd1,   // one I/Q point, line, point index
    ACQ_FRAME_START = 3'd2,  // data[0] first-frame flag
    ACQ_FRAME_DONE = 3'd3,   // frame complete, data = header fields
    ACQ_FRAME_CUT  = 3'd4,   // frame cut short
    ACQ_FREEZE     = 3'd5,   // freeze takes effect here
    ACQ_UNFREEZE   = 3'd6
  } acq_kind_e;

  typedef struct packed {
    acq_kind_e   kind;
    logic [7:0]  line;
    logic [9:0]  index;
    logic [35:0] data;
  } acq_word_t;

endpackage
