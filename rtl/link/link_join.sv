// Rejoin gate of one link in the grade 7 datapath. The gearbox hands over a
// link's samples one slot after the link made them, so the gate sits here in
// clk_dp, beside the sequencer's line start, instead of in the link: a link
// that comes back goes live only in the slot that holds sample 0 of a line,
// and a link that drops stays blank until the next line start.
module link_join (
  input  logic             clk_dp,
  input  logic             rst_dp,
  input  logic             slot_first,
  input  logic             line_start,
  input  logic             live_in,
  input  logic [7:0][11:0] sample_in,
  output logic             live,
  output logic [7:0][11:0] sample
);

  logic joined;

  assign live   = live_in && (joined || (slot_first && line_start));
  assign sample = live ? sample_in : '0;

  // live_in holds for the slot, so live does too
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp)          joined <= 1'b0;
    else if (slot_first) joined <= live;

endmodule
