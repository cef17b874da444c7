// Log compression and pixel map. A leading-one detector and a 256-entry
// mantissa table give L = 256*e + T[f] in 1/256 octave. The pixel is
// ((L - offset) * scale + 2048) >>> 12 clamped to 0..255, with the multiply
// done serially two bits per cycle (seven cycles), since a point arrives at
// most once every four slots. A negative L - offset always gives pixel 0, so
// the multiplier only sees the 13-bit non-negative difference.
module chain_log
  import rx_pkg::LOG_W, rx_pkg::ENV_W, rx_pkg::PIX_W;
#(
  parameter int FOLD = 3
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [LOG_W-1:0]   log_offset,
  input  logic [15:0]        log_scale,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [ENV_W-1:0]   in_data,

  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic [PIX_W-1:0]   out_data
);

  localparam int LEAD_W  = 5;
  localparam int DIGITS  = 7;
  localparam int SCALE_W = 16;
  localparam int PROD_W  = LOG_W + SCALE_W;

  if (4 * FOLD < DIGITS + 1) begin : fold_check
    $error("chain_log: the serial multiply needs eight cycles per point");
  end

`include "log_rom.svh"

  // control alongside the datapath
  localparam int STAGES = 5;

  logic       stage_valid [STAGES];
  logic [1:0] stage_mark  [STAGES];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int s = 0; s < STAGES; s++) stage_valid[s] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
      for (int s = 1; s < STAGES; s++) stage_valid[s] <= stage_valid[s-1];
    end

  always_ff @(posedge clk) begin
    stage_mark[0] <= {in_last, in_first};
    for (int s = 1; s < STAGES; s++) stage_mark[s] <= stage_mark[s-1];
  end

  // leading one
  logic [ENV_W-1:0]  env;
  logic [LEAD_W-1:0] lead;
  logic              zero;

  always_ff @(posedge clk)
    if (in_valid) begin
      env  <= in_data;
      zero <= in_data == '0;
      lead <= '0;
      for (int b = 1; b < ENV_W; b++)
        if (in_data[b]) lead <= LEAD_W'(b);
    end

  // normalize, keep the 8 bits below the leading one
  logic [7:0]        frac;
  logic [LEAD_W-1:0] lead_1;
  logic              zero_1;

  always_ff @(posedge clk) begin
    frac   <= 8'({env, 8'b0} >> lead);
    lead_1 <= lead;
    zero_1 <= zero;
  end

  // mantissa table, one block RAM
  (* rom_style = "block" *) logic [7:0] mantissa_rom [256];

  initial
    for (int i = 0; i < 256; i++) mantissa_rom[i] = log_table(8'(i));

  logic [7:0]        mantissa;
  logic [LEAD_W-1:0] lead_2;
  logic              zero_2;

  always_ff @(posedge clk) begin
    mantissa <= mantissa_rom[frac];
    lead_2   <= lead_1;
    zero_2   <= zero_1;
  end

  // log value, then offset
  logic [LOG_W-1:0]      log_value;
  logic signed [LOG_W:0] diff;

  always_ff @(posedge clk) begin
    log_value <= zero_2 ? '0 : {lead_2, mantissa};
    diff      <= $signed({1'b0, log_value}) - $signed({1'b0, log_offset});
  end

  // serial multiply, two bits of the difference per cycle, MSB first
  logic [SCALE_W+1:0]  scale_3;
  logic [2*DIGITS-1:0] digits;
  logic [PROD_W-1:0]   product;
  logic                negative;
  logic [2:0]          count;
  logic                running;
  logic                done;
  logic [1:0]          point_mark;

  always_ff @(posedge clk)
    scale_3 <= (SCALE_W+2)'(log_scale) + {1'b0, log_scale, 1'b0};

  function automatic logic [SCALE_W+1:0] partial(input logic [1:0] digit);
    case (digit)
      2'd0:    return '0;
      2'd1:    return (SCALE_W+2)'(log_scale);
      2'd2:    return {1'b0, log_scale, 1'b0};
      default: return scale_3;
    endcase
  endfunction

  logic start;
  assign start = stage_valid[STAGES-1];

  always_ff @(posedge clk) begin
    if (start) begin
      digits   <= {1'b0, diff[LOG_W-1:0]} << 2;
      product  <= PROD_W'(partial({1'b0, diff[LOG_W-1]}));
      negative <= diff[LOG_W];
    end else if (running) begin
      digits   <= digits << 2;
      product  <= (product << 2) + PROD_W'(partial(digits[2*DIGITS-1 -: 2]));
    end
  end

  always_ff @(posedge clk)
    if (start) point_mark <= stage_mark[STAGES-1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count   <= '0;
      running <= 1'b0;
      done    <= 1'b0;
    end else if (start) begin
      count   <= 3'd1;
      running <= 1'b1;
      done    <= 1'b0;
    end else begin
      done <= running && count == 3'(DIGITS - 1);
      if (running) begin
        count   <= count + 1'b1;
        running <= count != 3'(DIGITS - 1);
      end
    end

  // round and clamp
  logic [PROD_W-1:0] pixel_wide;
  assign pixel_wide = (product + PROD_W'(2048)) >> 12;

  always_ff @(posedge clk)
    if (done)
      out_data <= negative ? '0 : (pixel_wide > 255) ? 8'd255 : pixel_wide[7:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= done;
      out_first <= done && point_mark[0];
      out_last  <= done && point_mark[1];
    end

endmodule
