// Event counter for a register in another clock domain. The source counts
// every event in its own clock and publishes the count in Gray code, one step
// at most every GAP source cycles, so the destination's synchronizer always
// samples a count that the source held and the read value is exact however
// close the events come. The count is cleared by the destination's reset,
// which the source takes through a reset synchronizer, and a reset of the
// source domain alone leaves it alone.
module count_cdc #(
  parameter int WIDTH = 16,
  parameter int GAP   = 8
) (
  input  logic             src_clk,
  input  logic             src_pulse,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_count
);

  localparam int PAUSE_W = GAP > 2 ? $clog2(GAP) : 1;

  logic src_side_rst;

  reset_sync u_dst_rst (.clk(src_clk), .arst(dst_rst), .rst(src_side_rst));

  // source count, saturating
  logic [WIDTH-1:0]   total;
  logic [WIDTH-1:0]   shown;
  logic [WIDTH-1:0]   shown_gray;
  logic [PAUSE_W-1:0] pause;

  always_ff @(posedge src_clk or posedge src_side_rst)
    if (src_side_rst) begin
      total      <= '0;
      shown      <= '0;
      shown_gray <= '0;
      pause      <= '0;
    end else begin
      if (src_pulse && total != '1) total <= total + 1'b1;

      if (pause != '0) pause <= pause - 1'b1;
      else if (shown != total) begin
        shown <= shown + 1'b1;
        pause <= PAUSE_W'(GAP - 1);
      end

      shown_gray <= shown ^ (shown >> 1);
    end

  // destination
  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] binary;

  cdc_sync #(.WIDTH(WIDTH)) u_sync (.clk(dst_clk), .rst(dst_rst), .d(shown_gray), .q(gray_sync));

  always_comb
    for (int i = 0; i < WIDTH; i++) binary[i] = ^(gray_sync >> i);

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) dst_count <= '0;
    else         dst_count <= binary;

endmodule
