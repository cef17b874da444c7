// Dual-clock FIFO of the frame store unit. It is dc_fifo with the read
// pointer decoded and the write level computed in registers, so the Gray
// decode and the subtraction behind the pointer synchronizer end in
// flip-flops instead of the write enable of the RAM. The level misses the
// last cycle's write, so full is reported one word early. With OUT_REG the
// RAM's read register is followed by an output register, so a reader on the
// far side of the die sees no block RAM clock-to-out.
module store_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9,
  parameter bit OUT_REG    = 1'b0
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

  // reset bridging as in dc_fifo: a side whose own reset ends is open in its
  // next cycle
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

  cdc_sync #(.WIDTH(DEPTH_LOG2+1)) u_rd_gray (
    .clk(wr_clk), .rst(wr_side_rst), .d(rd_gray), .q(rd_gray_sync));

  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) begin
      rd_ptr_in_wr <= '0;
      wr_level     <= '0;
    end else begin
      rd_ptr_in_wr <= gray2bin(rd_gray_sync);
      wr_level     <= wr_ptr - rd_ptr_in_wr;
    end

  assign wr_full   = wr_side_rst || wr_level >= (DEPTH_LOG2+1)'(DEPTH - 1);
  assign wr_accept = wr_en && !wr_full;

  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= bin2gray(wr_ptr + 1'b1);
    end

  // storage
  logic             fetch;
  logic [WIDTH-1:0] ram_data;

  sdp_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_ram (
    .wr_clk(wr_clk), .wr_en(wr_accept), .wr_addr(wr_ptr[DEPTH_LOG2-1:0]), .wr_data(wr_data),
    .rd_clk(rd_clk), .rd_en(fetch), .rd_addr(rd_ptr[DEPTH_LOG2-1:0]), .rd_data(ram_data));

  // read side
  logic ram_valid;
  logic ram_taken;

  cdc_sync #(.WIDTH(DEPTH_LOG2+1)) u_wr_gray (
    .clk(rd_clk), .rst(rd_side_rst), .d(wr_gray), .q(wr_gray_sync));

  // No reset term, as in dc_fifo: the reset clears both Gray pointers, so
  // the FIFO reads as empty throughout it and the reset net stays off the
  // RAM's read enable.
  assign fetch = (rd_gray != wr_gray_sync) && (!ram_valid || ram_taken);

  always_ff @(posedge rd_clk or posedge rd_side_rst)
    if (rd_side_rst) begin
      rd_ptr    <= '0;
      rd_gray   <= '0;
      ram_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= bin2gray(rd_ptr + 1'b1);
      end
      ram_valid <= fetch || (ram_valid && !ram_taken);
    end

  if (OUT_REG) begin : g_out
    assign ram_taken = ram_valid && (!rd_valid || rd_en);

    always_ff @(posedge rd_clk or posedge rd_side_rst)
      if (rd_side_rst) rd_valid <= 1'b0;
      else             rd_valid <= ram_taken || (rd_valid && !rd_en);

    always_ff @(posedge rd_clk)
      if (ram_taken) rd_data <= ram_data;
  end else begin : g_ram
    assign ram_taken = rd_en;
    assign rd_valid  = ram_valid;
    assign rd_data   = ram_data;
  end

endmodule
