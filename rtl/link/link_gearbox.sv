// Synchronous 3:2 gearbox from the 120 MHz link clock to the 80 MHz grade 7
// datapath clock, both from PLL A and edge-aligned at every slot boundary.
// The link side marks the middle link cycle of each slot, which the datapath
// samples at its mid-slot edge with 4.17 ns on either side. At the next slot
// boundary the datapath takes the payload and slot count, which the link
// side has held since the end of the slot's second cycle, so every transfer
// has at least 8.33 ns of setup and hold. Latency is one slot, and the slot
// count moves with the payload. rst_dp must end at least two clk_dp edges
// after rst_link, as the reset synchronizer in rx_top makes it.
module link_gearbox #(
  parameter int FOLD  = 2,
  parameter int LINKS = 4,
  parameter int WIDTH = 388
) (
  input  logic             clk_link,
  input  logic             rst_link,
  input  logic             phase_zero_next,
  input  logic             phase_zero_far,    // equal copy, right-hand links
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
  logic              zero_count;
  logic              load_count;
  logic [LINKS-1:0]  zero_data;
  logic [GROUPS-1:0] load_data;
  logic [LINKS+1:0]  middle;             // per capture: links, seen, count
  logic [WIDTH-1:0]  held_data;
  logic [31:0]       held_count;

  // The middle mark's load enable is high exactly when the slot timer's
  // phase is 0, loaded from its phase_zero_next. The payload and slot count
  // stand still through the slot, so they are loaded a cycle later, in phase
  // 1, through two register steps: one per link from phase_zero_next, then
  // one per group of about 25 held bits. A single step from the slot timer
  // beside PLL A took 9 ns to reach the right edge of the die at grade 7.
  // Registers that rst_link sets follow a phase cleared to 0. The keep
  // attribute stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) load_middle <= 1'b1;
    else          load_middle <= phase_zero_next;

  (* keep *)
  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) begin
      zero_count <= 1'b1;
      load_count <= 1'b0;
    end else begin
      zero_count <= phase_zero_next;
      load_count <= zero_count;
    end

  for (genvar k = 0; k < LINKS; k++) begin : g_zero
    (* keep *)
    always_ff @(posedge clk_link or posedge rst_link)
      if (rst_link) zero_data[k] <= 1'b1;
      else          zero_data[k] <= (k >= LINKS / 2) ? phase_zero_far : phase_zero_next;
  end

  // No reset: in reset the held payload loads every cycle and the datapath
  // side is in reset too, and after it the only extra load is in the first
  // phase 0, which the phase 1 load overwrites before the datapath takes it.
  // With a reset, the enables at both die edges missed by up to 0.86 ns.
  for (genvar g = 0; g < GROUPS; g++) begin : g_load
    (* keep *)
    always_ff @(posedge clk_link)
      load_data[g] <= zero_data[g / SPLIT];
  end

  // One mark register per datapath capture, each placed beside it, because
  // one register took 4.43 ns to the farthest capture against the 3.57 ns
  // mid-slot bound (release run g7-4). No reset: the marks equal
  // load_middle a cycle late, and they differ from a reset to 0 only in
  // the first cycle after rst_link, while the datapath side is still held
  // by rst_dp for at least two datapath edges.
  for (genvar c = 0; c < LINKS + 2; c++) begin : g_mark
    (* keep *)
    always_ff @(posedge clk_link)
      middle[c] <= load_middle;
  end

  always_ff @(posedge clk_link)
    if (load_count) held_count <= slot_count;

  // held payload, four load groups in each link's slice
  for (genvar b = 0; b < WIDTH; b++) begin : g_held
    always_ff @(posedge clk_link)
      if (load_data[SPLIT * (b / SLICE) + (b % SLICE) / GROUP]) held_data[b] <= link_data[b];
  end

  // Datapath side. Paths from middle, held_data and held_count are related
  // PLL clocks with the margins above, not asynchronous crossings. Each link's
  // slice and the slot count take the mark through a capture of their own,
  // because one capture drove 420 enables.
  logic             middle_seen;
  logic [LINKS-1:0] middle_data;
  logic             middle_count;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      middle_seen   <= 1'b0;
      dp_slot_first <= 1'b0;
      dp_slot_phase <= 2'd1;
    end else begin
      middle_seen   <= middle[LINKS];
      dp_slot_first <= middle_seen;
      dp_slot_phase <= middle_seen ? 2'd0 : 2'd1;
    end

  (* keep *)
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) middle_count <= 1'b0;
    else        middle_count <= middle[LINKS+1];

  for (genvar k = 0; k < LINKS; k++) begin : g_middle
    (* keep *)
    always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp) middle_data[k] <= 1'b0;
      else        middle_data[k] <= middle[k];

    always_ff @(posedge clk_dp)
      if (middle_data[k]) dp_data[SLICE*k +: SLICE] <= held_data[SLICE*k +: SLICE];
  end

  always_ff @(posedge clk_dp)
    if (middle_count) dp_slot_count <= held_count;

endmodule
