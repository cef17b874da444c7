// Link FIFO: dc_fifo with a registered, early full flag and the block RAM's
// output register in use. The write side runs on the converter's word clock,
// where dc_fifo's combinational full path (Gray decode, subtract, compare)
// does not reach 120 MHz. Both sides move one word per cycle, so a full flag
// two cycles late with four words of headroom never lets a write through into
// a full FIFO. On the read side the block RAM's read latch and its output
// register form a two-word show-ahead prefetch, so the RAM's 5 ns read path
// ends at the block's own register and not in the reader's logic.
module link_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,
  output logic                wr_full,
  input  logic                rd_clk,
  input  logic                rd_rst,
  input  logic                rd_en,
  output logic [WIDTH-1:0]    rd_data,
  output logic                rd_valid,
  output logic                rd_valid_next
);

  localparam int DEPTH    = 1 << DEPTH_LOG2;
  localparam int HEADROOM = 4;

  logic wr_side_rst;
  // also read by a simulation check in link_rx
  /* verilator lint_off SYNCASYNCNET */
  logic rd_side_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic rd_rst_in_wr;
  logic wr_rst_in_rd;

  // reset bridging
  reset_sync u_rd_rst (.clk(wr_clk), .arst(rd_rst | wr_rst), .rst(rd_rst_in_wr));
  reset_sync u_wr_rst (.clk(rd_clk), .arst(wr_rst | rd_rst), .rst(wr_rst_in_rd));
  assign wr_side_rst = wr_rst | rd_rst_in_wr;
  assign rd_side_rst = rd_rst | wr_rst_in_rd;

  function automatic logic [DEPTH_LOG2:0] bin2gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] gray2bin(input logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] b;
    b[DEPTH_LOG2] = g[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // write side
  logic [DEPTH_LOG2:0] wr_ptr, wr_gray, rd_gray, rd_gray_sync, rd_ptr_in_wr;
  logic                wr_accept;

  cdc_sync #(.WIDTH(DEPTH_LOG2+1)) u_rd_gray (
    .clk(wr_clk), .rst(wr_side_rst), .d(rd_gray), .q(rd_gray_sync));

  assign wr_accept = wr_en && !wr_full;

  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) begin
      wr_ptr       <= '0;
      wr_gray      <= '0;
      rd_ptr_in_wr <= '0;
      wr_full      <= 1'b1;
    end else begin
      if (wr_accept) begin
        wr_ptr  <= wr_ptr + 1'b1;
        wr_gray <= bin2gray(wr_ptr + 1'b1);
      end
      rd_ptr_in_wr <= gray2bin(rd_gray_sync);
      wr_full      <= (wr_ptr - rd_ptr_in_wr) >= (DEPTH_LOG2 + 1)'(DEPTH - HEADROOM);
    end

  // storage
  logic                fetch;
  logic                out_load;
  logic [DEPTH_LOG2:0] rd_ptr, wr_gray_sync;

  if (WIDTH != 36 || DEPTH_LOG2 != 9) begin : g_size_check
    $error("link_fifo: link_ram holds 512 words of 36 bits");
  end

  link_ram u_ram (
    .wr_clk(wr_clk), .wr_en(wr_accept), .wr_addr(wr_ptr[DEPTH_LOG2-1:0]), .wr_data(wr_data),
    .rd_clk(rd_clk), .rd_en(fetch), .out_en(out_load), .rd_addr(rd_ptr[DEPTH_LOG2-1:0]),
    .rd_data(rd_data));

  // read side
  cdc_sync #(.WIDTH(DEPTH_LOG2+1)) u_wr_gray (
    .clk(rd_clk), .rst(rd_side_rst), .d(wr_gray), .q(wr_gray_sync));

  // RAM read latch (ram_valid) and output register (rd_valid)
  logic ram_valid;
  logic ram_valid_next;

  // In reset rd_gray and wr_gray_sync are both zero, so fetch is low.
  assign out_load       = ram_valid && (!rd_valid || rd_en);
  assign fetch          = (rd_gray != wr_gray_sync) && (!ram_valid || out_load);
  assign ram_valid_next = fetch || (ram_valid && !out_load);
  assign rd_valid_next  = out_load || (rd_valid && !rd_en);

  always_ff @(posedge rd_clk or posedge rd_side_rst)
    if (rd_side_rst) begin
      rd_ptr    <= '0;
      rd_gray   <= '0;
      ram_valid <= 1'b0;
      rd_valid  <= 1'b0;
    end else begin
      if (fetch) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= bin2gray(rd_ptr + 1'b1);
      end
      ram_valid <= ram_valid_next;
      rd_valid  <= rd_valid_next;
    end

`ifndef SYNTHESIS
  // Each word carries its write count through shadows of the RAM, its read
  // latch and its output register, and every read must show the count after
  // the last one.
  logic [DEPTH_LOG2:0] count_ram [DEPTH];
  logic [DEPTH_LOG2:0] count_fetched;
  logic [DEPTH_LOG2:0] count_out;
  logic [DEPTH_LOG2:0] count_read;

  always @(posedge wr_clk)
    if (wr_accept) count_ram[wr_ptr[DEPTH_LOG2-1:0]] <= wr_ptr;

  always @(posedge rd_clk) begin
    if (fetch)    count_fetched <= count_ram[rd_ptr[DEPTH_LOG2-1:0]];
    if (out_load) count_out     <= count_fetched;
  end

  always @(posedge rd_clk or posedge rd_side_rst)
    if (rd_side_rst) count_read <= '0;
    else if (rd_en && rd_valid) begin
      if (count_out != count_read)
        $error("link_fifo: word %0d read where word %0d was due", count_out, count_read);
      count_read <= count_read + 1'b1;
    end
`endif

endmodule
