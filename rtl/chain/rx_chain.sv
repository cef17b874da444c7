// Receive chain of one beam: bandpass, demodulation, low-pass and decimation
// by 4, CORDIC envelope and log compression, one input sample per slot of
// FOLD cycles. The line registers (decimation phase, log offset and scale) are
// latched with in_first, and the filter and trigonometric tables take the
// table writes addressed to this beam or to all beams.
module rx_chain
  import rx_pkg::BEAM_W, rx_pkg::FILT_W, rx_pkg::IQ_W, rx_pkg::ENV_W, rx_pkg::LOG_W,
         rx_pkg::PIX_W, rx_pkg::table_write_t, rx_pkg::TBL_BPF, rx_pkg::TBL_COS,
         rx_pkg::TBL_SIN, rx_pkg::TBL_LPF, rx_pkg::TBL_ALL_BEAMS;
#(
  parameter int FOLD = 3,
  parameter int BEAM = 0
) (
  input  logic                     clk_dp,
  input  logic                     rst_dp,

  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic signed [BEAM_W-1:0] in_data,

  input  logic [1:0]               decim_phase,
  input  logic [LOG_W-1:0]         log_offset,
  input  logic [15:0]              log_scale,

  input  logic                     tbl_we,
  input  table_write_t             tbl_write,

  output logic                     iq_valid,
  output logic [9:0]               iq_index,
  output logic signed [IQ_W-1:0]   iq_i,
  output logic signed [IQ_W-1:0]   iq_q,
  output logic                     iq_last,

  output logic                     pix_valid,
  output logic [9:0]               pix_index,
  output logic [PIX_W-1:0]         pix,
  output logic                     pix_last,

  output logic                     busy
);

  // table writes for this beam
  logic         write_q;
  table_write_t write_data;
  logic         beam_hit;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) write_q <= 1'b0;
    else        write_q <= tbl_we;

  always_ff @(posedge clk_dp) write_data <= tbl_write;

  assign beam_hit = write_q && (write_data.select[3:0] == 4'(BEAM) ||
                                write_data.select[3:0] == TBL_ALL_BEAMS);

  // The decoded enables are registered, with the entry beside them, because
  // the decode fed every coefficient's clock enable and missed clk_dp.
  logic         write_bpf;
  logic         write_trig;
  logic         write_lpf;
  table_write_t write_entry;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      write_bpf  <= 1'b0;
      write_trig <= 1'b0;
      write_lpf  <= 1'b0;
    end else begin
      write_bpf  <= beam_hit && write_data.select[7:4] == TBL_BPF && write_data.addr < 14'd12;
      write_trig <= beam_hit && (write_data.select[7:4] == TBL_COS ||
                                 write_data.select[7:4] == TBL_SIN) && write_data.addr < 14'd512;
      write_lpf  <= beam_hit && write_data.select[7:4] == TBL_LPF && write_data.addr < 14'd24;
    end

  always_ff @(posedge clk_dp) write_entry <= write_data;

  // line registers and input gate
  logic             accept;
  logic             in_line;
  logic [1:0]       line_phase;
  logic [LOG_W-1:0] line_offset;
  logic [15:0]      line_scale;

  assign accept = in_valid && (in_first || in_line);

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp)      in_line <= 1'b0;
    else if (accept) in_line <= !in_last;

  // a line's first sample always loads these before any unit reads them
  always_ff @(posedge clk_dp)
    if (accept && in_first) begin
      line_phase  <= decim_phase;
      line_offset <= log_offset;
      line_scale  <= log_scale;
    end

  // bandpass
  logic                     bp_valid;
  logic                     bp_first;
  logic                     bp_last;
  logic signed [FILT_W-1:0] bp_data;

  chain_bandpass #(.FOLD(FOLD)) u_bandpass (
    .clk(clk_dp), .rst(rst_dp),
    .coef_we(write_bpf), .coef_addr(write_entry.addr[3:0]), .coef_data(write_entry.data),
    .in_valid(accept), .in_first(in_first), .in_last(in_last), .in_data(in_data),
    .out_valid(bp_valid), .out_first(bp_first), .out_last(bp_last), .out_data(bp_data));

  // demodulation
  logic                     mix_valid;
  logic                     mix_first;
  logic                     mix_last;
  logic signed [FILT_W-1:0] mix_i;
  logic signed [FILT_W-1:0] mix_q;

  chain_demod #(.FOLD(FOLD)) u_demod (
    .clk(clk_dp), .rst(rst_dp),
    .table_we(write_trig), .table_sine(write_entry.select[7:4] == TBL_SIN),
    .table_addr(write_entry.addr[8:0]), .table_data(write_entry.data),
    .in_valid(bp_valid), .in_first(bp_first), .in_last(bp_last), .in_data(bp_data),
    .out_valid(mix_valid), .out_first(mix_first), .out_last(mix_last),
    .out_i(mix_i), .out_q(mix_q));

  // low-pass and decimation
  logic lp_first;

  chain_lowpass #(.FOLD(FOLD)) u_lowpass (
    .clk(clk_dp), .rst(rst_dp),
    .coef_we(write_lpf), .coef_addr(write_entry.addr[4:0]), .coef_data(write_entry.data),
    .decim_phase(line_phase),
    .in_valid(mix_valid), .in_first(mix_first), .in_last(mix_last),
    .in_i(mix_i), .in_q(mix_q),
    .out_valid(iq_valid), .out_first(lp_first), .out_last(iq_last),
    .out_i(iq_i), .out_q(iq_q));

  // envelope
  logic             env_valid;
  logic             env_first;
  logic             env_last;
  logic [ENV_W-1:0] env_data;

  chain_envelope #(.FOLD(FOLD)) u_envelope (
    .clk(clk_dp), .rst(rst_dp),
    .in_valid(iq_valid), .in_first(lp_first), .in_last(iq_last), .in_i(iq_i), .in_q(iq_q),
    .out_valid(env_valid), .out_first(env_first), .out_last(env_last), .out_data(env_data));

  // log compression
  logic pix_first;

  chain_log #(.FOLD(FOLD)) u_log (
    .clk(clk_dp), .rst(rst_dp),
    .log_offset(line_offset), .log_scale(line_scale),
    .in_valid(env_valid), .in_first(env_first), .in_last(env_last), .in_data(env_data),
    .out_valid(pix_valid), .out_first(pix_first), .out_last(pix_last), .out_data(pix));

  // point indices
  logic [9:0] iq_count;
  logic [9:0] pix_count;

  assign iq_index  = lp_first ? '0 : iq_count;
  assign pix_index = pix_first ? '0 : pix_count;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      iq_count  <= '0;
      pix_count <= '0;
    end else begin
      if (iq_valid)  iq_count  <= iq_index + 1'b1;
      if (pix_valid) pix_count <= pix_index + 1'b1;
    end

  // busy from the first sample to the last pixel
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp)                  busy <= 1'b0;
    else if (accept && in_first) busy <= 1'b1;
    else if (pix_valid && pix_last) busy <= 1'b0;

endmodule
