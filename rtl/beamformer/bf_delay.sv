// Delay tables and read addresses of one beam. Each group of FOLD channels
// has a ring accumulator that adds its channel's knot difference once a slot.
// Because the sum at the end of a knot interval is the start of the next, the
// ring yields 8*K0 + m*(K1 - K0) + 256 with one adder and no reload. The knot
// pairs are fetched every eight slots, and the offset r is clamped to the lag
// and added to the output index to give the line buffer address.
module bf_delay
  import rx_pkg::*;
  import bf_pkg::*;
#(
  parameter  int FOLD = 3,
  localparam int NG   = num_groups(FOLD)
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      start,
  input  logic                      flush,
  input  logic [LAG_W-1:0]          lag,
  input  logic [NSAMP_W-1:0]        nsamp,

  input  logic                      tbl_we,
  input  logic [13:0]               tbl_addr,
  input  logic [KNOT_W-1:0]         tbl_data,

  output logic [NG-1:0][ADDR_W-1:0] addr,
  output bf_tag_t                   tag
);

  localparam int TABLES  = NUM_CH / 2;
  localparam int K_W     = 14;
  localparam int FETCH_M = fetch_slot(FOLD);
  localparam int FETCH_H = fetch_phase(FOLD);
  localparam int K_START = k_start(FOLD);
  localparam int CHUNKS  = (NG + 3) / 4;

  // Slot counter, two cycles ahead of the ring head. It starts three slots
  // before k = -8 so that the first difference is loaded in time, and k runs
  // from -8 to -1 to build up 8*K[0] from a start value of 256.
  logic                  run;
  logic signed [K_W-1:0] k_ahead;
  logic [POS_W-1:0]      phase_ahead;
  logic signed [K_W-1:0] k_final;

  always_ff @(posedge clk) k_final <= K_W'(nsamp) - K_W'(1);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run         <= 1'b0;
      k_ahead     <= '0;
      phase_ahead <= '0;
    end else if (start) begin
      run         <= 1'b1;
      k_ahead     <= K_W'(K_START);
      phase_ahead <= '0;
    end else begin
      if (flush) run <= 1'b0;
      if (phase_ahead == POS_W'(FOLD - 1)) begin
        phase_ahead <= '0;
        k_ahead     <= k_ahead + K_W'(1);
        if (k_ahead == k_final) run <= 1'b0;
      end else begin
        phase_ahead <= phase_ahead + POS_W'(1);
      end
    end

  // knot fetch sequence
  logic                  fire;
  logic signed [K_W-1:0] knot_next;
  logic signed [K_W-1:0] knot;
  logic [8:0]            knot_lo, knot_hi;
  logic                  knot_pre;
  logic [5:0]            fetch_step;
  logic [ADDR_W-1:0]     fetch_addr_ahead;

  assign knot_next = (k_ahead >>> 3) + K_W'(1);
  assign fire      = run && k_ahead[2:0] == 3'(FETCH_M) && phase_ahead == POS_W'(FETCH_H);
  assign knot_lo   = knot[8:0];
  assign knot_hi   = (knot >= K_W'(511)) ? 9'd511 : knot_lo + 9'd1;
  assign knot_pre  = knot[K_W-1];

  always_ff @(posedge clk or posedge rst)
    if (rst) fetch_step <= '0;
    else     fetch_step <= {fetch_step[4:0], fire};

  always_ff @(posedge clk) begin
    if (fire) knot <= knot_next;

    if (fire)               fetch_addr_ahead <= {1'b0, knot_next[8:0]};
    else if (fetch_step[0]) fetch_addr_ahead <= {1'b0, knot_hi};
    else if (fetch_step[1]) fetch_addr_ahead <= {1'b1, knot_lo};
    else if (fetch_step[2]) fetch_addr_ahead <= {1'b1, knot_hi};
  end

  // head control, one cycle ahead
  logic [POS_W-1:0]  phase_1;
  logic [ADDR_W-1:0] k_1, kd_1;
  logic              set_1, first_1, last_1, fill_1, valid_1;
  logic [4:0]        zone_1;

  always_ff @(posedge clk) begin
    phase_1 <= phase_ahead;
    k_1     <= k_ahead[ADDR_W-1:0];
    kd_1    <= k_ahead[ADDR_W-1:0] + lag;
    set_1   <= !run || k_ahead < K_W'(-8);
    first_1 <= k_ahead == '0;
    last_1  <= k_ahead == k_final;
    fill_1  <= k_ahead[6:0] == 7'd4;
    zone_1  <= k_ahead[11:7];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) valid_1 <= 1'b0;
    else     valid_1 <= run && !k_ahead[K_W-1] && !flush;

  // head control
  logic [POS_W-1:0]  phase_0;
  logic [ADDR_W-1:0] k_0, kd_0, kd_c1;
  logic              ring_set;
  logic              k0_load, k0_clear, even_load, step_load;
  logic [ADDR_W-1:0] fetch_addr;
  logic              head_valid, head_first, head_last, head_fill;
  logic [4:0]        head_zone;
  logic [1:0]        head_bank;
  bf_tag_t           head_tag;

  always_ff @(posedge clk) begin
    phase_0    <= phase_1;
    k_0        <= k_1;
    kd_0       <= kd_1;
    kd_c1      <= kd_0;
    ring_set   <= set_1;
    fetch_addr <= fetch_addr_ahead;
    k0_load    <= fetch_step[2] | fetch_step[4];
    k0_clear   <= knot_pre && (fetch_step[2] | fetch_step[4]);
    even_load  <= fetch_step[3];
    step_load  <= fetch_step[5];

    head_first <= first_1;
    head_last  <= last_1;
    head_fill  <= fill_1;
    head_zone  <= zone_1;
    head_bank  <= (zone_1 == '0) ? 2'd0 : (zone_1[0] ? 2'd2 : 2'd1);
  end

  // fields in bf_tag_t order: valid, first, last, fill, zone, bank, pos, clamp
  assign head_tag = {head_valid, head_first, head_last, head_fill, head_zone, head_bank, phase_0, 1'b0};

  always_ff @(posedge clk or posedge rst)
    if (rst) head_valid <= 1'b0;
    else     head_valid <= valid_1 && !flush;

  // Beam copy of the lag for the 48 clamp comparators. It is loaded while the
  // rings are held, which is before every line. The load enable differs per
  // beam, so synthesis keeps one copy per beam instead of merging them.
  logic [LAG_W-1:0] lag_beam;

  always_ff @(posedge clk)
    if (ring_set) lag_beam <= lag;

  // Table writes, one kept copy of address and data per table, so that each
  // sits by its table: the tables of the four beams spread over the die,
  // and synthesis merged one shared copy into a single register for all.
  logic [TABLES-1:0]              we_q;
  logic [TABLES-1:0][9:0]         waddr_q;
  logic [TABLES-1:0][KNOT_W-1:0]  wdata_q;

  for (genvar e = 0; e < TABLES; e++) begin : g_write
    (* keep *)
    always_ff @(posedge clk) begin
      we_q[e]    <= tbl_we && tbl_addr[13:10] == 4'(e);
      waddr_q[e] <= tbl_addr[9:0];
      wdata_q[e] <= tbl_data;
    end
  end

  // Knot tables, two channels each, and their differences. The even
  // channel's difference is held, and the odd one's goes from the subtractor
  // straight into the step registers in the cycle of step_load.
  logic signed [DIFF_W-1:0] diff_even [TABLES];
  logic signed [DIFF_W-1:0] diff_odd  [TABLES];

  for (genvar e = 0; e < TABLES; e++) begin : g_table
    logic [KNOT_W-1:0]        knot_rd, knot_q, knot_first;
    logic signed [DIFF_W-1:0] diff;

    /* verilator lint_off PINCONNECTEMPTY */
    bf_ram #(.WIDTH(KNOT_W), .DEPTH(1024), .A_READ(1'b0)) u_knots (
      .clk, .a_we(we_q[e]), .a_addr(waddr_q[e]), .a_wdata(wdata_q[e]), .a_rdata(),
      .b_addr(fetch_addr), .b_rdata(knot_rd));
    /* verilator lint_on PINCONNECTEMPTY */

    assign diff        = $signed({1'b0, knot_q}) - $signed({1'b0, knot_first});
    assign diff_odd[e] = diff;

    always_ff @(posedge clk) begin
      knot_q <= knot_rd;
      if (k0_clear)     knot_first <= '0;
      else if (k0_load) knot_first <= knot_q;
      if (even_load) diff_even[e] <= diff;
    end
  end

  // ring accumulators
  logic [NG-1:0] clamp_2;

  for (genvar g = 0; g < NG; g++) begin : g_group
    localparam logic [(1 << POS_W)-1:0] USED = group_used(FOLD, g);

    logic signed [DIFF_W-1:0] step_src [FOLD];
    logic signed [DIFF_W-1:0] step [FOLD];
    logic signed [DIFF_W-1:0] step_pick, step_head;
    logic [ACC_W-1:0]         ring [FOLD];
    logic [12:0]              offset;
    logic                     over_1, live_1;
    logic [ADDR_W-1:0]        read_1;
    logic [POS_W-1:0]         group_phase_1;

    // own phase copy for the step multiplexer
    (* keep *)
    always_ff @(posedge clk) group_phase_1 <= phase_ahead;

    for (genvar p = 0; p < FOLD; p++) begin : g_pos
      localparam int CH = group_channel(FOLD, g, p);

      if (CH < 0) begin : g_unused
        assign step_src[p] = '0;
      end else begin : g_used
        assign step_src[p] = CH[0] ? diff_odd[CH/2] : diff_even[CH/2];
      end
    end

    always_comb begin
      step_pick = '0;
      for (int p = 0; p < FOLD; p++)
        if (group_phase_1 == POS_W'(p)) step_pick = step[p];
    end

    always_ff @(posedge clk) begin
      if (step_load)
        for (int p = 0; p < FOLD; p++) step[p] <= step_src[p];
      step_head <= step_pick;
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < FOLD - 1; i++) ring[i] <= ring[i+1];
      ring[FOLD-1] <= ring_set ? ACC_W'(256) : ring[0] + ACC_W'(step_head);
    end

    // clamp and address
    assign offset = ring[0][ACC_W-1:9];

    always_ff @(posedge clk) begin
      over_1     <= offset > 13'(lag_beam);
      read_1     <= k_0 + offset[ADDR_W-1:0];
      live_1     <= head_tag.valid && USED[phase_0];
      addr[g]    <= over_1 ? kd_c1 : read_1;
      clamp_2[g] <= over_1 && live_1;
    end
  end

  // Clamp flags of all groups, then the tag four cycles after the head. The
  // flags travel in the tag and are read only with its valid bit.
  logic [4*CHUNKS-1:0] clamp_pad;
  logic [CHUNKS-1:0]   clamp_3;
  logic                clamp_4;
  // the clamp field of the delayed head tag is always 0 and is replaced
  /* verilator lint_off UNUSEDSIGNAL */
  bf_tag_t             tag_4;
  /* verilator lint_on UNUSEDSIGNAL */

  assign clamp_pad = (4*CHUNKS)'(clamp_2);

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHUNKS; i++) clamp_3[i] <= |clamp_pad[4*i +: 4];
    clamp_4 <= |clamp_3;
  end

  bf_tag_pipe #(.STAGES(4)) u_head_tags (.clk, .rst, .flush, .d(head_tag), .q(tag_4));

  // clamp is the last field of the tag
  assign tag = {tag_4[$bits(bf_tag_t)-1:1], clamp_4};

endmodule
