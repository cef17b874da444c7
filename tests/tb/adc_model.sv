// Behavioral model of one 8-channel serial LVDS converter
`timescale 1ps/1ps

module adc_model #(
  parameter int LATENCY      = 16,      // encode cycles
  parameter int OUT_DELAY_PS = 2300,    // encode edge to the first bit of a frame
  parameter int SOURCE_DEPTH = 8192,
  parameter int JITTER_SEED  = 1
) (
  input  logic        enc,
  input  logic        power_down,
  input  logic        test_mode,
  input  logic [11:0] test_pattern,
  output logic        dco,
  output logic        fco,
  output logic [7:0]  data
);

  // Sample source. Mode 0 sends {channel, conversion index mod 512}, so a
  // testbench can read back which conversion it got; mode 1 sends
  // source_memory[channel][index % SOURCE_DEPTH], filled by the testbench.
  int          source_mode = 0;
  logic [11:0] source_memory [8][SOURCE_DEPTH];

  // run-time knobs
  int out_delay_ps = OUT_DELAY_PS;  // moves every output
  int lane_skew_ps [9];             // data lanes 0..7, FCO 8
  int drift_ps = 0;                 // moves every output
  int shift_ps = 0;                 // data and FCO only
  int lane_jitter_ps [9];           // peak to peak, every transition of the lane

  // drift ramp, turning at +-drift_limit_ps
  int     drift_slope_fs = 0;       // per encode cycle
  int     drift_limit_ps = 0;
  longint drift_fs = 0;

  // DCO held low for the frames of conversions dco_stop_first to dco_stop_last
  longint dco_stop_first = -1;
  longint dco_stop_last  = -1;

  // frames from conversion move_at on move by move_ps against the DCO
  longint move_at = -1;
  int     move_ps = 0;

  // In the frame of conversion repeat_at the serializer sends the bit before
  // bit repeat_bit twice on every lane, so that frame is 13 bits long and
  // every later bit comes one bit later. Bit 0 repeats the last bit of the
  // frame before. repeat_ps is the time the repeated bit leaves on FCO.
  longint repeat_at  = -1;
  int     repeat_bit = 0;
  longint repeat_ps  = -1;

  int unsigned conversion = 0;
  int unsigned awake      = 0;

  // one xorshift stream per lane, so a lane's draws do not depend on the
  // order in which the lanes' processes run
  int unsigned jitter_state [9];

  initial begin
    foreach (lane_skew_ps[l]) lane_skew_ps[l] = 0;
    foreach (lane_jitter_ps[l]) lane_jitter_ps[l] = 0;
    foreach (jitter_state[l]) jitter_state[l] = 32'h9E3779B9 * (9 * JITTER_SEED + l + 1);
    dco  = 1'b0;
    fco  = 1'b0;
    data = '0;
  end

  function automatic logic [11:0] source(input int channel, input int unsigned index);
    if (test_mode)        return test_pattern;
    if (source_mode == 1) return source_memory[channel][index % SOURCE_DEPTH];
    return {3'(channel), 9'(index)};
  endfunction

  // drop one bit of the serial stream from now on (one slip at a time)
  task automatic slip_bit();
    shift_ps = shift_ps - 2083;
  endtask

  // edges at multiples of half a bit, 25 ns / 24, rounded to the picosecond
  function automatic int half_bit(input int position);
    return (position * 25000 + 12) / 24;
  endfunction

  // offset of the next transition of a lane, -J/2 to +J/2 for J peak to peak
  function automatic int jitter(input int lane);
    int unsigned x;
    if (lane_jitter_ps[lane] <= 0) return 0;
    x = jitter_state[lane];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    jitter_state[lane] = x;
    return int'(x % 32'(lane_jitter_ps[lane] + 1)) - lane_jitter_ps[lane] / 2;
  endfunction

  task automatic send_lane(input int lane, input logic [11:0] word, input int start, input int repeated = -1);
    int bits, b, offset, next;
    bits = (repeated > 0) ? 13 : 12;
    offset = jitter(lane);
    #(start + offset);
    for (int i = 0; i < bits; i++) begin
      b = (repeated > 0 && i >= repeated) ? i - 1 : i;
      if (lane == 8) fco = (b < 6);
      else           data[lane] = word[11-b];
      next = (i < bits - 1) ? jitter(lane) : 0;
      #(half_bit(2*i + 2) - half_bit(2*i) + next - offset);
      offset = next;
    end
  endtask

  // DCO edges centered in the bits, rising in the even bits
  task automatic send_dco(input int start);
    #(start + half_bit(1));
    for (int b = 0; b < 12; b++) begin
      dco = (b % 2 == 0);
      if (b < 11) #(half_bit(2*b + 3) - half_bit(2*b + 1));
    end
  endtask

  // drift ramp
  always @(posedge enc)
    if (drift_slope_fs != 0) begin
      drift_fs = drift_fs + drift_slope_fs;
      if (drift_fs > 1000 * longint'(drift_limit_ps) || drift_fs < -1000 * longint'(drift_limit_ps)) begin
        drift_slope_fs = -drift_slope_fs;
        drift_fs       = drift_fs + 2 * drift_slope_fs;
      end
      drift_ps = int'(drift_fs / 1000);
    end

  always @(posedge enc) begin
    logic [11:0] frame [8];
    int          start;
    int          lanes;
    int unsigned index;
    longint      frame_conversion;
    bit          clocked;
    int          repeated;

    index = conversion;
    conversion++;

    if (power_down) begin
      awake = 0;
    end else begin
      awake++;
      // Frames leave one encode period early with a delay of one period more,
      // so negative drift, skew and slips never ask for a negative delay.
      if (awake >= LATENCY) begin
        frame_conversion = longint'(index) + 1 - LATENCY;
        for (int c = 0; c < 8; c++) frame[c] = source(c, index + 1 - LATENCY);
        if (frame_conversion == move_at) shift_ps = shift_ps + move_ps;
        clocked = !(frame_conversion >= dco_stop_first && frame_conversion <= dco_stop_last);
        start = 25000 + out_delay_ps + drift_ps;

        // A 13-bit frame ends exactly where the next one starts one bit
        // late, because half_bit(26) - half_bit(24) = half_bit(2).
        repeated = -1;
        if (frame_conversion == repeat_at) begin
          repeated = repeat_bit;
          if (repeat_bit == 0) shift_ps = shift_ps + half_bit(2);
          repeat_ps = longint'($time) + start + shift_ps + lane_skew_ps[8] + half_bit(2 * repeat_bit) -
                      (repeat_bit == 0 ? half_bit(2) : 0);
        end
        lanes = start + shift_ps;
        if (frame_conversion == repeat_at && repeat_bit != 0) shift_ps = shift_ps + half_bit(2);

        fork
          if (clocked) send_dco(start);
          send_lane(0, frame[0], lanes + lane_skew_ps[0], repeated);
          send_lane(1, frame[1], lanes + lane_skew_ps[1], repeated);
          send_lane(2, frame[2], lanes + lane_skew_ps[2], repeated);
          send_lane(3, frame[3], lanes + lane_skew_ps[3], repeated);
          send_lane(4, frame[4], lanes + lane_skew_ps[4], repeated);
          send_lane(5, frame[5], lanes + lane_skew_ps[5], repeated);
          send_lane(6, frame[6], lanes + lane_skew_ps[6], repeated);
          send_lane(7, frame[7], lanes + lane_skew_ps[7], repeated);
          send_lane(8, 12'hFC0,  lanes + lane_skew_ps[8], repeated);
        join_none
      end
    end
  end

endmodule
