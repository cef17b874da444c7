// Smoke testbench of the beamformer against the model's expected beams
module tb_beamformer;

  import rx_pkg::*;

  parameter int FOLD = 3;

  localparam int MAX_IN  = (MAX_SAMPLES + 1023) * NUM_CH;
  // output timing of the specification, default hops
  localparam int LAG_MIN = (FOLD == 3) ? 13 : 15;
  localparam int L_OUT   = (FOLD == 3) ? 26 : 24;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  // slot timer
  logic [1:0] phase = '0;
  logic       slot_first;

  always @(posedge clk) phase <= (phase == 2'(FOLD - 1)) ? 2'd0 : phase + 2'd1;
  assign slot_first = phase == 2'd0;

  // DUT
  logic                             line_start = 1'b0;
  logic [NUM_CH-1:0][SAMPLE_W-1:0]  sample = '0;
  logic [LAG_W-1:0]                 lag_d = '0;
  logic [NSAMP_W-1:0]               samples_per_line = '0;
  logic                             tbl_we = 1'b0;
  table_write_t                     tbl_write = '0;
  logic                             beam_valid, beam_first, beam_last, clamp_event, busy;
  logic [NUM_BEAMS-1:0][BEAM_W-1:0] beam;

  beamformer #(.FOLD(FOLD)) dut (
    .clk_dp(clk), .rst_dp(rst), .rst_beam({NUM_BEAMS{rst}}),
    .slot_first, .slot_phase(phase), .sample, .live({NUM_LINKS{1'b1}}), .line_start,
    .lag_d, .samples_per_line, .tbl_we, .tbl_write,
    .beam_valid, .beam_first, .beam_last, .beam, .clamp_event, .busy);

  // current line
  // two banks, so that a new line can be loaded while the old one finishes
  logic [SAMPLE_W-1:0] x_mem [2][MAX_IN];
  logic [BEAM_W-1:0]   expect_mem [2][MAX_SAMPLES * NUM_BEAMS];
  logic                clamp_mem [2][MAX_SAMPLES];
  logic [SAMPLE_W-1:0] x_file [MAX_IN];
  logic [BEAM_W-1:0]   expect_file [MAX_SAMPLES * NUM_BEAMS];
  logic                clamp_file [MAX_SAMPLES];
  int                  bank_n [2], bank_d [2];
  int                  load_bank, drive_bank, check_bank;
  int                  line_n, slot_index, out_index, errors, outputs, lines_done;
  int                  old_window, old_outputs, hold_reset, stale_after_reset;
  int                  cycle, start_cycle, start_lag;
  bit                  check_values = 1'b1;
  bit                  after_reset = 1'b0;
  bit                  reset_first = 1'b0;
  bit                  start_pending = 1'b0;
  string               dir;

  // samples, one slot each, junk after sample N + D - 1
  always @(posedge clk)
    if (phase == 2'(FOLD - 1)) begin
      if (hold_reset > 0) begin
        rst        <= 1'b1;
        line_start <= 1'b0;
        hold_reset--;
        after_reset = 1'b1;
        slot_index = slot_index + 1;
      end else begin
        if (after_reset) rst <= 1'b0;
        line_start <= start_pending;
        if (start_pending) begin
          slot_index = 0;
          drive_bank = load_bank;
        end else begin
          slot_index = slot_index + 1;
        end
        start_pending = 1'b0;
      end
      for (int c = 0; c < NUM_CH; c++)
        sample[c] <= (slot_index < bank_n[drive_bank] + bank_d[drive_bank]) ?
                     x_mem[drive_bank][slot_index * NUM_CH + c] : SAMPLE_W'($urandom);
    end else begin
      line_start <= 1'b0;
    end

  // Output check, each edge looking at the cycle before it. Outputs of an
  // abandoned line may still appear in the line_start cycle and the next.
  always @(posedge clk)
    if (!rst) begin
      cycle++;
      if (cycle == start_cycle + 1 && !busy) begin
        $display("ERROR busy low in the cycle after line_start");
        errors++;
      end
      if (line_start) begin
        start_cycle = cycle;
        start_lag   = int'(lag_d);
        old_window = 2;
        if (out_index != 0 && out_index != line_n) $display("line abandoned after %0d outputs", out_index);
      end
      if (old_window > 0) begin
        if (beam_valid) old_outputs++;
        if (beam_valid && after_reset) stale_after_reset++;
        old_window--;
        if (old_window == 0) begin
          after_reset = 1'b0;
          out_index  = 0;
          check_bank = drive_bank;
          line_n     = bank_n[check_bank];
        end
      end else if (beam_valid) begin
        outputs++;
        for (int b = 0; b < NUM_BEAMS; b++)
          if (check_values && beam[b] !== expect_mem[check_bank][out_index * NUM_BEAMS + b]) begin
            if (errors < 20)
              $display("ERROR line %0d k %0d beam %0d: got %0d expected %0d", lines_done, out_index, b,
                       $signed(beam[b]), $signed(expect_mem[check_bank][out_index * NUM_BEAMS + b]));
            errors++;
          end
        if (check_values && clamp_event !== clamp_mem[check_bank][out_index]) begin
          if (errors < 20) $display("ERROR line %0d k %0d clamp_event %0b expected %0b", lines_done, out_index,
                                    clamp_event, clamp_mem[check_bank][out_index]);
          errors++;
        end
        if (beam_first !== (out_index == 0) || beam_last !== (out_index == line_n - 1)) begin
          $display("ERROR line %0d k %0d first %0b last %0b", lines_done, out_index, beam_first, beam_last);
          errors++;
        end
        if (!busy) begin
          $display("ERROR busy low at output %0d", out_index);
          errors++;
        end
        if (cycle - start_cycle != FOLD * (out_index + (start_lag > LAG_MIN ? start_lag : LAG_MIN)) + L_OUT) begin
          if (errors < 20) $display("ERROR line %0d k %0d at cycle %0d after line_start", lines_done, out_index,
                                    cycle - start_cycle);
          errors++;
        end
        if (beam_last) out_index = line_n;
        else           out_index++;
      end else if (beam_first || beam_last || clamp_event) begin
        $display("ERROR flag without beam_valid");
        errors++;
      end
    end

  task automatic start_line(input int tag, input int n, input int lag);
    load_bank = 1 - drive_bank;
    $readmemh($sformatf("%s/samples_%0d.hex", dir, tag), x_file, 0, (n + lag) * NUM_CH - 1);
    $readmemh($sformatf("%s/expect_%0d.hex", dir, tag), expect_file, 0, n * NUM_BEAMS - 1);
    $readmemh($sformatf("%s/clamp_%0d.hex", dir, tag), clamp_file, 0, n - 1);
    for (int i = 0; i < (n + lag) * NUM_CH; i++) x_mem[load_bank][i] = x_file[i];
    for (int i = 0; i < n * NUM_BEAMS; i++) expect_mem[load_bank][i] = expect_file[i];
    for (int i = 0; i < n; i++) clamp_mem[load_bank][i] = clamp_file[i];
    bank_n[load_bank] = n;
    bank_d[load_bank] = lag;
    lag_d            <= LAG_W'(lag);
    samples_per_line <= NSAMP_W'(n);
    // the configuration must be stable four cycles before line_start
    repeat (4) @(posedge clk);
    if (reset_first) hold_reset = 2;
    reset_first      = 1'b0;
    start_pending    = 1'b1;
    while (start_pending) @(posedge clk);
  endtask

  initial begin
    int    fd, code, tag, n, lag, gap, restart, check, cycles, wait_cycles;
    int    sel, addr, data;
    string cmd;

    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    errors = 0;
    outputs = 0;
    old_window = 0;
    old_outputs = 0;
    hold_reset = 0;
    stale_after_reset = 0;
    cycle = 0;
    start_cycle = -10;
    start_lag = 0;
    lines_done = 0;
    line_n = 0;
    bank_n = '{0, 0};
    bank_d = '{0, 0};
    load_bank = 0;
    drive_bank = 0;
    check_bank = 0;
    slot_index = 0;
    out_index = 0;
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);

    fd = $fopen($sformatf("%s/commands.txt", dir), "r");
    if (fd == 0) $fatal(1, "no commands.txt in %s", dir);
    forever begin
      code = $fscanf(fd, "%s", cmd);
      if (code != 1) $fatal(1, "command file ends without E");
      if (cmd == "W") begin
        code = $fscanf(fd, "%h %h %h", sel, addr, data);
        tbl_we    <= 1'b1;
        tbl_write <= '{select: 8'(sel), addr: 14'(addr), data: 18'(data)};
        @(posedge clk);
        tbl_we    <= 1'b0;
      end else if (cmd == "I") begin
        code = $fscanf(fd, "%d", cycles);
        repeat (cycles) @(posedge clk);
      end else if (cmd == "X") begin
        // reset for two slots, and the next line starts in the first cycle after it
        reset_first = 1'b1;
      end else if (cmd == "B") begin
        while (!(beam_valid && beam_last)) @(posedge clk);
        repeat (2) @(posedge clk);
        check_values = 1'b1;
      end else if (cmd == "L") begin
        code = $fscanf(fd, "%d %d %d %d %d %d", tag, n, lag, gap, restart, check);
        start_line(tag, n, lag);
        check_values = check != 0;
        if (restart > 0) begin
          repeat (restart * FOLD) @(posedge clk);
        end else begin
          wait_cycles = 0;
          while (!(beam_valid && beam_last) && wait_cycles < 8 * (n + lag + 200) * FOLD) begin
            @(posedge clk);
            wait_cycles++;
          end
          @(posedge clk);
          if (out_index != n) begin
            $display("ERROR line %0d: %0d outputs, expected %0d", tag, out_index, n);
            errors++;
          end
          if (busy) begin
            $display("ERROR line %0d: busy still high after beam_last", tag);
            errors++;
          end
          $display("line %0d done: N %0d D %0d, %0d outputs", tag, n, lag, out_index);
          repeat (gap * FOLD) @(posedge clk);
        end
        lines_done++;
      end else if (cmd == "E") begin
        break;
      end else begin
        $fatal(1, "unknown command %s", cmd);
      end
    end
    repeat (200) @(posedge clk);
    if (stale_after_reset != 0) begin
      $display("ERROR %0d outputs of a line cut by reset", stale_after_reset);
      errors++;
    end
    $display("%0d outputs checked, %0d of abandoned lines, %0d errors", outputs, old_outputs, errors);
    if (errors == 0 && outputs > 0) $display("PASS");
    else                            $display("FAIL");
    $finish;
  end

endmodule
