// Synchronous 3:2 gearbox from the 120 MHz link clock to the 80 MHz grade 7
// datapath clock, both from PLL A and edge-aligned at every slot boundary.
// The link side marks the middle link cycle of each slot, which the datapath
// samples at its mid-slot edge with 4.17 ns on either side. At the next slot
// boundary the datapath takes the payload and slot count, which the link
// side has held since the end of the slot's first cycle, so every transfer
// has at least 8.33 ns of setup and hold. Latency is one slot, and the slot
// count moves with the payload.
module link_gearbox #(
  parameter int FOLD  = 2,
  parameter int LINKS = 4,
  parameter int WIDTH = 388
) (
  input  logic             clk_link,
  input  logic             rst_link,
  input  logic             phase_zero_next,
  input  logic [31:0]      slot_count,
  input  logic [WIDTH-1:0] link_data,

  input  logic             clk_dp,
  input  logic             rst_dp,
  output logic             dp_slot_first,
  output logic [1:0]       dp_slot_phase,
  output logic [31:0]      dp_slot_count,
  output logic [WIDTH-1:0] dp_data
);

  if (FOLD != 2) begin : g_fold_check
    $error("link_gearbox: only the FOLD = 2 build crosses to a slower datapath");
  end

  if (WIDTH % LINKS != 0) begin : g_width_check
    $error("link_gearbox: WIDTH must split into LINKS equal slices");
  end

  // link side
  localparam int SLICE  = WIDTH / LINKS;
  localparam int SPLIT  = 4;
  localparam int GROUPS = SPLIT * LINKS;
  localparam int GROUP  = (SLICE + SPLIT - 1) / SPLIT;

  logic              load_middle;
  logic              load_count;
  logic [GROUPS-1:0] load_data;
  logic              middle;
  logic [WIDTH-1:0]  held_data;
  logic [31:0]       held_count;

  // Load enables, one register per group of about 25 held bits, each high
  // exactly when the slot timer's phase is 0. A single decode of the phase
  // reached the held registers at both edges of the die, and one register
  // per link still drove 97 enables across the edge. They are set by
  // rst_link because the slot timer clears its phase then, and the keep
  // attribute stops synthesis from merging them into one register.
  (* keep *)
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) load_middle <= 1'b1;
    else          load_middle <= phase_zero_next;

  (* keep *)
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) load_count <= 1'b1;
    else          load_count <= phase_zero_next;

  for (genvar k = 0; k < GROUPS; k++) begin : g_load
    (* keep *)
    always_ff @(posedge clk_link or posedge rst_link)
      if (rst_link) load_data[k] <= 1'b1;
      else          load_data[k] <= phase_zero_next;
  end

  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) middle <= 1'b0;
    else          middle <= load_middle;

  always_ff @(posedge clk_link)
    if (load_count) held_count <= slot_count;

  // held payload, four load groups in each link's slice
  for (genvar b = 0; b < WIDTH; b++) begin : g_held
    always_ff @(posedge clk_link)
      if (load_data[SPLIT * (b / SLICE) + (b % SLICE) / GROUP]) held_data[b] <= link_data[b];
  end

  // Datapath side. Paths from middle, held_data and held_count are related
  // PLL clocks with the margins above, not asynchronous crossings.
  logic middle_seen;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      middle_seen   <= 1'b0;
      dp_slot_first <= 1'b0;
      dp_slot_phase <= 2'd1;
    end else begin
      middle_seen   <= middle;
      dp_slot_first <= middle_seen;
      dp_slot_phase <= middle_seen ? 2'd0 : 2'd1;
    end

  always_ff @(posedge clk_dp)
    if (middle_seen) begin
      dp_data       <= held_data;
      dp_slot_count <= held_count;
    end

endmodule
