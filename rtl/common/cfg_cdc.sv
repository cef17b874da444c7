// Multi-bit configuration across clocks. The source resends its current value
// in a toggle handshake loop, and the destination takes a value only after two
// successive captures agree, so a capture torn by a reset of either side never
// reaches the output. dst_valid rises with the first value taken after a
// destination reset, for a user that must not act on the reset value.
// The held value has no reset and follows the source in its reset, so a
// request in flight at a source reset is captured from values the source
// held, never from the destination's placeholder.
module cfg_cdc #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid
);

  logic             src_req;
  logic             src_ack_sync;
  logic [WIDTH-1:0] hold;
  logic             dst_ack;
  logic             dst_req_sync;
  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] previous;
  logic             captured;

  // source side
  cdc_sync u_ack (.clk(src_clk), .rst(src_rst), .d(dst_ack), .q(src_ack_sync));

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)                      src_req <= 1'b0;
    else if (src_ack_sync == src_req) src_req <= ~src_req;

  always_ff @(posedge src_clk)
    if (src_ack_sync == src_req) hold <= src_data;

  // destination side
  cdc_sync u_req (.clk(dst_clk), .rst(dst_rst), .d(src_req), .q(dst_req_sync));

  wire arrive = dst_req_sync != dst_ack;

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      dst_ack  <= 1'b0;
      capture  <= RESET_VALUE;
      previous <= RESET_VALUE;
      captured <= 1'b0;
    end else if (arrive) begin
      dst_ack  <= dst_req_sync;
      capture  <= hold;
      previous <= capture;
      captured <= 1'b1;
    end

  // The two captures are compared in the cycle after the second one and the
  // value is taken in the cycle after that, so the full-width compare drives
  // one flip-flop and the output enable comes straight from a register.
  // A source reset clears the request toggle at once, so a capture can follow
  // in the very next cycle, while the held value changes in the reset. The
  // value is therefore taken only if no capture has replaced it since the
  // compare.
  logic compare;
  logic agree;

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      compare   <= 1'b0;
      agree     <= 1'b0;
      dst_data  <= RESET_VALUE;
      dst_valid <= 1'b0;
    end else begin
      compare <= arrive && captured;
      agree   <= compare && !arrive && capture == previous;
      if (agree) begin
        dst_data  <= capture;
        dst_valid <= 1'b1;
      end
    end

endmodule
