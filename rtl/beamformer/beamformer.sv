// Receive beamformer: four beams focused from 32 channels, one output per beam
// and slot. Line buffers at the edges take one write and every beam's read in
// each slot. The delay tables, ring address generators, apodization and sums
// sit mid-device, with register hops on the long routes both ways. The
// generators are started so that the reads of output k fall in the slot in
// which sample k + D is written, or later for a lag below LAG_MIN.
module beamformer
  import rx_pkg::*;
  import bf_pkg::*;
#(
  parameter int FOLD      = 3,
  parameter int HOPS_OUT  = 3,
  parameter int HOPS_BACK = 2
) (
  input  logic                             clk_dp,
  input  logic                             rst_dp,
  input  logic [NUM_BEAMS-1:0]             rst_beam,

  input  logic                             slot_first,
  input  logic [1:0]                       slot_phase,
  input  logic [NUM_CH-1:0][SAMPLE_W-1:0]  sample,
  input  logic [NUM_LINKS-1:0]             live,
  input  logic                             line_start,

  input  logic [LAG_W-1:0]                 lag_d,
  input  logic [NSAMP_W-1:0]               samples_per_line,

  input  logic                             tbl_we,
  input  table_write_t                     tbl_write,

  output logic                             beam_valid,
  output logic                             beam_first,
  output logic                             beam_last,
  output logic [NUM_BEAMS-1:0][BEAM_W-1:0] beam,
  output logic                             clamp_event,
  output logic                             busy
);

  localparam int GPL            = groups_per_link(FOLD);
  localparam int NG             = num_groups(FOLD);
  localparam int PHASE_LAG      = 2 + HOPS_OUT;
  localparam int TAG_STAGES     = 3 + HOPS_OUT + HOPS_BACK;
  localparam int MAX_OFFSET     = FOLD - 2;
  localparam int START_BASE     = k_start(FOLD) * FOLD - 2;
  localparam int START_EARLIEST = 4;
  localparam int LAG_MIN        = (START_EARLIEST - START_BASE + FOLD - 1) / FOLD;
  localparam int COUNT_W        = 13;

  if (FOLD < 2 || FOLD > 4) begin : g_fold_check
    $error("beamformer supports FOLD 2 to 4");
  end

  if (HOPS_OUT < 1) begin : g_hops_check
    $error("beamformer needs at least one hop out");
  end

  // inputs
  logic               first_q;
  logic [1:0]         phase_q, phase_q2;
  logic [LAG_W-1:0]   lag_q;
  logic [NSAMP_W-1:0] nsamp_q;
  logic               go;
  logic [NUM_BEAMS-1:0] go_beam;

  always_ff @(posedge clk_dp) begin
    first_q  <= slot_first;
    phase_q  <= slot_phase;
    phase_q2 <= phase_q;
    lag_q    <= lag_d;
    nsamp_q  <= samples_per_line;
  end

  // Line figures are derived from the configuration continuously, two
  // register stages deep, because it is stable long before a line starts.
  logic [LAG_W-1:0]   lag_eff;
  logic [NSAMP_W-1:0] nsamp_cut;
  logic               nsamp_zero;
  logic [NSAMP_W:0]   writes_total;
  logic [COUNT_W-1:0] lag_cycles, target_next;

  always_comb begin
    lag_cycles = '0;
    for (int i = 0; i < 3; i++)
      if (FOLD[i]) lag_cycles = lag_cycles + (COUNT_W'(lag_eff) << i);
  end

  always_ff @(posedge clk_dp) begin
    lag_eff      <= (lag_q < LAG_W'(LAG_MIN)) ? LAG_W'(LAG_MIN) : lag_q;
    nsamp_cut    <= (nsamp_q > NSAMP_W'(MAX_SAMPLES)) ? NSAMP_W'(MAX_SAMPLES) : nsamp_q;
    nsamp_zero   <= nsamp_q == '0;
    writes_total <= (NSAMP_W+1)'(nsamp_cut) + (NSAMP_W+1)'(lag_q) - 1'b1;
    target_next  <= lag_cycles + COUNT_W'(START_BASE);
  end

  // A line with N = 0 is ignored. A line start while busy restarts the unit
  // and the line in progress is dropped. go is registered from the line start
  // and the N it sees, and every beam takes its own kept copy for its flush.
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) go <= 1'b0;
    else        go <= line_start && nsamp_q != '0;

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_go
    logic go_copy;

    (* keep *)
    always_ff @(posedge clk_dp or posedge rst_beam[b])
      if (rst_beam[b]) go_copy <= 1'b0;
      else             go_copy <= line_start && nsamp_q != '0;

    assign go_beam[b] = go_copy;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_dp)
    if (!rst_dp && go_beam != {NUM_BEAMS{go}})
      $error("beamformer: a beam's go copy differs from go");
`endif

  // line configuration
  logic [LAG_W-1:0]   lag_l;
  logic [NSAMP_W-1:0] nsamp_l;

  always_ff @(posedge clk_dp)
    if (go) begin
      lag_l   <= lag_q;
      nsamp_l <= nsamp_cut;
    end

  // line buffer writes, samples 0 .. N + D - 1
  logic               wr_valid;
  logic [ADDR_W-1:0]  wr_index;
  logic [NSAMP_W:0]   writes_left;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      wr_valid    <= 1'b0;
      wr_index    <= '0;
      writes_left <= '0;
    end else if (go) begin
      wr_valid    <= 1'b1;
      wr_index    <= '0;
      writes_left <= writes_total;
    end else if (first_q && wr_valid) begin
      wr_index <= wr_index + 1'b1;
      if (writes_left == '0) wr_valid    <= 1'b0;
      else                   writes_left <= writes_left - 1'b1;
    end

  // generator start, FOLD * max(D, LAG_MIN) + START_BASE cycles after line_start
  logic               waiting;
  logic [COUNT_W-1:0] count, target;
  logic [MAX_OFFSET:0] start_line;

  always_ff @(posedge clk_dp)
    if (go) target <= target_next;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      waiting    <= 1'b0;
      count      <= '0;
      start_line <= '0;
    end else begin
      if (go) begin
        waiting <= 1'b1;
        count   <= COUNT_W'(3);
      end else if (waiting) begin
        count <= count + 1'b1;
        if (count == target) waiting <= 1'b0;
      end
      start_line[0] <= waiting && !go && count == target;
      for (int i = 1; i <= MAX_OFFSET; i++) start_line[i] <= start_line[i-1];
    end

  // table writes
  logic               twe_q;
  table_write_t       tw_q;
  logic [NUM_BEAMS-1:0] delay_we, apod_we;
  logic [13:0]        tw_addr;
  logic [17:0]        tw_data;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) twe_q <= 1'b0;
    else        twe_q <= tbl_we;

  always_ff @(posedge clk_dp) begin
    tw_q    <= tbl_write;
    tw_addr <= tw_q.addr;
    tw_data <= tw_q.data;
  end

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      delay_we <= '0;
      apod_we  <= '0;
    end else begin
      for (int b = 0; b < NUM_BEAMS; b++) begin
        delay_we[b] <= twe_q && tw_q.select[7:4] == TBL_DELAY &&
                       (tw_q.select[3:0] == 4'(b) || tw_q.select[3:0] == TBL_ALL_BEAMS);
        apod_we[b]  <= twe_q && tw_q.select[7:4] == TBL_APOD && tw_q.addr[13:10] == '0 &&
                       (tw_q.select[3:0] == 4'(b) || tw_q.select[3:0] == TBL_ALL_BEAMS);
      end
    end

  // beams: address generation, then apodization and sum
  logic [NUM_BEAMS-1:0][NG-1:0][ADDR_W-1:0]   gen_addr;
  logic [NUM_BEAMS-1:0][NG-1:0][SAMPLE_W-1:0] sum_data;
  logic [NUM_BEAMS-1:0]                       beam_clamp;

  // Every beam runs the same line, so only beam 0's flags are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_BEAMS-1:0]                       beam_done, beam_head, beam_tail;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [BEAM_W-1:0]                   beam_sum [NUM_BEAMS];

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_beam
    localparam int OFFSET = beam_offset(FOLD, b);

    bf_tag_t gen_tag, sum_tag;

    // a kept copy of the table write per beam, one hop towards its tables
    logic [13:0] beam_tw_addr;
    logic [17:0] beam_tw_data;
    logic        beam_delay_we, beam_apod_we;

    (* keep *)
    always_ff @(posedge clk_dp) begin
      beam_tw_addr <= tw_addr;
      beam_tw_data <= tw_data;
    end

    always_ff @(posedge clk_dp or posedge rst_beam[b])
      if (rst_beam[b]) begin
        beam_delay_we <= 1'b0;
        beam_apod_we  <= 1'b0;
      end else begin
        beam_delay_we <= delay_we[b];
        beam_apod_we  <= apod_we[b];
      end

    bf_delay #(.FOLD(FOLD)) u_delay (
      .clk(clk_dp), .rst(rst_beam[b]),
      .start(start_line[OFFSET]), .flush(go_beam[b]), .lag(lag_l), .nsamp(nsamp_l),
      .tbl_we(beam_delay_we), .tbl_addr(beam_tw_addr), .tbl_data(beam_tw_data),
      .addr(gen_addr[b]), .tag(gen_tag));

    // one tag stage less here, the last one is in u_sum
    bf_tag_pipe #(.STAGES(TAG_STAGES - 1)) u_tag_hops (
      .clk(clk_dp), .rst(rst_beam[b]), .flush(go_beam[b]), .d(gen_tag), .q(sum_tag));

    bf_sum #(.FOLD(FOLD)) u_sum (
      .clk(clk_dp), .rst(rst_beam[b]), .idle(!busy), .flush(go_beam[b]),
      .tbl_we(beam_apod_we), .tbl_addr(beam_tw_addr[9:0]), .tbl_data(beam_tw_data[APOD_W-1:0]),
      .data(sum_data[b]), .tag_ahead(sum_tag),
      .out_valid(beam_done[b]), .out_first(beam_head[b]), .out_last(beam_tail[b]),
      .out_clamp(beam_clamp[b]), .out_beam(beam_sum[b]));
  end

  // links: register hops out, line buffers, register hops back
  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link
    logic [NUM_BEAMS-1:0][GPL-1:0][ADDR_W-1:0]   mid_addr, edge_addr;
    logic [NUM_BEAMS-1:0][GPL-1:0][SAMPLE_W-1:0] edge_data, mid_data;
    logic [POS_W-1:0]                            edge_phase_ahead;
    logic                                        edge_wr_valid;
    logic [ADDR_W-1:0]                           edge_wr_index;

    for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_beam
      for (genvar q = 0; q < GPL; q++) begin : g_group
        assign mid_addr[b][q]           = gen_addr[b][k * GPL + q];
        assign sum_data[b][k * GPL + q] = mid_data[b][q];
      end
    end

    bf_pipe #(.WIDTH(NUM_BEAMS * GPL * ADDR_W), .STAGES(HOPS_OUT)) u_addr_hops (
      .clk(clk_dp), .d(mid_addr), .q(edge_addr));

    bf_pipe #(.WIDTH(1 + ADDR_W), .STAGES(HOPS_OUT)) u_write_hops (
      .clk(clk_dp), .d({wr_valid, wr_index}), .q({edge_wr_valid, edge_wr_index}));

    // the last phase hop is in the line buffer, one copy per port group
    bf_pipe #(.WIDTH(POS_W), .STAGES(HOPS_OUT - 1)) u_phase_hops (
      .clk(clk_dp), .d(phase_q2), .q(edge_phase_ahead));

    bf_linebuf #(.FOLD(FOLD), .PHASE_LAG(PHASE_LAG)) u_linebuf (
      .clk(clk_dp),
      .sample(sample[k * CH_PER_LINK +: CH_PER_LINK]), .live(live[k]), .phase_ahead(edge_phase_ahead),
      .wr_valid(edge_wr_valid), .wr_addr(edge_wr_index),
      .rd_addr(edge_addr), .rd_data(edge_data));

    bf_pipe #(.WIDTH(NUM_BEAMS * GPL * SAMPLE_W), .STAGES(HOPS_BACK)) u_data_hops (
      .clk(clk_dp), .d(edge_data), .q(mid_data));
  end

  // Beams with read offset o finish o cycles later, so the others wait.
  logic                             align_done, align_head, align_tail;
  logic [NUM_BEAMS-1:0]             align_clamp;
  logic [NUM_BEAMS-1:0][BEAM_W-1:0] align_sum;

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_align
    localparam int WAIT = MAX_OFFSET - beam_offset(FOLD, b);

    if (WAIT == 0) begin : g_now
      assign align_clamp[b] = beam_clamp[b];
      assign align_sum[b]   = beam_sum[b];
    end else begin : g_wait
      bf_pipe #(.WIDTH(1 + BEAM_W), .STAGES(WAIT)) u_wait (
        .clk(clk_dp), .d({beam_clamp[b], beam_sum[b]}), .q({align_clamp[b], align_sum[b]}));
    end
  end

  // beam 0 has offset 0 and carries the flags
  if (MAX_OFFSET == 0) begin : g_flags_now
    assign align_done = beam_done[0];
    assign align_head = beam_head[0];
    assign align_tail = beam_tail[0];
  end else begin : g_flags_wait
    logic [MAX_OFFSET-1:0] done_line;

    bf_pipe #(.WIDTH(2), .STAGES(MAX_OFFSET)) u_wait (
      .clk(clk_dp), .d({beam_head[0], beam_tail[0]}), .q({align_head, align_tail}));

    always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp)  done_line <= '0;
      else if (go) done_line <= '0;
      else begin
        done_line[0] <= beam_done[0];
        for (int i = 1; i < MAX_OFFSET; i++) done_line[i] <= done_line[i-1];
      end

    assign align_done = done_line[MAX_OFFSET-1];
  end

  // Outputs. beam_first is read only with beam_valid, and beam_last keeps
  // its reset because it also ends busy.
  always_ff @(posedge clk_dp) beam_first <= align_done && !go && align_head;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      beam_valid  <= 1'b0;
      beam_last   <= 1'b0;
      clamp_event <= 1'b0;
      busy        <= 1'b0;
    end else begin
      beam_valid  <= align_done && !go;
      beam_last   <= align_done && !go && align_tail;
      clamp_event <= align_done && !go && |align_clamp;
      if (line_start && !nsamp_zero)    busy <= 1'b1;
      else if (beam_last && !go)        busy <= 1'b0;
    end

  always_ff @(posedge clk_dp) beam <= align_sum;

endmodule
