// Dual-clock FIFO with Gray pointers and a show-ahead output. A reset on
// either side also resets the other side, because pointers of one side alone
// would no longer match. Each side reports full or empty while it is in
// reset, so no transfer is accepted then, and a side whose own reset ends is
// open in its next cycle.
module dc_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,
  output logic                wr_full,
  output logic [DEPTH_LOG2:0] wr_level,
  input  logic                rd_clk,
  input  logic                rd_rst,
  input  logic                rd_en,
  output logic [WIDTH-1:0]    rd_data,
  output logic                rd_valid
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic wr_side_rst;
  logic rd_side_rst;
  logic rd_rst_in_wr;
  logic wr_rst_in_rd;

  // reset bridging
  reset_sync u_rd_rst (.clk(wr_clk), .arst(rd_rst), .rst(rd_rst_in_wr));
  reset_sync u_wr_rst (.clk(rd_clk), .arst(wr_rst), .rst(wr_rst_in_rd));
  assign wr_side_rst = wr_rst | rd_rst_in_wr;
  assign rd_side_rst = rd_rst | wr_rst_in_rd;

  function automatic logic [DEPTH_LOG2:0] bin2gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  // each bit as its own reduction, so synthesis builds trees, not a chain
  function automatic logic [DEPTH_LOG2:0] gray2bin(input logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] b;
    for (int i = 0; i <= DEPTH_LOG2; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  logic [DEPTH_LOG2:0] rd_ptr, rd_gray, wr_gray_sync;

  // write side
  logic [DEPTH_LOG2:0] wr_ptr, wr_gray, rd_gray_sync, rd_ptr_in_wr;
  logic                wr_accept;
  logic [DEPTH_LOG2:0] rd_ptr_in_wr_next, wr_distance;
  logic                full_level;

  cdc_sync #(.WIDTH(DEPTH_LOG2+1)) u_rd_gray (
    .clk(wr_clk), .rst(wr_side_rst), .d(rd_gray), .q(rd_gray_sync));

  // The decoded read pointer is registered, so the full flag sees reads a
  // cycle later and the Gray decode stays off the writer's accept path.
  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) rd_ptr_in_wr <= '0;
    else             rd_ptr_in_wr <= rd_ptr_in_wr_next;

  // Full is registered from the pointers' next values, so the writer's
  // accept path sees a register and not the level's subtract and compare.
  // The accept only picks one of two compares at the end, so the reset and
  // full terms of wr_accept stay out of the subtract.
  assign wr_level          = wr_ptr - rd_ptr_in_wr;
  assign rd_ptr_in_wr_next = gray2bin(rd_gray_sync);
  assign wr_distance       = wr_ptr - rd_ptr_in_wr_next;
  assign wr_full           = wr_side_rst || full_level;
  assign wr_accept         = wr_en && !wr_full;

  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst)    full_level <= 1'b0;
    else if (wr_accept) full_level <= wr_distance == (DEPTH_LOG2+1)'(DEPTH - 1);
    else                full_level <= wr_distance == DEPTH[DEPTH_LOG2:0];

  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= bin2gray(wr_ptr + 1'b1);
    end

  // storage
  logic                fetch;

  sdp_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_ram (
    .wr_clk(wr_clk), .wr_en(wr_accept), .wr_addr(wr_ptr[DEPTH_LOG2-1:0]), .wr_data(wr_data),
    .rd_clk(rd_clk), .rd_en(fetch), .rd_addr(rd_ptr[DEPTH_LOG2-1:0]), .rd_data(rd_data));

  // read side
  cdc_sync #(.WIDTH(DEPTH_LOG2+1)) u_wr_gray (
    .clk(rd_clk), .rst(rd_side_rst), .d(wr_gray), .q(wr_gray_sync));

  // The read side's reset is not a term here. It clears both gray pointers
  // asynchronously, so the FIFO reads as empty throughout the reset anyway,
  // and the reset net is kept off the read data enables.
  assign fetch = (rd_gray != wr_gray_sync) && (!rd_valid || rd_en);

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge rd_clk)
    if (rd_side_rst && fetch) $error("dc_fifo: read fetch during reset");
  /* verilator lint_on SYNCASYNCNET */
`endif

  always_ff @(posedge rd_clk or posedge rd_side_rst)
    if (rd_side_rst) begin
      rd_ptr   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= bin2gray(rd_ptr + 1'b1);
      end
      rd_valid <= fetch || (rd_valid && !rd_en);
    end

endmodule
