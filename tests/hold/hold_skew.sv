// Short paths between a clock and a copy of it delayed through eight LUTs
module hold_skew (
  input  logic clk,
  input  logic d,
  output logic q
);

  // delayed clock
  logic [8:0] tap;
  assign tap[0] = clk;

  for (genvar i = 0; i < 8; i++) begin : g_delay
    (* keep *)
    LUT4 #(.INIT(16'hAAAA)) u_buf (.A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i+1]));
  end

  wire clk_late = tap[8];

  logic launch, capture, back;

  // The capture clock trails the launch clock by the LUT chain, so the
  // direct path into capture breaks hold on the board.
  always_ff @(posedge clk)      launch  <= d;
  always_ff @(posedge clk_late) capture <= launch;
  always_ff @(posedge clk)      back    <= capture;

  assign q = back;

endmodule
