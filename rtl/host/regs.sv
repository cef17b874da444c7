// Register file in clk_ctrl. It serves one bridge request at a time: the
// write is checked and applied in one cycle, the register is read back in the
// next, and the response is held until the bridge takes it. Status from other
// domains arrives through synchronizers and events set sticky flags. The link
// counts are kept in clk_link and read across as Gray counts.
module regs
  import rx_pkg::cfg_t;
  import rx_pkg::CUT_W;
  import rx_pkg::LINK_CUT_RESET;
  import host_pkg::*;
(
  input  logic       clk_ctrl,
  input  logic       rst_ctrl,

  input  logic       req_valid,
  output logic       req_ready,
  input  reg_req_t   req,
  output logic       rsp_valid,
  input  logic       rsp_ready,
  output reg_rsp_t   rsp,

  output cfg_t       cfg,

  // datapath status
  input  logic       clk_dp,
  input  logic       rst_dp,
  input  logic       scanning,
  input  logic       early_line,
  input  logic       extra_line,
  input  logic       short_frame,
  input  logic       delay_clamp,

  // links
  input  logic       clk_link,
  input  logic       rst_link,
  input  logic [3:0] link_live,
  input  logic [3:0] link_ready,
  input  logic [3:0] train_done,
  input  logic [3:0] train_error,
  input  logic [3:0][3:0] link_frame_position,
  input  logic [3:0] link_clock_lost,
  input  logic [3:0] link_slip,
  input  logic [3:0] link_window_error,
  output logic [3:0] train_start,

  // frame store
  input  logic        clk_sram,
  input  logic        rst_sram,
  input  logic        frozen,
  input  logic [31:0] frame_count,
  input  logic [31:0] dropped_count,

  input  logic       clk_bridge,
  input  logic       rst_bridge,
  input  logic       bad_packet,

  input  logic [1:0] pll_lock,

  // converter control pins
  output logic [3:0] adc_pdwn,
  output logic       adc_sclk,
  inout  wire        adc_sdio,
  output logic [3:0] adc_csb_n
);

  // status synchronizers
  logic       scanning_s, frozen_s;
  logic [3:0] live_s, ready_s, trained_s, train_error_s;
  logic [1:0] lock_s;

  cdc_sync #(.WIDTH(2)) u_level (
    .clk(clk_ctrl), .rst(rst_ctrl), .d({scanning, frozen}), .q({scanning_s, frozen_s}));
  cdc_sync #(.WIDTH(16)) u_link_level (
    .clk(clk_ctrl), .rst(rst_ctrl), .d({link_ready, link_live, train_done, train_error}),
    .q({ready_s, live_s, trained_s, train_error_s}));

  // frame positions, four bits a link, through the multi-bit crossing
  logic [15:0] position_s;

  /* verilator lint_off PINCONNECTEMPTY */
  cfg_cdc #(.WIDTH(16)) u_position (
    .src_clk(clk_link), .src_rst(rst_link), .src_data(link_frame_position),
    .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_data(position_s), .dst_valid());
  /* verilator lint_on PINCONNECTEMPTY */
  cdc_sync #(.WIDTH(2)) u_lock (
    .clk(clk_ctrl), .rst(rst_ctrl), .d(pll_lock), .q(lock_s));

  // event pulses
  logic       ev_early, ev_extra, ev_short, ev_clamp;
  logic [3:0] ev_drop, ev_slip, ev_window;
  logic       ev_bad;

  pulse_cdc u_ev_early (.src_clk(clk_dp), .src_rst(rst_dp), .src_pulse(early_line),
                        .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_pulse(ev_early));
  pulse_cdc u_ev_extra (.src_clk(clk_dp), .src_rst(rst_dp), .src_pulse(extra_line),
                        .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_pulse(ev_extra));
  pulse_cdc u_ev_short (.src_clk(clk_dp), .src_rst(rst_dp), .src_pulse(short_frame),
                        .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_pulse(ev_short));
  pulse_cdc u_ev_clamp (.src_clk(clk_dp), .src_rst(rst_dp), .src_pulse(delay_clamp),
                        .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_pulse(ev_clamp));

  // The frame counts are the frame store's own, so FRAME_COUNT matches the
  // frame number in the headers.
  logic [31:0] frames_s, dropped_s, dropped_seen;

  /* verilator lint_off PINCONNECTEMPTY */
  cfg_cdc #(.WIDTH(32)) u_frames (
    .src_clk(clk_sram), .src_rst(rst_sram), .src_data(frame_count),
    .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_data(frames_s), .dst_valid());
  cfg_cdc #(.WIDTH(32)) u_dropped (
    .src_clk(clk_sram), .src_rst(rst_sram), .src_data(dropped_count),
    .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_data(dropped_s), .dst_valid());
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) dropped_seen <= '0;
    else          dropped_seen <= dropped_s;

  wire ev_dropped = (dropped_s != dropped_seen);
  pulse_cdc u_ev_bad (.src_clk(clk_bridge), .src_rst(rst_bridge), .src_pulse(bad_packet),
                      .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_pulse(ev_bad));

  logic [3:0] train_pulse;

  for (genvar k = 0; k < 4; k++) begin : g_link
    pulse_cdc u_ev_drop (.src_clk(clk_link), .src_rst(rst_link), .src_pulse(link_clock_lost[k]),
                         .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_pulse(ev_drop[k]));
    pulse_cdc u_ev_window (.src_clk(clk_link), .src_rst(rst_link), .src_pulse(link_window_error[k]),
                           .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_pulse(ev_window[k]));
    pulse_cdc u_ev_slip (.src_clk(clk_link), .src_rst(rst_link), .src_pulse(link_slip[k]),
                         .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_pulse(ev_slip[k]));
    pulse_cdc u_train (.src_clk(clk_ctrl), .src_rst(rst_ctrl), .src_pulse(train_pulse[k]),
                       .dst_clk(clk_link), .dst_rst(rst_link), .dst_pulse(train_start[k]));
  end

  // lock loss is the falling edge of a synchronized lock
  logic [1:0] lock_seen;
  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) lock_seen <= '0;
    else          lock_seen <= lock_s;

  wire ev_unlock = |(lock_seen & ~lock_s);

  // registers
  logic                   scan_enable, freeze;
  logic [9:0]             lag_d;
  logic [12:0]            samples_per_line;
  logic [6:0]             transmits_per_frame;
  logic [1:0]             decim_phase;
  logic [4:0]             conv_latency;
  logic [12:0]            log_offset;
  logic [15:0]            log_scale;
  logic [4:0]             avg_weight;
  logic [3:0]             link_enable;
  logic [CUT_W-1:0]       link_cut;
  logic [3:0]             pdwn;
  logic [27:0]            spi_command;
  logic [ERR_BITS-1:0]    error_flags;
  logic [3:0][15:0]       drop_count;
  logic [3:0][15:0]       slip_count;

  logic       spi_start, spi_busy;
  logic [7:0] spi_read;

  // request decode
  wire [15:0] addr  = req.addr;
  wire [31:0] wdata = req.data;

  logic known, writable, shaping, value_ok, must_wait;

  always_comb begin
    known    = 1'b1;
    writable = 1'b1;
    shaping  = 1'b0;
    value_ok = 1'b1;
    unique case (addr)
      REG_ID, REG_VERSION, REG_STATUS, REG_LINK_STATUS, REG_SPI_READ,
      REG_FRAME_COUNT, REG_DROPPED_COUNT,
      REG_LINK_COUNT_0, REG_LINK_COUNT_0 + 16'd1,
      REG_LINK_COUNT_0 + 16'd2, REG_LINK_COUNT_0 + 16'd3:
        writable = 1'b0;
      REG_CONTROL, REG_ERROR_FLAGS, REG_LINK_ENABLE, REG_LINK_TRAIN, REG_ADC_PDWN: ;
      REG_LAG_D: begin
        shaping  = 1'b1;
        value_ok = (wdata < 32'd1024);
      end
      REG_SAMPLES_PER_LINE: begin
        shaping  = 1'b1;
        value_ok = (wdata >= 32'd256) && (wdata <= 32'd4096) && (wdata[6:0] == 7'd0);
      end
      REG_TRANSMITS_PER_FRAME: begin
        shaping  = 1'b1;
        value_ok = (wdata >= 32'd1) && (wdata <= 32'd64);
      end
      REG_DECIM_PHASE: begin
        shaping  = 1'b1;
        value_ok = (wdata < 32'd4);
      end
      REG_CONV_LATENCY: begin
        shaping  = 1'b1;
        value_ok = (wdata < 32'd32);
      end
      // A cut of 84 or more leaves no ring distance a link can accept.
      REG_LINK_CUT: begin
        shaping  = 1'b1;
        value_ok = (wdata < 32'd84);
      end
      REG_LOG_OFFSET: value_ok = (wdata < 32'd8192);
      REG_LOG_SCALE:  value_ok = (wdata < 32'd65536);
      REG_AVG_WEIGHT: value_ok = (wdata <= 32'd16);
      REG_SPI_COMMAND:
        value_ok = (wdata[27:24] != 4'd0) &&
                   (!wdata[23] || (wdata[27:24] & (wdata[27:24] - 4'd1)) == 4'd0);
      default: known = 1'b0;
    endcase
  end

  // A scan enable written by an earlier command counts at once, because the
  // synchronized scanning level arrives several cycles later.
  wire scan_busy = scan_enable || scanning_s;

  logic [7:0] status;
  always_comb begin
    if (!known || (req.write && !writable)) status = ST_BAD_ADDR;
    else if (req.write && shaping && scan_busy) status = ST_SCANNING;
    else if (req.write && !value_ok)           status = ST_BAD_ADDR;
    else                                       status = ST_DONE;
  end

  // SPI requests wait for the engine
  assign must_wait = spi_busy && ((addr == REG_SPI_COMMAND && req.write) ||
                                  (addr == REG_SPI_READ && !req.write));

  typedef enum logic [1:0] { R_IDLE, R_READ, R_RESPOND } req_state_e;
  req_state_e rstate;
  logic [7:0]  rsp_status;
  logic [15:0] rsp_addr;

  // not ready in reset: the idle state is also the reset state
  assign req_ready = (rstate == R_IDLE) && req_valid && !must_wait && !rst_ctrl;

  wire do_write = req_ready && req.write && (status == ST_DONE);

  // read mux
  logic [31:0] read_value;
  always_comb begin
    unique case (rsp_addr)
      REG_ID:                  read_value = ID_VALUE;
      REG_VERSION:             read_value = VERSION_VALUE;
      REG_CONTROL:             read_value = {30'h0, freeze, scan_enable};
      REG_STATUS:              read_value = {27'h0, spi_busy, lock_s, frozen_s, scanning_s};
      REG_ERROR_FLAGS:         read_value = 32'(error_flags);
      REG_LAG_D:               read_value = 32'(lag_d);
      REG_SAMPLES_PER_LINE:    read_value = 32'(samples_per_line);
      REG_TRANSMITS_PER_FRAME: read_value = 32'(transmits_per_frame);
      REG_DECIM_PHASE:         read_value = 32'(decim_phase);
      REG_CONV_LATENCY:        read_value = 32'(conv_latency);
      REG_LOG_OFFSET:          read_value = 32'(log_offset);
      REG_LOG_SCALE:           read_value = 32'(log_scale);
      REG_AVG_WEIGHT:          read_value = 32'(avg_weight);
      REG_LINK_ENABLE:         read_value = 32'(link_enable);
      REG_LINK_TRAIN:          read_value = 32'(trained_s);
      REG_LINK_STATUS:         read_value = {ready_s, position_s, train_error_s, trained_s, live_s};
      REG_LINK_CUT:            read_value = 32'(link_cut);
      REG_LINK_COUNT_0:        read_value = {slip_count[0], drop_count[0]};
      REG_LINK_COUNT_0 + 16'd1: read_value = {slip_count[1], drop_count[1]};
      REG_LINK_COUNT_0 + 16'd2: read_value = {slip_count[2], drop_count[2]};
      REG_LINK_COUNT_0 + 16'd3: read_value = {slip_count[3], drop_count[3]};
      REG_ADC_PDWN:            read_value = 32'(pdwn);
      REG_SPI_COMMAND:         read_value = 32'(spi_command);
      REG_SPI_READ:            read_value = 32'(spi_read);
      REG_FRAME_COUNT:         read_value = frames_s;
      REG_DROPPED_COUNT:       read_value = dropped_s;
      default:                 read_value = 32'h0;
    endcase
  end

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) begin
      rstate     <= R_IDLE;
      rsp_status <= ST_DONE;
      rsp_addr   <= '0;
      rsp_valid  <= 1'b0;
      rsp        <= '0;
    end else begin
      unique case (rstate)
        R_IDLE:
          if (req_ready) begin
            rsp_status <= status;
            rsp_addr   <= addr;
            rstate     <= R_READ;
          end
        R_READ: begin
          rsp       <= '{status: rsp_status, data: read_value, scan_enable: scan_enable};
          rsp_valid <= 1'b1;
          rstate    <= R_RESPOND;
        end
        R_RESPOND:
          if (rsp_ready) begin
            rsp_valid <= 1'b0;
            rstate    <= R_IDLE;
          end
        default: rstate <= R_IDLE;
      endcase
    end

  // register writes
  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) begin
      scan_enable         <= 1'b0;
      freeze              <= 1'b0;
      lag_d               <= 10'd512;
      samples_per_line    <= 13'd4096;
      transmits_per_frame <= 7'd64;
      decim_phase         <= 2'd0;
      conv_latency        <= 5'd16;
      log_offset          <= 13'd0;
      log_scale           <= 16'd409;
      avg_weight          <= 5'd16;
      link_enable         <= 4'hF;
      link_cut            <= CUT_W'(LINK_CUT_RESET);
      pdwn                <= 4'h0;
      spi_command         <= '0;
    end else if (do_write) begin
      unique case (addr)
        REG_CONTROL:             {freeze, scan_enable} <= wdata[1:0];
        REG_LAG_D:               lag_d               <= wdata[9:0];
        REG_SAMPLES_PER_LINE:    samples_per_line    <= wdata[12:0];
        REG_TRANSMITS_PER_FRAME: transmits_per_frame <= wdata[6:0];
        REG_DECIM_PHASE:         decim_phase         <= wdata[1:0];
        REG_CONV_LATENCY:        conv_latency        <= wdata[4:0];
        REG_LOG_OFFSET:          log_offset          <= wdata[12:0];
        REG_LOG_SCALE:           log_scale           <= wdata[15:0];
        REG_AVG_WEIGHT:          avg_weight          <= wdata[4:0];
        REG_LINK_ENABLE:         link_enable         <= wdata[3:0];
        REG_LINK_CUT:            link_cut            <= wdata[CUT_W-1:0];
        REG_ADC_PDWN:            pdwn                <= wdata[3:0];
        REG_SPI_COMMAND:         spi_command         <= wdata[27:0];
        default: ;
      endcase
    end

  assign spi_start   = do_write && (addr == REG_SPI_COMMAND);
  assign train_pulse = (do_write && addr == REG_LINK_TRAIN) ? wdata[3:0] : 4'h0;

  // sticky flags: a new event wins over a clear in the same cycle
  logic [ERR_BITS-1:0] events;
  logic [ERR_BITS-1:0] clear;

  always_comb begin
    events = '0;
    events[ERR_EARLY_LINE]    = ev_early;
    events[ERR_EXTRA_LINE]    = ev_extra;
    events[ERR_SHORT_FRAME]   = ev_short;
    events[ERR_DELAY_CLAMP]   = ev_clamp;
    events[ERR_LINK_DROP]     = |ev_drop;
    events[ERR_LINK_SLIP]     = |ev_slip;
    events[ERR_FRAME_DROPPED] = ev_dropped;
    events[ERR_BAD_PACKET]    = ev_bad;
    events[ERR_PLL_UNLOCK]    = ev_unlock;
    events[ERR_LINK_WINDOW]   = |ev_window;
    clear = (do_write && addr == REG_ERROR_FLAGS) ? wdata[ERR_BITS-1:0] : '0;
  end

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) error_flags <= '0;
    else          error_flags <= (error_flags & ~clear) | events;

  // link counters
  for (genvar k = 0; k < 4; k++) begin : g_count
    count_cdc u_drop_count (.src_clk(clk_link), .src_pulse(link_clock_lost[k]),
                            .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_count(drop_count[k]));
    count_cdc u_slip_count (.src_clk(clk_link), .src_pulse(link_slip[k]),
                            .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_count(slip_count[k]));
  end

  // converter control
  adc_spi u_spi (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .start(spi_start), .select(wdata[27:24]), .instruction(wdata[23:8]),
    .write_data(wdata[7:0]), .busy(spi_busy), .read_data(spi_read),
    .adc_sclk, .adc_sdio, .adc_csb_n);

  (* syn_useioff = 1 *) logic [3:0] pdwn_q;
  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) pdwn_q <= 4'h0;
    else          pdwn_q <= pdwn;
  assign adc_pdwn = pdwn_q;

  assign cfg = '{scan_enable: scan_enable, freeze: freeze, lag_d: lag_d,
                 samples_per_line: samples_per_line, transmits_per_frame: transmits_per_frame,
                 decim_phase: decim_phase, log_offset: log_offset, log_scale: log_scale,
                 avg_weight: avg_weight, conv_latency: conv_latency, link_enable: link_enable,
                 link_cut: link_cut};

endmodule
