// Reset asserted asynchronously, released after STAGES clock edges. COPIES
// outputs share the chain and each has a last stage of its own, so all of
// them release in the same cycle.
module reset_sync #(
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              arst,
  output logic [COPIES-1:0] rst
);

  logic [STAGES-1:0] chain;

  // kept, so that synchronizers of different domains that share a clock and
  // a source are not merged into one register for the whole die
  (* keep *)
  always_ff @(posedge clk or posedge arst)
    if (arst) chain <= '1;
    else      chain <= {chain[STAGES-2:0], 1'b0};

  assign rst[0] = chain[STAGES-1];

  for (genvar c = 1; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or posedge arst)
      if (arst) rst[c] <= 1'b1;
      else      rst[c] <= chain[STAGES-2];
  end

endmodule
