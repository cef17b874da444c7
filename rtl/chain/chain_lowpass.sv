// Low-pass FIR on I and Q with decimation by 4. Each output is accumulated
// over the four input slots that end it, while the history keeps shifting,
// so a multiplier that reads the fixed history positions 4k + 3 meets a new
// tap in every slot (tap = position - slot). Each multiplier therefore needs
// only FOLD read positions and a 16-entry LUT RAM of coefficients addressed by
// slot and phase. After the last sample of a line, empty slots are inserted
// until the last output is complete.
module chain_lowpass
  import rx_pkg::COEF_W, rx_pkg::FILT_W, rx_pkg::IQ_W;
#(
  parameter int FOLD = 3
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     coef_we,
  input  logic [4:0]               coef_addr,
  input  logic signed [COEF_W-1:0] coef_data,
  input  logic [1:0]               decim_phase,

  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic signed [FILT_W-1:0] in_i,
  input  logic signed [FILT_W-1:0] in_q,

  output logic                     out_valid,
  output logic                     out_first,
  output logic                     out_last,
  output logic signed [IQ_W-1:0]   out_i,
  output logic signed [IQ_W-1:0]   out_q
);

  localparam int TAPS    = 24;
  localparam int MULTS   = TAPS / (4 * FOLD);
  localparam int PROD_W  = FILT_W + COEF_W;
  localparam int ACC_W   = PROD_W + $clog2(TAPS);
  localparam int LEVELS  = $clog2(MULTS);
  localparam int PHASE_W = 2;
  localparam int GAP_W   = 2;

  if (FOLD != 2 && FOLD != 3) begin : fold_check
    $error("chain_lowpass supports FOLD 2 and 3");
  end

  // Input stage. The history's load enable and clear drive over 800
  // flip-flops, so each group of taps gets its own kept copy, registered
  // from the next-cycle values of arrive and of the line clear. The flush
  // part of the next arrive is itself registered a cycle ahead (flush_due),
  // so a copy's input is one gate on two registers.
  localparam int GROUP  = 2;
  localparam int GROUPS = TAPS / GROUP;

  logic                     valid_q;
  logic                     first_q;
  logic                     last_q;
  logic signed [FILT_W-1:0] i_q;
  logic signed [FILT_W-1:0] q_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid_q <= 1'b0;
    else     valid_q <= in_valid;

  always_ff @(posedge clk) begin
    first_q <= in_first;
    last_q  <= in_last;
    i_q     <= in_i;
    q_q     <= in_q;
  end

  // slot pacing and end-of-line flush
  logic               active;
  logic [PHASE_W-1:0] phase;
  logic               close_now;
  logic               arrive;
  logic               flush_tick;
  logic [1:0]         slot;
  logic [1:0]         next_slot;
  logic               skip;
  logic               final_slot;
  logic               fresh;
  logic [1:0]         flush_left;
  logic [1:0]         flush_left_next;
  logic [GAP_W-1:0]   gap;
  logic [GAP_W-1:0]   gap_next;
  logic               arrive_next;
  logic               flush_due;

  assign flush_tick = !valid_q && flush_left != '0 && gap == GAP_W'(FOLD - 1);
  assign arrive     = valid_q || flush_tick;
  assign next_slot  = (valid_q && first_q) ? -decim_phase : slot + 1'b1;

  always_comb begin
    if (valid_q && last_q) flush_left_next = ~next_slot;
    else if (valid_q)      flush_left_next = '0;
    else if (flush_tick)   flush_left_next = flush_left - 1'b1;
    else                   flush_left_next = flush_left;

    if (arrive)                          gap_next = '0;
    else if (gap != GAP_W'(FOLD - 1))    gap_next = gap + 1'b1;
    else                                 gap_next = gap;

    arrive_next = in_valid || flush_due;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot       <= '0;
      skip       <= 1'b0;
      final_slot <= 1'b0;
      fresh      <= 1'b0;
      flush_left <= '0;
      gap        <= '0;
      flush_due  <= 1'b0;
    end else begin
      flush_left <= flush_left_next;
      gap        <= gap_next;
      // With no sample the gap counts up by one, so the next cycle's flush
      // slot follows a cycle whose gap is one short of FOLD - 1.
      flush_due  <= !in_valid && flush_left_next != '0 && gap_next == GAP_W'(FOLD - 2);
      if (arrive) slot <= next_slot;

      // With a non-zero phase the first samples of a line end an output
      // before point 0, which is computed but not sent.
      if (valid_q && first_q)          skip <= decim_phase != '0;
      else if (arrive && slot == 2'd3) skip <= 1'b0;

      if (valid_q && first_q)                fresh <= 1'b1;
      else if (active && close_now && !skip) fresh <= 1'b0;

      if (valid_q && last_q)  final_slot <= next_slot == 2'd3;
      else if (valid_q)       final_slot <= 1'b0;
      else if (flush_tick)    final_slot <= flush_left == 2'd1;
    end

  // History load and clear, one kept copy per group. The copies have no
  // reset, because they move only the history, which the first sample of a
  // line clears. The reset that reached them from the chain's reset register
  // was the longest route of clk_dp on one placement (8.5 ns).
  logic [GROUPS-1:0] load_copy;
  logic [GROUPS-1:0] clear_copy;

  for (genvar g = 0; g < GROUPS; g++) begin : g_hist_ctl
    (* keep *)
    always_ff @(posedge clk) begin
      load_copy[g]  <= arrive_next;
      clear_copy[g] <= in_valid && in_first;
    end
  end

`ifndef SYNTHESIS
  // In the first edge of a reset the copies still hold the cycle before it.
  logic settled;

  always_ff @(posedge clk or posedge rst)
    if (rst) settled <= 1'b0;
    else     settled <= 1'b1;

  always_ff @(posedge clk)
    if (settled && (load_copy != {GROUPS{arrive}} || clear_copy != {GROUPS{valid_q && first_q}}))
      $error("chain_lowpass: history enable copy differs from arrive");
`endif

  // sample history, zeros shifted in by the flush
  logic signed [FILT_W-1:0] hist_i [TAPS];
  logic signed [FILT_W-1:0] hist_q [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_hist
    if (k == 0) begin : g_head
      always_ff @(posedge clk)
        if (load_copy[0]) begin
          hist_i[0] <= valid_q ? i_q : '0;
          hist_q[0] <= valid_q ? q_q : '0;
        end
    end else begin : g_tail
      always_ff @(posedge clk)
        if (load_copy[k / GROUP]) begin
          hist_i[k] <= clear_copy[k / GROUP] ? '0 : hist_i[k-1];
          hist_q[k] <= clear_copy[k / GROUP] ? '0 : hist_q[k-1];
        end
    end
  end

  // compute cycles
  assign close_now = slot == 2'd3 && phase == PHASE_W'(FOLD - 1);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active <= 1'b0;
      phase  <= '0;
    end else if (arrive) begin
      active <= 1'b1;
      phase  <= '0;
    end else if (active) begin
      active <= phase != PHASE_W'(FOLD - 1);
      phase  <= phase + 1'b1;
    end

  // Each multiplier pair selects its operands and coefficient with its own
  // kept copy of active and phase. The registers above then drive only the
  // tags and the slot logic.
  logic               active_copy [MULTS];
  logic [PHASE_W-1:0] phase_copy  [MULTS];

  for (genvar q = 0; q < MULTS; q++) begin : g_phase_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        active_copy[q] <= 1'b0;
        phase_copy[q]  <= '0;
      end else if (arrive) begin
        active_copy[q] <= 1'b1;
        phase_copy[q]  <= '0;
      end else if (active_copy[q]) begin
        active_copy[q] <= phase_copy[q] != PHASE_W'(FOLD - 1);
        phase_copy[q]  <= phase_copy[q] + 1'b1;
      end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int q = 0; q < MULTS; q++)
      if (active_copy[q] != active || phase_copy[q] != phase)
        $error("chain_lowpass: compute-cycle copy %0d differs from phase", q);
`endif

  // Coefficients, one LUT RAM per multiplier pair. Tap i sits at position
  // 4*(q*FOLD + p) + 3 in slot s = 3 - (i mod 4), so its address is {s, p}.
  logic [2:0] group;
  logic [1:0] write_pair;
  logic [1:0] write_phase;
  logic [3:0] write_addr;

  assign group       = coef_addr[4:2];
  assign write_pair  = 2'(group / 3'(FOLD));
  assign write_phase = 2'(group % 3'(FOLD));
  assign write_addr  = {~coef_addr[1:0], write_phase};

  logic signed [PROD_W-1:0] product_i [MULTS];
  logic signed [PROD_W-1:0] product_q [MULTS];

  for (genvar q = 0; q < MULTS; q++) begin : pair
    logic signed [COEF_W-1:0] table_mem [16];
    logic signed [FILT_W-1:0] sel_i;
    logic signed [FILT_W-1:0] sel_q;
    logic signed [COEF_W-1:0] sel_weight;
    logic signed [35:0]       full_i;
    logic signed [35:0]       full_q;

    always_ff @(posedge clk)
      if (coef_we && coef_addr < 5'(TAPS) && write_pair == 2'(q))
        table_mem[write_addr] <= coef_data;

    // operand select
    always_comb begin
      sel_i = hist_i[4*(q*FOLD + FOLD - 1) + 3];
      sel_q = hist_q[4*(q*FOLD + FOLD - 1) + 3];
      for (int p = FOLD - 2; p >= 0; p--)
        if (phase_copy[q] == PHASE_W'(p)) begin
          sel_i = hist_i[4*(q*FOLD + p) + 3];
          sel_q = hist_q[4*(q*FOLD + p) + 3];
        end
    end

    assign sel_weight = table_mem[{slot, phase_copy[q]}];

    // operand registers in the DSPs, product registers in the fabric
    chain_mult u_mult_i (.clk, .a(sel_i), .b(sel_weight), .p(full_i));
    chain_mult u_mult_q (.clk, .a(sel_q), .b(sel_weight), .p(full_q));

    always_ff @(posedge clk) begin
      product_i[q] <= full_i;
      product_q[q] <= full_q;
    end
  end

  // adder trees
  logic signed [ACC_W-1:0] total_i;
  logic signed [ACC_W-1:0] total_q;

  chain_add_tree #(.N(MULTS), .IN_W(PROD_W), .OUT_W(ACC_W)) u_tree_i (
    .clk(clk), .in_data(product_i), .out_data(total_i));

  chain_add_tree #(.N(MULTS), .IN_W(PROD_W), .OUT_W(ACC_W)) u_tree_q (
    .clk(clk), .in_data(product_q), .out_data(total_q));

  // control alongside the datapath: operands, product, tree levels
  localparam int DELAY = 2 + LEVELS;

  typedef struct packed {
    logic valid;
    logic open;
    logic emit;
    logic first;
    logic last;
  } tag_t;

  tag_t tag [DELAY];
  tag_t tag_in;
  tag_t tag_out;

  always_comb begin
    tag_in.valid = active;
    tag_in.open  = slot == 2'd0 && phase == '0;
    tag_in.emit  = close_now && !skip;
    tag_in.first = fresh;
    tag_in.last  = final_slot;
  end

  // only the valid bits are reset, the other fields are read with them
  logic [DELAY-1:0] tag_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) tag_valid <= '0;
    else     tag_valid <= {tag_valid[DELAY-2:0], tag_in.valid};

  always_ff @(posedge clk) begin
    tag[0] <= tag_in;
    for (int d = 1; d < DELAY; d++) tag[d] <= tag[d-1];
  end

  always_comb begin
    tag_out       = tag[DELAY-1];
    tag_out.valid = tag_valid[DELAY-1];
  end

  // accumulate over four slots
  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;
  logic                    acc_done;
  logic                    acc_first;
  logic                    acc_last;

  always_ff @(posedge clk)
    if (tag_out.valid) begin
      acc_i <= tag_out.open ? total_i : acc_i + total_i;
      acc_q <= tag_out.open ? total_q : acc_q + total_q;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) acc_done <= 1'b0;
    else     acc_done <= tag_out.valid && tag_out.emit;

  always_ff @(posedge clk) begin
    acc_first <= tag_out.first;
    acc_last  <= tag_out.last;
  end

  // round by 17, saturate to 18
  logic [1:0] mark_1;
  logic [1:0] mark_2;

  chain_round #(.IN_W(ACC_W), .SHIFT(17), .OUT_W(IQ_W)) u_round_i (
    .clk(clk), .rst(rst), .in_valid(acc_done), .in_data(acc_i),
    .out_valid(out_valid), .out_data(out_i));

  /* verilator lint_off PINCONNECTEMPTY */
  chain_round #(.IN_W(ACC_W), .SHIFT(17), .OUT_W(IQ_W)) u_round_q (
    .clk(clk), .rst(rst), .in_valid(acc_done), .in_data(acc_q),
    .out_valid(), .out_data(out_q));
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    mark_1 <= {acc_last, acc_first};
    mark_2 <= mark_1;
  end

  assign out_first = out_valid && mark_2[0];
  assign out_last  = out_valid && mark_2[1];

endmodule
