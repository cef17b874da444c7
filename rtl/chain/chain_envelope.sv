// CORDIC magnitude of one I/Q point in vectoring mode, 12 iterations on
// 21-bit registers with floor shifts. Iteration 0 always sees y >= 0, so it is
// a fixed add and subtract ahead of the loop. Iterations 1 to 11 run on a ring
// of UNITS iteration units, each a shift stage and an add stage, so two (or
// four) points circulate in turn and the barrel shifters stay out of the adder
// paths. A new point waits up to MAX_WAIT cycles for a free place in the ring,
// and its result is held for the rest of that time, so the latency is fixed.
module chain_envelope
  import rx_pkg::IQ_W, rx_pkg::ENV_W;
#(
  parameter int FOLD = 3
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic signed [IQ_W-1:0] in_i,
  input  logic signed [IQ_W-1:0] in_q,

  output logic                   out_valid,
  output logic                   out_first,
  output logic                   out_last,
  output logic [ENV_W-1:0]       out_data
);

  localparam int ITERATIONS = 12;
  localparam int UNITS      = (ITERATIONS + 4*FOLD - 1) / (4*FOLD);
  localparam int WORK_W     = 21;
  localparam int AMOUNT_W   = 4;
  localparam int MAX_WAIT   = 2 * UNITS - 1;

  if (UNITS > 2) begin : fold_check
    $error("chain_envelope: FOLD below 2 is not supported");
  end

  typedef struct packed {
    logic                valid;
    logic [AMOUNT_W-1:0] amount;
    logic [1:0]          wait_cycles;
    logic [1:0]          mark;
  } thread_t;

  // magnitudes
  logic signed [WORK_W-1:0] mag_x;
  logic signed [WORK_W-1:0] mag_y;
  logic                     mag_valid;
  logic [1:0]               mag_mark;

  always_ff @(posedge clk)
    if (in_valid) begin
      mag_x <= in_i[IQ_W-1] ? -WORK_W'(in_i) : WORK_W'(in_i);
      mag_y <= in_q[IQ_W-1] ? -WORK_W'(in_q) : WORK_W'(in_q);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) mag_valid <= 1'b0;
    else     mag_valid <= in_valid;

  always_ff @(posedge clk) mag_mark <= {in_last, in_first};

  // iteration 0, held until the ring takes the point
  logic signed [WORK_W-1:0] first_x;
  logic signed [WORK_W-1:0] first_y;
  logic                     pending;
  logic [1:0]               pending_mark;
  logic [1:0]               pending_wait;
  logic                     inject;

  always_ff @(posedge clk)
    if (mag_valid) begin
      first_x <= mag_x + mag_y;
      first_y <= mag_y - mag_x;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)            pending <= 1'b0;
    else if (mag_valid) pending <= 1'b1;
    else if (inject)    pending <= 1'b0;

  // mark and wait are read only while the point is pending
  always_ff @(posedge clk)
    if (mag_valid) begin
      pending_mark <= mag_mark;
      pending_wait <= '0;
    end else if (pending && !inject) begin
      pending_wait <= pending_wait + 1'b1;
    end

  // ring of iteration units
  logic signed [WORK_W-1:0] shift_x      [UNITS];
  logic signed [WORK_W-1:0] shift_y      [UNITS];
  logic signed [WORK_W-1:0] delta_x      [UNITS];
  logic signed [WORK_W-1:0] delta_y      [UNITS];
  logic                     negative     [UNITS];
  thread_t                  shift_thread [UNITS];
  logic signed [WORK_W-1:0] add_x        [UNITS];
  logic signed [WORK_W-1:0] add_y        [UNITS];
  thread_t                  add_thread   [UNITS];
  logic                     add_live     [UNITS];
  logic                     add_finished [UNITS];

  // ring return and entry
  thread_t                  ring_thread;
  logic                     finished;
  thread_t                  entry_thread;
  logic signed [WORK_W-1:0] entry_x;
  logic signed [WORK_W-1:0] entry_y;

  assign ring_thread = add_thread[UNITS-1];
  assign finished    = add_finished[UNITS-1];
  assign inject      = pending && (!ring_thread.valid || finished);

  always_comb begin
    if (inject) begin
      entry_thread.valid       = 1'b1;
      entry_thread.amount      = AMOUNT_W'(1);
      entry_thread.wait_cycles = pending_wait;
      entry_thread.mark        = pending_mark;
      entry_x                  = first_x;
      entry_y                  = first_y;
    end else begin
      entry_thread = finished ? '0 : ring_thread;
      entry_x      = add_x[UNITS-1];
      entry_y      = add_y[UNITS-1];
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : unit
    localparam int PREVIOUS = (u + UNITS - 1) % UNITS;

    thread_t                  from_thread;
    logic signed [WORK_W-1:0] from_x;
    logic signed [WORK_W-1:0] from_y;

    // Shift stage. An iteration past 11 gets zero steps, which pass x and y
    // through the add stage unchanged whatever the sign.
    logic                     neg;
    logic signed [WORK_W-1:0] ring_shift_x;
    logic signed [WORK_W-1:0] ring_shift_y;
    logic signed [WORK_W-1:0] ring_step_x;
    logic signed [WORK_W-1:0] ring_step_y;
    logic signed [WORK_W-1:0] step_x;
    logic signed [WORK_W-1:0] step_y;

    // Keep each shift in a signal of its own. A '0 in the same conditional
    // would make the operands unsigned and turn >>> into a zero fill.
    assign ring_shift_x = add_y[PREVIOUS] >>> add_thread[PREVIOUS].amount;
    assign ring_shift_y = add_x[PREVIOUS] >>> add_thread[PREVIOUS].amount;
    assign ring_step_x  = add_live[PREVIOUS] ? ring_shift_x : '0;
    assign ring_step_y  = add_live[PREVIOUS] ? ring_shift_y : '0;

    // A new point always takes amount 1, so it is shifted by wiring and
    // chosen after the ring's shifters. A finished point that is not replaced
    // leaves an empty place, whose data is never read.
    if (u == 0) begin : head
      assign from_thread = entry_thread;
      assign from_x      = entry_x;
      assign from_y      = entry_y;
      assign step_x      = inject ? first_y >>> 1 : ring_step_x;
      assign step_y      = inject ? first_x >>> 1 : ring_step_y;
    end else begin : chained
      assign from_thread = add_thread[PREVIOUS];
      assign from_x      = add_x[PREVIOUS];
      assign from_y      = add_y[PREVIOUS];
      assign step_x      = ring_step_x;
      assign step_y      = ring_step_y;
    end

    assign neg = from_y[WORK_W-1];

    always_ff @(posedge clk) begin
      shift_x[u]  <= from_x;
      shift_y[u]  <= from_y;
      delta_x[u]  <= step_x ^ {WORK_W{neg}};
      delta_y[u]  <= step_y ^ {WORK_W{!neg}};
      negative[u] <= neg;
    end

    // add stage, the thread moves on to the next shift amount
    thread_t current;
    thread_t advanced;

    assign current  = shift_thread[u];
    assign advanced = {current.valid, current.amount + 1'b1, current.wait_cycles, current.mark};

    always_ff @(posedge clk) begin
      add_x[u] <= shift_x[u] + delta_x[u] + WORK_W'(negative[u]);
      add_y[u] <= shift_y[u] + delta_y[u] + WORK_W'(!negative[u]);
    end

    // Only the valid bits and the finish flag are reset. The rest of an
    // empty place steers data that is never read, and a new point brings
    // its own amount, wait and mark.
    logic                       shift_valid;
    logic                       add_valid;
    logic [$bits(thread_t)-2:0] shift_rest;
    logic [$bits(thread_t)-2:0] add_rest;

    assign shift_thread[u] = {shift_valid, shift_rest};
    assign add_thread[u]   = {add_valid, add_rest};

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        shift_valid     <= 1'b0;
        add_valid       <= 1'b0;
        add_finished[u] <= 1'b0;
      end else begin
        shift_valid     <= from_thread.valid;
        add_valid       <= advanced.valid;
        add_finished[u] <= advanced.valid && advanced.amount >= AMOUNT_W'(ITERATIONS);
      end

    always_ff @(posedge clk) begin
      shift_rest <= from_thread[$bits(thread_t)-2:0];
      add_rest   <= advanced[$bits(thread_t)-2:0];

      // next amount decided here, off the shifter select path
      add_live[u] <= advanced.amount < AMOUNT_W'(ITERATIONS);
    end
  end

  // Result, held for MAX_WAIT minus the cycles the point waited. x never
  // decreases from its non-negative start and stays below 2^19.
  logic       held;
  logic [1:0] hold_left;
  logic [1:0] hold_mark;

  always_ff @(posedge clk)
    if (finished) out_data <= ENV_W'(add_x[UNITS-1]);

  always_ff @(posedge clk or posedge rst)
    if (rst)           held <= 1'b0;
    else if (finished) held <= 1'b1;
    else if (held)     held <= hold_left != '0;

  // count and mark are read only while held
  always_ff @(posedge clk)
    if (finished) begin
      hold_left <= 2'(MAX_WAIT) - ring_thread.wait_cycles;
      hold_mark <= ring_thread.mark;
    end else if (held) begin
      hold_left <= hold_left - 1'b1;
    end

  assign out_valid = held && hold_left == '0;
  assign out_first = out_valid && hold_mark[0];
  assign out_last  = out_valid && hold_mark[1];

endmodule
