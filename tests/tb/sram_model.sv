`timescale 1ps/1ps
// 1M x 36 pipelined no-bus-latency synchronous SRAM with the interface budget's delays.
// The command sampled at edge n owns the data bus between edges n+1 and n+2:
// a write is sampled at edge n+2, a read is driven tCO after edge n+1 and held
// tDOH after edge n+2. Byte writes, ADV/LD, OE and mode are strapped. A read
// and a write on adjacent edges are an error, because the budget needs one
// deselected cycle at each change of bus direction. The model also measures
// the load of each receive window, which it finds from the I/Q capture writes.
module sram_model #(
  parameter int unsigned SEED = 1,

  // part, assumed figures in ps
  parameter int T_SETUP = 1500,
  parameter int T_HOLD  = 500,
  parameter int T_CO    = 3500,
  parameter int T_DOH   = 1500,

  // FPGA pads and board, assumed figures in ps
  parameter int T_CLK_OUT    = 2940,  // forwarded clock, ODDRX1F to pad
  parameter int T_SIG_OUT    = 2940,  // address, controls and DQ, output register to pad
  parameter int T_FLIGHT     = 500,   // every trace
  parameter int T_FPGA_SETUP = 1290,  // DQ input register, at the pad
  parameter int T_FPGA_HOLD  = 300,

  parameter bit VERBOSE = 0,

  // receive windows: I/Q writes of one transmit, at most WINDOW_GAP edges apart
  parameter int WINDOW_GAP       = 64,
  parameter int WINDOW_MIN_EDGES = 256
) (
  input  wire        clk,
  input  wire        ce_n,
  input  wire        we_n,
  input  wire [19:0] addr,
  inout  wire [35:0] dq,
  output int         errors,
  output int         writes,
  output int         reads
);

  localparam int WORDS = 1 << 20;

  logic [35:0] mem [WORDS];

  // delayed pin views
  wire        clk_at;
  wire        ce_n_at;
  wire        we_n_at;
  wire [19:0] addr_at;
  wire [35:0] dq_at;

  assign #(T_CLK_OUT + T_FLIGHT) clk_at  = clk;
  assign #(T_SIG_OUT + T_FLIGHT) ce_n_at = ce_n;
  assign #(T_SIG_OUT + T_FLIGHT) we_n_at = we_n;
  assign #(T_SIG_OUT + T_FLIGHT) addr_at = addr;
  assign #(T_SIG_OUT + T_FLIGHT) dq_at   = dq;

  // random contents by seed
  initial begin
    int unsigned state;
    state = SEED;
    for (int i = 0; i < WORDS; i++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      mem[i][35:18] = state[31:14];
      state = state * 32'd1664525 + 32'd1013904223;
      mem[i][17:0] = state[31:14];
    end
    errors = 0;
    writes = 0;
    reads  = 0;
  end

  // unknown value on a driven bus outside its valid window
  function automatic logic [35:0] unknown();
`ifdef VERILATOR
    return {$urandom(), $urandom()} [35:0];
`else
    return 'x;
`endif
  endfunction

  // setup and hold
  time last_edge = 0;
  time control_change = 0;
  time data_change = 0;
  bit  data_sampled_at_edge = 0;
  bit  control_sampled_at_edge = 0;

  always @(ce_n_at or we_n_at or addr_at) begin
    control_change = $time;
    if (control_sampled_at_edge && $time - last_edge < T_HOLD) begin
      errors++;
      $display("sram_model: %0t ps address/control hold violation, %0d ps after the edge",
               $time, $time - last_edge);
    end
  end

  // The bus also carries the model's own read data, which is not an input
  // change, so changes while or as the model drives are skipped.
  wire drive_at;
  time drive_change = 0;

  assign #(T_SIG_OUT + T_FLIGHT) drive_at = drive;

  always @(drive_at) drive_change = $time;

  always @(dq_at) begin
    #0;
    if (!drive_at && drive_change != $time) data_change = $time;
    if (!drive_at && drive_change != $time && data_sampled_at_edge && $time - last_edge < T_HOLD) begin
      errors++;
      $display("sram_model: %0t ps write data hold violation, %0d ps after the edge",
               $time, $time - last_edge);
    end
  end

  // Window load. busy counts every read and write edge and one turnaround
  // edge at each change of direction. A window runs from the first to the
  // last I/Q write of one transmit (address bits 17:12) in one I/Q buffer,
  // and windows shorter than WINDOW_MIN_EDGES are not counted.
  longint edges = 0;
  longint busy = 0;
  longint turnarounds = 0;
  longint last_command_edge = -1;
  bit     last_command_read = 0;
  bit     window_open = 0;
  logic [7:0] window_id;
  longint window_first, window_last, window_busy_before, window_busy_last;
  int     windows = 0;
  real    window_worst = 0.0;
  longint window_worst_edge = 0;
  longint span_first = -1, span_last = -1, span_busy_before = 0, span_busy_last = 0;

  function automatic void close_window();
    longint length = window_last - window_first + 1;
    window_open = 0;
    if (length < WINDOW_MIN_EDGES) return;
    windows++;
    if (real'(window_busy_last - window_busy_before) / real'(length) > window_worst) begin
      window_worst = real'(window_busy_last - window_busy_before) / real'(length);
      window_worst_edge = window_first;
    end
    if (span_first < 0) begin
      span_first = window_first;
      span_busy_before = window_busy_before;
    end
    span_last = window_last;
    span_busy_last = window_busy_last;
  endfunction

  // A window opens with the busy count before its first write, so the
  // turnaround ahead of that write stays outside.
  function automatic void iq_write(input logic [19:0] a, input longint busy_before);
    logic [7:0] id = {a[19:18], a[17:12]};
    if (window_open && id != window_id) close_window();
    if (!window_open) begin
      window_open = 1;
      window_id = id;
      window_first = edges;
      window_busy_before = busy_before;
    end
    window_last = edges;
    window_busy_last = busy;
  endfunction

  // worst and average load in percent, and the number of windows counted
  function automatic int window_load(output real worst, output real average);
    if (window_open) close_window();
    worst = 100.0 * window_worst;
    average = span_last > span_first ? 100.0 * real'(span_busy_last - span_busy_before)
                                       / real'(span_last - span_first + 1) : 0.0;
    return windows;
  endfunction

  // pipeline
  logic        stage1_read, stage1_write, stage2_read, stage2_write;
  logic [19:0] stage1_addr, stage2_addr;
  logic        drive;
  logic [35:0] drive_data;

  initial begin
    stage1_read = 0; stage1_write = 0; stage2_read = 0; stage2_write = 0;
    drive = 0;
    drive_data = '0;
  end

  assign dq = drive ? drive_data : 'z;

  always @(posedge clk_at) begin
    logic selected, write_now;
    last_edge = $time;
    selected = (ce_n_at === 1'b0);

    // controls
    control_sampled_at_edge = 1;
    if (ce_n_at !== 1'b0 && ce_n_at !== 1'b1) begin
      errors++;
      $display("sram_model: %0t ps chip enable unknown at the edge", $time);
    end
    if (selected && ($isunknown(we_n_at) || $isunknown(addr_at))) begin
      errors++;
      $display("sram_model: %0t ps address or write enable unknown while selected", $time);
    end
    if ($time - control_change < T_SETUP) begin
      errors++;
      $display("sram_model: %0t ps address/control setup violation, %0d ps before the edge",
               $time, $time - control_change);
    end

    // write data of the command two edges back
    write_now = stage2_write;
    data_sampled_at_edge = write_now;
    if (write_now) begin
      if ($time - data_change < T_SETUP) begin
        errors++;
        $display("sram_model: %0t ps write data setup violation, %0d ps before the edge",
                 $time, $time - data_change);
      end
      if ($isunknown(dq_at)) begin
        errors++;
        $display("sram_model: %0t ps write data unknown at address %05h", $time, stage2_addr);
      end
      if (drive) begin
        errors++;
        $display("sram_model: %0t ps write data sampled while the SRAM drives the bus", $time);
      end
      mem[stage2_addr] = dq_at;
      writes++;
      if (VERBOSE) $display("sram_model: %0t ps write %05h = %09h", $time, stage2_addr, dq_at);
    end

    // read output register
    if (stage1_read) begin
      automatic logic [35:0] value = mem[stage1_addr];
      reads++;
      fork
        begin
          #(T_DOH + T_FLIGHT - T_FPGA_HOLD);
          drive      = 1;
          drive_data = unknown();
          #(T_CO - T_DOH + T_FPGA_SETUP + T_FPGA_HOLD);
          drive_data = value;
        end
      join_none
    end else if (stage2_read) begin
      // stage1 here is the command of the edge before; sampling it after the
      // delay would see the next command and keep driving through a write
      // placed between two reads
      fork
        begin
          #(T_DOH + T_FLIGHT - T_FPGA_HOLD);
          drive_data = unknown();
          drive = 0;
        end
      join_none
    end

    // bus turnaround and window load
    if (selected) begin
      automatic bit read_now = we_n_at === 1'b1;
      automatic bit turn = last_command_edge >= 0 && last_command_read != read_now;
      automatic longint busy_before = busy;
      if (turn && last_command_edge == edges - 1) begin
        errors++;
        if (read_now) $display("sram_model: %0t ps read on the edge after a write, no turnaround cycle", $time);
        else          $display("sram_model: %0t ps write on the edge after a read, no turnaround cycle", $time);
      end
      if (turn) turnarounds++;
      busy = busy + 1 + longint'(turn);
      last_command_edge = edges;
      last_command_read = read_now;
      if (!read_now && (addr_at[19:18] == 2'b01 || addr_at[19:18] == 2'b10)) iq_write(addr_at, busy_before);
    end
    if (window_open && edges - window_last > WINDOW_GAP) close_window();
    edges++;

    // advance
    stage2_read  = stage1_read;
    stage2_write = stage1_write;
    stage2_addr  = stage1_addr;
    stage1_read  = selected && we_n_at === 1'b1;
    stage1_write = selected && we_n_at === 1'b0;
    stage1_addr  = addr_at;
  end

  final begin
    real worst, average;
    if (window_load(worst, average) == 0)
      $display("sram window load: no receive window seen");
    else begin
      $display("sram window load: worst %0.1f%% average %0.1f%%", worst, average);
      $display("sram model: %0d receive windows, %0d turnaround edges, worst window from edge %0d",
               windows, turnarounds, window_worst_edge);
    end
  end

  // back-door access for testbenches
  function automatic logic [35:0] peek(input logic [19:0] a);
    return mem[a];
  endfunction

  function automatic void poke(input logic [19:0] a, input logic [35:0] value);
    mem[a] = value;
  endfunction

endmodule
