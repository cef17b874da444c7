// Table writes from the loader to the beamformer and the four receive chains.
// Tables load only while scanning is stopped, so each destination takes its
// own two register stages, which filter by kind and beam (the chains' entry
// copies are kept apart by attribute) so that each one can be placed near
// its destination.
// The two cycles are far shorter than the configuration crossing that has to
// pass before a scan can start.
module table_fanout
  import rx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_we,
  input  table_write_t                in_write,
  output logic                        bf_we,
  output table_write_t                bf_write,
  output logic [NUM_BEAMS-1:0]        chain_we,
  output table_write_t [NUM_BEAMS-1:0] chain_write
);

  logic [3:0] kind;
  logic [3:0] beam;
  assign kind = in_write.select[7:4];
  assign beam = in_write.select[3:0];

  // beamformer: delay and apodization tables
  logic         bf_we_q;
  table_write_t bf_write_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bf_we_q <= 1'b0;
      bf_we   <= 1'b0;
    end else begin
      bf_we_q <= in_we && (kind == TBL_DELAY || kind == TBL_APOD);
      bf_we   <= bf_we_q;
    end

  always_ff @(posedge clk) begin
    if (in_we && (kind == TBL_DELAY || kind == TBL_APOD)) bf_write_q <= in_write;
    bf_write <= bf_write_q;
  end

  // chains: filter, mixer and low-pass tables of their own beam
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_chain
    logic         take;
    logic         we_q;
    table_write_t write_q;

    assign take = in_we && (kind == TBL_BPF || kind == TBL_COS || kind == TBL_SIN || kind == TBL_LPF)
                  && (beam == 4'(b) || beam == TBL_ALL_BEAMS);

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        we_q        <= 1'b0;
        chain_we[b] <= 1'b0;
      end else begin
        we_q        <= take;
        chain_we[b] <= we_q;
      end

    // The entry is taken in every cycle, because the chain reads it only
    // with its write enable. Filtered by take, its clock enable ran from the
    // loader's valid through the decode to 40 registers at the chain (0.70 ns
    // late). The keep attribute holds the four copies apart.
    (* keep *)
    always_ff @(posedge clk) begin
      write_q        <= in_write;
      chain_write[b] <= write_q;
    end
  end

endmodule
