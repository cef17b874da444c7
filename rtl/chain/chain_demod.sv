// Quadrature demodulation against the host-loaded cosine and sine tables.
// Both tables share one block RAM (cosine in the lower half, sine in the
// upper), which is read twice per sample, and one multiplier forms both
// products in consecutive cycles. The table index is the sample number of the
// line modulo 512, restarted by in_first.
module chain_demod
  import rx_pkg::COEF_W, rx_pkg::FILT_W;
#(
  parameter int FOLD = 3
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     table_we,
  input  logic                     table_sine,
  input  logic [8:0]               table_addr,
  input  logic signed [COEF_W-1:0] table_data,

  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic signed [FILT_W-1:0] in_data,

  output logic                     out_valid,
  output logic                     out_first,
  output logic                     out_last,
  output logic signed [FILT_W-1:0] out_i,
  output logic signed [FILT_W-1:0] out_q
);

  localparam int PROD_W = FILT_W + COEF_W;

  if (FOLD < 2) begin : fold_check
    $error("chain_demod needs two cycles per sample");
  end

  // table index
  logic [8:0] count;
  logic [8:0] index;
  logic [8:0] index_q;

  assign index = in_first ? '0 : count;

  always_ff @(posedge clk or posedge rst)
    if (rst)           count <= '0;
    else if (in_valid) count <= index + 1'b1;

  always_ff @(posedge clk)
    if (in_valid) index_q <= index;

  // cosine then sine from one RAM
  logic [9:0]        rd_addr;
  logic [COEF_W-1:0] rd_data;

  assign rd_addr = in_valid ? {1'b0, index} : {1'b1, index_q};

  sdp_ram #(.WIDTH(COEF_W), .DEPTH(1024)) u_table (
    .wr_clk(clk), .wr_en(table_we), .wr_addr({table_sine, table_addr}), .wr_data(table_data),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(rd_addr), .rd_data(rd_data));

  // Operands in the fabric. At FOLD 3 the product register sits in the DSP,
  // because the table read (4.26 ns from the block RAM's clock) cannot also
  // reach the DSP's operand registers in a cycle. At FOLD 2 it stays in the
  // fabric, which 80 MHz allows. The DSP form was not placed at FOLD 2 after
  // a floorplan stall that it was wrongly blamed for (chain chapter).
  logic signed [FILT_W-1:0] sample;
  logic signed [FILT_W-1:0] operand;
  logic signed [COEF_W-1:0] coef;
  logic signed [PROD_W-1:0] product;
  logic                     stage_valid [6];
  logic [1:0]               stage_mark  [6];

  always_ff @(posedge clk) begin
    if (in_valid) sample <= in_data;
    if (stage_valid[0]) operand <= sample;
    coef <= rd_data;
  end

  if (FOLD == 3) begin : g_product_dsp
    chain_mult #(.REGS("OUTPUT")) u_mult (.clk, .a(operand), .b(coef), .p(product));
  end else begin : g_product_fabric
    always_ff @(posedge clk) product <= operand * coef;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int s = 0; s < 6; s++) stage_valid[s] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
      for (int s = 1; s < 6; s++) stage_valid[s] <= stage_valid[s-1];
    end

  always_ff @(posedge clk) begin
    stage_mark[0] <= {in_last, in_first};
    for (int s = 1; s < 6; s++) stage_mark[s] <= stage_mark[s-1];
  end

  // round by 17, saturate to 18, cosine result first
  logic signed [FILT_W-1:0] rounded;
  logic signed [FILT_W-1:0] mixed_i;

  /* verilator lint_off PINCONNECTEMPTY */
  chain_round #(.IN_W(PROD_W), .SHIFT(17), .OUT_W(FILT_W)) u_round (
    .clk(clk), .rst(rst), .in_valid(stage_valid[2] || stage_valid[3]), .in_data(product),
    .out_valid(), .out_data(rounded));
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk)
    if (stage_valid[4]) mixed_i <= rounded;

  assign out_valid = stage_valid[5];
  assign out_first = stage_valid[5] && stage_mark[5][0];
  assign out_last  = stage_valid[5] && stage_mark[5][1];
  assign out_i     = mixed_i;
  assign out_q     = rounded;

endmodule
