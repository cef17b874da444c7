// Line buffers of the eight channels of one link. Each channel has a ring of
// 1,024 samples in one true dual-port EBR per copy, written once and read
// 2 * (FOLD - 1) times a slot. The schedule of a channel is rotated by its
// position in the group, so the group's address bus from mid-device carries
// one channel a cycle and the read data go back the same way. The slot phase
// comes in a cycle early, and every port and bus group registers its own copy,
// because one phase register cannot sit beside all the EBRs it steers.
module bf_linebuf
  import rx_pkg::*;
  import bf_pkg::*;
#(
  parameter  int FOLD          = 3,
  parameter  int PHASE_LAG     = 5,
  localparam int GPL           = groups_per_link(FOLD)
) (
  input  logic                                       clk,

  input  logic [CH_PER_LINK-1:0][SAMPLE_W-1:0]       sample,
  input  logic                                       live,
  input  logic [POS_W-1:0]                           phase_ahead,
  input  logic                                       wr_valid,
  input  logic [ADDR_W-1:0]                          wr_addr,

  input  logic [NUM_BEAMS-1:0][GPL-1:0][ADDR_W-1:0]  rd_addr,
  output logic [NUM_BEAMS-1:0][GPL-1:0][SAMPLE_W-1:0] rd_data
);

  localparam int COPIES = buffer_copies(FOLD);

  localparam int HOLD_STAGES = PHASE_LAG / FOLD + 1;

  if (PHASE_LAG % FOLD == 0) begin : g_lag_check
    $error("bf_linebuf needs a PHASE_LAG that is not a multiple of FOLD");
  end

  // Samples are gated with live here, one live copy per channel, because a
  // gate on the link's live became one net clearing about 100 registers
  // across the line buffer. Samples and live pass a register stage first.
  // It is one cycle behind, which is harmless because take never falls in
  // the first cycle of a slot and the sample is the same in both cycles.
  logic [CH_PER_LINK-1:0][SAMPLE_W-1:0] sample_q;
  logic [CH_PER_LINK-1:0]               live_q;
  logic [CH_PER_LINK-1:0][SAMPLE_W-1:0] gated;

  always_ff @(posedge clk) sample_q <= sample;

  for (genvar lane = 0; lane < CH_PER_LINK; lane++) begin : g_live
    (* keep *)
    always_ff @(posedge clk) live_q[lane] <= live;

    assign gated[lane] = live_q[lane] ? sample_q[lane] : '0;
  end

  // Samples are held for their slot and phase lags the slot by PHASE_LAG
  // cycles, so registers loaded once a slot at phase 0 keep sample i over the
  // write cycles of all eight channels without a delay line per cycle.
  logic [HOLD_STAGES-1:0][CH_PER_LINK-1:0][SAMPLE_W-1:0] hold;
  logic                                                  take;
  logic [POS_W-1:0]                                      phase;

  always_ff @(posedge clk) phase <= phase_ahead;

  always_ff @(posedge clk) begin
    take <= phase == POS_W'(FOLD - 1);
    if (take) begin
      hold[0] <= gated;
      for (int s = 1; s < HOLD_STAGES; s++) hold[s] <= hold[s-1];
    end
  end

  // captured read data, per copy and port
  logic [SAMPLE_W-1:0] captured [COPIES][2][CH_PER_LINK];

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    for (genvar lane = 0; lane < CH_PER_LINK; lane++) begin : g_lane
      localparam int GROUP = lane / FOLD;
      localparam int POS   = lane % FOLD;

      logic [ADDR_W-1:0]   a_addr, b_addr;
      logic                a_we;
      logic [SAMPLE_W-1:0] a_rdata, b_rdata, a_out, b_out;
      logic [FOLD-2:0][ADDR_W-1:0] a_read, b_read;
      logic [FOLD-2:0]     a_used, b_used;
      logic [POS_W-1:0]    port_phase;

      (* keep *)
      always_ff @(posedge clk) port_phase <= phase_ahead;

      for (genvar o = 0; o < FOLD - 1; o++) begin : g_read
        localparam int BEAM_A = port_beam(FOLD, copy, 0, o);
        localparam int BEAM_B = port_beam(FOLD, copy, 1, o);

        assign a_read[o] = rd_addr[BEAM_A < 0 ? 0 : BEAM_A][GROUP];
        assign b_read[o] = rd_addr[BEAM_B < 0 ? 0 : BEAM_B][GROUP];
        assign a_used[o] = BEAM_A >= 0;
        assign b_used[o] = BEAM_B >= 0;
      end

      // port schedule: write in cycle 0, reads in cycles 1 .. FOLD-1
      always_ff @(posedge clk) begin
        if (port_phase == POS_W'(POS)) begin
          a_addr <= wr_addr;
          a_we   <= wr_valid;
        end
        for (int o = 0; o < FOLD - 1; o++) begin
          if (port_phase == POS_W'((POS + 1 + o) % FOLD)) begin
            a_we <= 1'b0;
            if (a_used[o]) a_addr <= a_read[o];
            if (b_used[o]) b_addr <= b_read[o];
          end
        end
      end

      bf_ram #(.WIDTH(SAMPLE_W), .DEPTH(RING_DEPTH)) u_ring (
        .clk, .a_we, .a_addr, .a_wdata(hold[HOLD_STAGES-1][lane]), .a_rdata, .b_addr, .b_rdata);

      // The EBR output takes 4 ns, so its first register has no other
      // neighbour and can sit beside it; the second feeds the group buses.
      always_ff @(posedge clk) begin
        a_out                   <= a_rdata;
        b_out                   <= b_rdata;
        captured[copy][0][lane] <= a_out;
        captured[copy][1][lane] <= b_out;
      end
    end
  end

  // Read data of the read issued in cycle 1 + o of position p sit in the
  // capture register when phase = p + 5 + o, one channel a cycle per group.
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_beam
    localparam int COPY   = beam_copy(FOLD, b);
    localparam int PORT   = beam_port(FOLD, b);
    localparam int OFFSET = beam_offset(FOLD, b);

    for (genvar g = 0; g < GPL; g++) begin : g_group
      logic [SAMPLE_W-1:0] bus;
      logic [POS_W-1:0]    bus_phase;

      (* keep *)
      always_ff @(posedge clk) bus_phase <= phase_ahead;

      always_ff @(posedge clk) begin
        bus <= '0;
        for (int p = 0; p < FOLD; p++)
          if (bus_phase == POS_W'((p + 5 + OFFSET) % FOLD) && FOLD * g + p < CH_PER_LINK)
            bus <= captured[COPY][PORT][(FOLD * g + p) % CH_PER_LINK];
      end

      assign rd_data[b][g] = bus;
    end
  end

endmodule
