// Apodization writes between lines reach weight bank 0 within 40 cycles
`timescale 1ns / 1ps

module tb_bank_fill;

  import rx_pkg::*;
  import bf_pkg::*;

  parameter int FOLD = 3;

  localparam int BOUND = 40;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  logic [1:0] phase = '0;

  always @(posedge clk) phase <= (phase == 2'(FOLD - 1)) ? 2'd0 : phase + 2'd1;

  logic                             tbl_we = 1'b0;
  table_write_t                     tbl_write = '0;
  logic                             beam_valid, beam_first, beam_last, clamp_event, busy;
  logic [NUM_BEAMS-1:0][BEAM_W-1:0] beam;

  beamformer #(.FOLD(FOLD)) dut (
    .clk_dp(clk), .rst_dp(rst), .rst_beam({NUM_BEAMS{rst}}),
    .slot_first(phase == 2'd0), .slot_phase(phase), .sample('0), .live('1), .line_start(1'b0),
    .lag_d('0), .samples_per_line('0), .tbl_we, .tbl_write,
    .beam_valid, .beam_first, .beam_last, .beam, .clamp_event, .busy);

  // bank 0 entry of one channel, beams 0 and 3
  localparam int CH    = 13;
  localparam int GROUP = channel_group(FOLD, CH);
  localparam int POS   = channel_pos(FOLD, CH);

  logic [APOD_W-1:0] entry [2];

  assign entry[0] = dut.g_beam[0].u_sum.g_group[GROUP].weights[POS];
  assign entry[1] = dut.g_beam[3].u_sum.g_group[GROUP].weights[POS];

  // One write to all beams every 101 cycles, each timed from its tbl_we
  // cycle to the first cycle both banks hold it. 101 is prime to a pass of
  // 32 or 33 cycles, so the writes meet every cycle of the pass.
  localparam int PERIOD = 101;

  int worst = 0;
  int best  = 1 << 30;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (100) @(posedge clk);

    for (int n = 0; n < 70; n++) begin
      logic [APOD_W-1:0] value;
      int                cycles;

      value = APOD_W'(16'h5a00 + n);
      tbl_we              <= 1'b1;
      tbl_write.select    <= {TBL_APOD, TBL_ALL_BEAMS};
      tbl_write.addr      <= 14'(CH);
      tbl_write.data      <= 18'(value);
      @(posedge clk);
      tbl_we <= 1'b0;

      cycles = 0;
      for (int c = 1; c < PERIOD; c++) begin
        if (cycles == 0 && entry[0] == value && entry[1] == value) cycles = c;
        @(posedge clk);
      end
      if (cycles == 0) cycles = PERIOD;
      if (cycles > worst) worst = cycles;
      if (cycles < best) best = cycles;
    end

    $display("FOLD %0d: bank 0 holds an apodization write %0d to %0d cycles after its tbl_we cycle (at most %0d allowed)",
             FOLD, best, worst, BOUND);
    if (worst <= BOUND) $display("PASS");
    else                $display("FAIL");
    $finish;
  end

endmodule
