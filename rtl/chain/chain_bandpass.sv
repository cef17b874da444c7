// Symmetric 24-tap bandpass FIR, folded over FOLD cycles per sample. Each
// sample starts FOLD compute cycles in which every multiplier takes one
// pre-added tap pair and its coefficient. The products go through an adder
// tree into an accumulator that closes once per sample, and the sum is rounded
// by 17 bits and saturated to 18. The history is cleared by in_first, so
// samples before the line start count as zero.
module chain_bandpass
  import rx_pkg::BEAM_W, rx_pkg::COEF_W, rx_pkg::FILT_W;
#(
  parameter int FOLD = 3
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     coef_we,
  input  logic [3:0]               coef_addr,
  input  logic signed [COEF_W-1:0] coef_data,

  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic signed [BEAM_W-1:0] in_data,

  output logic                     out_valid,
  output logic                     out_first,
  output logic                     out_last,
  output logic signed [FILT_W-1:0] out_data
);

  localparam int TAPS   = 24;
  localparam int HALF   = TAPS / 2;
  localparam int MULTS  = HALF / FOLD;
  localparam int PROD_W = FILT_W + COEF_W;
  localparam int ACC_W  = PROD_W + $clog2(HALF);
  localparam int LEVELS = $clog2(MULTS);
  localparam int PHASE_W = 2;

  if (FOLD != 2 && FOLD != 3) begin : fold_check
    $error("chain_bandpass supports FOLD 2 and 3");
  end

  // coefficients
  logic signed [COEF_W-1:0] coef [HALF];

  always_ff @(posedge clk)
    if (coef_we && coef_addr < 4'(HALF)) coef[coef_addr] <= coef_data;

  // Input stage. The history's shift and clear drive over 400 flip-flops,
  // so each group of taps gets its own kept copy of them; one net from the
  // beamformer spread across the chain's columns and missed clk_dp.
  localparam int GROUP  = 4;
  localparam int GROUPS = TAPS / GROUP;

  logic                     valid_q;
  logic                     first_q;
  logic                     last_q;
  logic signed [BEAM_W-1:0] data_q;
  logic [GROUPS-1:0]        shift_copy;
  logic [GROUPS-1:0]        clear_copy;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid_q <= 1'b0;
    else     valid_q <= in_valid;

  always_ff @(posedge clk) begin
    first_q <= in_first;
    last_q  <= in_last;
    data_q  <= in_data;
  end

  // The copies have no reset. They move only the history, which the first
  // sample of a line clears, and they follow in_valid from the first edge.
  for (genvar g = 0; g < GROUPS; g++) begin : g_hist_ctl
    (* keep *)
    always_ff @(posedge clk) begin
      shift_copy[g] <= in_valid;
      clear_copy[g] <= in_valid && in_first;
    end
  end

  // sample history
  logic signed [BEAM_W-1:0] hist [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_hist
    if (k == 0) begin : g_head
      always_ff @(posedge clk)
        if (shift_copy[0]) hist[0] <= data_q;
    end else begin : g_tail
      always_ff @(posedge clk)
        if (shift_copy[k / GROUP]) hist[k] <= clear_copy[k / GROUP] ? '0 : hist[k-1];
    end
  end

  // compute cycles
  logic               active;
  logic [PHASE_W-1:0] phase;
  logic               slot_first;
  logic               slot_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active <= 1'b0;
      phase  <= '0;
    end else if (valid_q) begin
      active <= 1'b1;
      phase  <= '0;
    end else if (active) begin
      active <= phase != PHASE_W'(FOLD - 1);
      phase  <= phase + 1'b1;
    end

  always_ff @(posedge clk)
    if (valid_q) begin
      slot_first <= first_q;
      slot_last  <= last_q;
    end

  // Each multiplier selects its operands with its own kept copy of active and
  // phase. A single pair drove every select and pre-add of the filter and
  // missed clk_dp.
  logic               active_copy [MULTS];
  logic [PHASE_W-1:0] phase_copy  [MULTS];

  for (genvar j = 0; j < MULTS; j++) begin : g_phase_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        active_copy[j] <= 1'b0;
        phase_copy[j]  <= '0;
      end else if (valid_q) begin
        active_copy[j] <= 1'b1;
        phase_copy[j]  <= '0;
      end else if (active_copy[j]) begin
        active_copy[j] <= phase_copy[j] != PHASE_W'(FOLD - 1);
        phase_copy[j]  <= phase_copy[j] + 1'b1;
      end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int j = 0; j < MULTS; j++)
      if (active_copy[j] != active || phase_copy[j] != phase)
        $error("chain_bandpass: compute-cycle copy %0d differs from phase", j);
`endif

  // pre-add and operand select
  logic signed [BEAM_W-1:0] front [MULTS];
  logic signed [BEAM_W-1:0] back  [MULTS];
  logic signed [COEF_W-1:0] tap   [MULTS];

  always_comb
    for (int j = 0; j < MULTS; j++) begin
      front[j] = hist[j*FOLD + FOLD - 1];
      back[j]  = hist[TAPS - j*FOLD - FOLD];
      tap[j]   = coef[j*FOLD + FOLD - 1];
      for (int p = FOLD - 2; p >= 0; p--)
        if (phase_copy[j] == PHASE_W'(p)) begin
          front[j] = hist[j*FOLD + p];
          back[j]  = hist[TAPS - 1 - j*FOLD - p];
          tap[j]   = coef[j*FOLD + p];
        end
    end

  // Operand registers in the fabric beside the pre-add, product registers in
  // the DSPs. With the operand registers in the DSPs the pre-add's carry
  // chain and the route to the DSP fell in one cycle (up to 0.73 ns late).
  logic signed [PROD_W-1:0] product [MULTS];

  for (genvar j = 0; j < MULTS; j++) begin : g_mult
    logic signed [FILT_W-1:0] pair;
    logic signed [COEF_W-1:0] weight;
    logic signed [35:0]       full;

    always_ff @(posedge clk) begin
      pair   <= FILT_W'(front[j]) + FILT_W'(back[j]);
      weight <= tap[j];
    end

    chain_mult #(.REGS("OUTPUT")) u_mult (.clk, .a(pair), .b(weight), .p(full));

    assign product[j] = PROD_W'(full);
  end

  // adder tree
  logic signed [ACC_W-1:0] total;

  chain_add_tree #(.N(MULTS), .IN_W(PROD_W), .OUT_W(ACC_W)) u_tree (
    .clk(clk), .in_data(product), .out_data(total));

  // control alongside the datapath: operands, product, tree levels
  localparam int DELAY = 2 + LEVELS;

  typedef struct packed {
    logic valid;
    logic open;
    logic close;
    logic first;
    logic last;
  } tag_t;

  tag_t tag [DELAY];
  tag_t tag_in;
  tag_t tag_out;

  always_comb begin
    tag_in.valid = active;
    tag_in.open  = phase == '0;
    tag_in.close = phase == PHASE_W'(FOLD - 1);
    tag_in.first = slot_first;
    tag_in.last  = slot_last;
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

  // accumulate over the slot
  logic signed [ACC_W-1:0] acc;
  logic                    acc_done;
  logic                    acc_first;
  logic                    acc_last;

  always_ff @(posedge clk)
    if (tag_out.valid) acc <= tag_out.open ? total : acc + total;

  always_ff @(posedge clk or posedge rst)
    if (rst) acc_done <= 1'b0;
    else     acc_done <= tag_out.valid && tag_out.close;

  always_ff @(posedge clk) begin
    acc_first <= tag_out.first;
    acc_last  <= tag_out.last;
  end

  // round by 17, saturate to 18
  logic [1:0] mark_1;
  logic [1:0] mark_2;

  chain_round #(.IN_W(ACC_W), .SHIFT(17), .OUT_W(FILT_W)) u_round (
    .clk(clk), .rst(rst), .in_valid(acc_done), .in_data(acc),
    .out_valid(out_valid), .out_data(out_data));

  always_ff @(posedge clk) begin
    mark_1 <= {acc_last, acc_first};
    mark_2 <= mark_1;
  end

  assign out_first = out_valid && mark_2[0];
  assign out_last  = out_valid && mark_2[1];

endmodule
