// Short register-to-register paths on one global clock
module hold_clean (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [3:0] stage;

  always_ff @(posedge clk) stage <= {stage[2:0], d};

  assign q = stage[3];

endmodule
