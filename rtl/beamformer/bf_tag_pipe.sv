// Tag delay line whose valid bits are cleared by reset and by a line restart
module bf_tag_pipe
  import bf_pkg::*;
#(
  parameter int STAGES = 1
) (
  input  logic    clk,
  input  logic    rst,
  input  logic    flush,
  input  bf_tag_t d,
  output bf_tag_t q
);

  // valid is the first field of the tag
  localparam int DATA_W = $bits(bf_tag_t) - 1;

  logic [STAGES-1:0] live;
  logic [DATA_W-1:0] data_q;

  always_ff @(posedge clk or posedge rst)
    if (rst)        live <= '0;
    else if (flush) live <= '0;
    else begin
      live[0] <= d.valid;
      for (int s = 1; s < STAGES; s++) live[s] <= live[s-1];
    end

  if (STAGES < 5) begin : g_regs
    logic [STAGES-1:0][DATA_W-1:0] hop;

    always_ff @(posedge clk) begin
      hop[0] <= d[DATA_W-1:0];
      for (int s = 1; s < STAGES; s++) hop[s] <= hop[s-1];
    end

    assign data_q = hop[STAGES-1];
  end else begin : g_lutram
    // Longer lines sit in LUT RAM: each entry is read STAGES - 1 cycles after
    // its write, into the output register.
    logic [DATA_W-1:0] ring [16];
    logic [3:0]        write_index, read_index;

    if (STAGES > 16) begin : g_depth_check
      $error("bf_tag_pipe holds at most 16 stages");
    end

    assign read_index = write_index - 4'(STAGES - 1);

    always_ff @(posedge clk or posedge rst)
      if (rst) write_index <= '0;
      else     write_index <= write_index + 4'd1;

    always_ff @(posedge clk) begin
      ring[write_index] <= d[DATA_W-1:0];
      data_q            <= ring[read_index];
    end
  end

  assign q = {live[STAGES-1], data_q};

endmodule
