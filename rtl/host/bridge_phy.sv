// Pin engine of the 245-style bridge. The engine decides the pins of an edge
// three cycles ahead: its outputs pass a register near the pads and then the
// pad register, and every input passes its pad register and one plain
// register before any logic, so the outcome of edge n is known in cycle n + 1.
// Words to send wait in a three-word window beside every pad group, and the
// engine puts the word it expects the bridge to need next on the pins. The
// WR_N logic at the pads fires only for the word that is really due, so a
// wrong guess costs time and never repeats or skips a word. A word refused
// twice stays on the pins until it is taken, offered at every second edge and
// one edge later after every 32nd refusal in a row, so that every TXE_N
// rhythm of up to 64 edges with a low edge meets an offer. Reads take a word
// at every edge with RD_N and RXF_N low, into a FIFO that keeps room for the
// five words that can be in flight when the engine decides to read on. The
// pads also report the moves of words flagged as a frame packet's last one,
// in registers that rst leaves alone.
module bridge_phy #(
  parameter int BURST = 128
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_far,     // copy of rst for the bottom-edge groups
  input  logic        rst_tail,    // frame store reset in clk, for the tail report

  inout  wire  [31:0] usb_data,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,

  output logic        rx_valid,
  input  logic        rx_ready,    // from a register, it enables the pointers
  output logic [31:0] rx_data,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data,
  input  logic        tx_last,     // the word ends a frame packet
  output logic        tx_idle,     // every word handed over has left the pins

  // tail report: toggles at each move of a flagged word
  input  logic        clk_pin,     // the usb_clk pin as data
  output logic        tail_toggle
);

  // Pin groups of the pin and bank plan: data 10:0 and the strobes on the
  // top edge, data 24:11 at the right of the bottom edge, data 31:25 at its
  // left. Every group keeps its own copy of the window and its schedule.
  localparam int GROUPS = 3;

  function automatic int group_of(input int bit_index);
    return (bit_index < 11) ? 0 : (bit_index < 25) ? 1 : 2;
  endfunction

  // Choice among the outcomes of TXE_N (x), the word taken (w) and the offer
  // (o) of the edge four back
  function automatic logic [1:0] choose2(input logic x, input logic w, input logic o, input logic [1:0] on_txe,
                                         input logic [1:0] n_idle, input logic [1:0] n_offer,
                                         input logic [1:0] t_idle, input logic [1:0] t_offer);
    return x ? on_txe : w ? (o ? t_offer : t_idle) : (o ? n_offer : n_idle);
  endfunction

  logic [31:0] data_in_q;
  logic [31:0] data_pad_out;
  logic [31:0] data_pad_in;
  logic [31:0] data_pad_t;
  logic [31:0] data_in;
  logic        txe_n_q;
  logic        rxf_n_q;

  // engine decisions for the edge three cycles ahead
  logic        offer;
  logic        rd_n_next;
  logic        oe_n_next;
  logic        drive_next;

  // Transmit stage, then the staging word. The stage takes the stream's
  // handshake, so the staging word and its copies in the groups load from
  // registers alone; the stream's valid took three LUT levels and then a die
  // crossing to the groups at grade 7 (runs/release-g7-1.md, seed 1).
  logic [31:0] stage_word;
  logic        stage_valid;
  logic        stage_load;
  logic [31:0] next_word;
  logic        next_valid;
  logic        next_load;

  always_ff @(posedge clk)
    if (stage_load) stage_word <= tx_data;

  always_ff @(posedge clk)
    if (next_load) next_word <= stage_word;

  // last-word flags beside the words, cleared by a frame store reset so
  // that no word of a lost packet is reported
  logic stage_last, next_last;

  always_ff @(posedge clk or posedge rst_tail)
    if (rst_tail)        stage_last <= 1'b0;
    else if (stage_load) stage_last <= tx_last;

  always_ff @(posedge clk or posedge rst_tail)
    if (rst_tail)       next_last <= 1'b0;
    else if (next_load) next_last <= stage_last;

  // write strobe history from the pad logic
  logic        wr_sent_1;

  logic [GROUPS-1:0]    release_group;
  logic [GROUPS-1:0]    shift_group;
  logic [1:0]           pick_group [GROUPS];
  logic [7:0]           pick_cand_group [GROUPS];
  logic [2:0]           far_group [GROUPS];
  logic [2:0]           load_group [GROUPS];
  logic                 tag_valid_next;
  logic [1:0]           tag_next;

  // per-group window and schedule
  // The copies have equal inputs, so each process carries keep to stop
  // synthesis from merging them into one flop that cannot sit near every
  // group. The registers carry keep as well, so that their nets keep their
  // names and the floorplan can hold each group beside its pads.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *) logic       release_q;
    (* keep *) logic       txe_n_seen;
    (* keep *) logic       wr_seen;
    (* keep *) logic       next_valid_copy;
    (* keep *) logic       offer_seen;
    (* keep *) logic [1:0] count;
    (* keep *) logic [1:0] place [3];
    (* keep *) logic       retry;
    (* keep *) logic       hold;

    // The bottom groups sit a die height from the engine and take their own
    // copy of the reset.
    wire group_rst = (g == 0) ? rst : rst_far;

    // Word taken four edges back, and the words the last three edges could
    // have taken if the bridge kept TXE_N low. The guess is made only while
    // the last TXE_N seen was low, and not at all once a word has been
    // refused twice, until it is taken. The refused word then stays on the
    // pins, so every offer the WR_N logic makes finds it there. A place of 3
    // marks an edge that offered no word.
    wire       taken = wr_seen && !txe_n_seen;
    wire       refused = wr_seen && txe_n_seen;

    // The first stage's txe_n_seen, wr_seen and offer_seen come from the
    // engine across the die, so the pick is built from the group's own
    // registers for each of their outcomes, and they choose in the last
    // LUTs. Through the pick adder they missed clk_bridge by up to 1.02 ns
    // at grade 7 (runs/pnr-spread-g7-12.md, runs/pnr-spread-g7-13.md). With
    // TXE_N high there is no guess and the pick is 0. Otherwise, with the
    // word not taken (n) or taken (t):
    wire       guess = !hold;
    wire       fire_3_n = guess && (place[2] == 2'd0);
    wire       fire_2_n = guess && !fire_3_n && (place[1] == 2'd0);
    wire       fire_1_n = guess && !fire_2_n && (place[0] == 2'(fire_3_n));
    wire       fire_2_t = guess && (place[1] == 2'd1);
    wire       fire_1_t = guess && !fire_2_t && (place[0] == 2'd1);

    (* keep *) wire [1:0] pick_n_idle  = 2'(fire_3_n) + 2'(fire_2_n);
    (* keep *) wire [1:0] pick_n_offer = pick_n_idle + 2'(fire_1_n);
    (* keep *) wire [1:0] pick_t_idle  = 2'd1 + 2'(fire_2_t);
    (* keep *) wire [1:0] pick_t_offer = pick_t_idle + 2'(fire_1_t);

    (* keep *) wire [1:0] place_txe     = (count != 2'd0) ? 2'd0 : 2'd3;
    (* keep *) wire [1:0] place_n_idle  = (pick_n_idle < count) ? pick_n_idle : 2'd3;
    (* keep *) wire [1:0] place_n_offer = (pick_n_offer < count) ? pick_n_offer : 2'd3;
    (* keep *) wire [1:0] place_t_idle  = (pick_t_idle < count) ? pick_t_idle - 2'd1 : 2'd3;
    (* keep *) wire [1:0] place_t_offer = (pick_t_offer < count) ? pick_t_offer - 2'd1 : 2'd3;
    (* keep *) wire [1:0] moved_t       = (place[0] == 2'd3) ? 2'd3 : place[0] - 2'd1;

    wire [1:0] pick = choose2(txe_n_seen, wr_seen, offer_seen, 2'd0, pick_n_idle, pick_n_offer,
                              pick_t_idle, pick_t_offer);

    wire [1:0] count_left = count - 2'(taken);
    wire       move = next_valid_copy && (count_left != 2'd3);

    (* keep *)
    always_ff @(posedge clk or posedge group_rst)
      if (group_rst) begin
        release_q       <= 1'b1;
        txe_n_seen      <= 1'b1;
        wr_seen         <= 1'b0;
        next_valid_copy <= 1'b0;
        offer_seen      <= 1'b0;
      end else begin
        release_q       <= !drive_next;
        txe_n_seen      <= txe_n_q;
        wr_seen         <= wr_sent_1;
        next_valid_copy <= (stage_valid && !next_valid_copy) || (next_valid_copy && !move);
        offer_seen      <= offer;
      end

    (* keep *)
    always_ff @(posedge clk or posedge group_rst)
      if (group_rst) begin
        count <= '0;
        place <= '{default: 2'd3};
        retry <= 1'b0;
        hold  <= 1'b0;
      end else begin
        count    <= count_left + 2'(move);
        retry    <= refused || (retry && !taken);
        hold     <= (refused && retry) || (hold && !taken);
        place[0] <= choose2(txe_n_seen, wr_seen, offer_seen, place_txe, place_n_idle, place_n_offer,
                            place_t_idle, place_t_offer);
        place[1] <= !offer_seen ? 2'd3 : taken ? moved_t : place[0];
        place[2] <= (place[1] == 2'd3) ? 2'd3 : place[1] - 2'(taken);
      end

`ifndef SYNTHESIS
    // split terms against their one-term form
    wire       guess_joint = !txe_n_seen && !hold;
    wire       fire_3_joint = guess_joint && !wr_seen && (place[2] == 2'd0);
    wire       fire_2_joint = guess_joint && !fire_3_joint && (place[1] == {1'b0, wr_seen});
    wire       fire_1_joint = guess_joint && offer_seen && !fire_2_joint
                           && (place[0] == 2'(wr_seen) + 2'(fire_3_joint));
    wire [1:0] pick_joint = 2'(taken) + 2'(fire_3_joint) + 2'(fire_2_joint) + 2'(fire_1_joint);

    always @(posedge clk)
      if (pick != pick_joint
          || choose2(txe_n_seen, wr_seen, offer_seen, place_txe, place_n_idle, place_n_offer,
                     place_t_idle, place_t_offer) != ((pick_joint < count) ? pick_joint - 2'(taken) : 2'd3)
          || (!offer_seen ? 2'd3 : taken ? moved_t : place[0])
             != ((place[0] == 2'd3 || !offer_seen) ? 2'd3 : place[0] - 2'(taken)))
        $error("bridge_phy: split pick term");
`endif

    assign release_group[g] = release_q;
    assign shift_group[g]   = taken;
    assign pick_cand_group[g] = {pick_t_offer, pick_t_idle, pick_n_offer, pick_n_idle};
    assign far_group[g]       = {txe_n_seen, wr_seen, offer_seen};
    assign pick_group[g]    = pick;
    assign load_group[g]    = {move && count_left == 2'd2, move && count_left == 2'd1,
                               move && count_left == 2'd0};

    // the top group also numbers the word it puts on the pins
    if (g == 0) begin : g_top
      (* keep *) logic [1:0] base;

      (* keep *)
      always_ff @(posedge clk or posedge rst)
        if (rst) base <= '0;
        else     base <= base + 2'(taken);

      assign tag_valid_next = (pick < count) && offer;
      assign tag_next       = base + pick;
    end
  end

  // data pins
  for (genvar i = 0; i < 32; i++) begin : g_pad
    localparam int G = group_of(i);

    logic [2:0] window;
    logic       word_bit;
    logic       in_bit;

    // the bit of each pick, chosen by the first stage in the last LUTs
    (* keep *) wire bit_n_idle  = window[pick_cand_group[G][1:0]];
    (* keep *) wire bit_n_offer = window[pick_cand_group[G][3:2]];
    (* keep *) wire bit_t_idle  = window[pick_cand_group[G][5:4]];
    (* keep *) wire bit_t_offer = window[pick_cand_group[G][7:6]];
    wire       bit_next = far_group[G][2] ? window[0]
                        : far_group[G][1] ? (far_group[G][0] ? bit_t_offer : bit_t_idle)
                        : (far_group[G][0] ? bit_n_offer : bit_n_idle);

`ifndef SYNTHESIS
    always @(posedge clk)
      if (bit_next != window[pick_group[G]]) $error("bridge_phy: split word bit");
`endif

    always_ff @(posedge clk) begin
      window[0] <= load_group[G][0] ? next_word[i] : shift_group[G] ? window[1] : window[0];
      window[1] <= load_group[G][1] ? next_word[i] : shift_group[G] ? window[2] : window[1];
      window[2] <= load_group[G][2] ? next_word[i] : window[2];
      word_bit  <= bit_next;
      in_bit    <= data_in_q[i];
    end

    assign data_in[i] = in_bit;

    BB        u_bb (.I(data_pad_out[i]), .T(data_pad_t[i]), .O(data_pad_in[i]), .B(usb_data[i]));
    IFS1P3DX  u_in (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(data_pad_in[i]), .Q(data_in_q[i]));
    OFS1P3DX  u_out (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(word_bit), .Q(data_pad_out[i]));
    // no reset here: the three flops of one I/O cell share its LSR, and the
    // enable follows the reset state one edge later (configuration sets it)
    OFS1P3BX  u_t (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(release_group[G]), .Q(data_pad_t[i]));
  end

  // last-word flag of the top group's window and of the word on the pins
  logic [2:0] last_window;
  logic       tag_last;

  always_ff @(posedge clk or posedge rst_tail)
    if (rst_tail) begin
      last_window <= '0;
      tag_last    <= 1'b0;
    end else begin
      last_window[0] <= load_group[0][0] ? next_last
                      : shift_group[0] ? last_window[1] : last_window[0];
      last_window[1] <= load_group[0][1] ? next_last
                      : shift_group[0] ? last_window[2] : last_window[1];
      last_window[2] <= load_group[0][2] ? next_last : last_window[2];
      tag_last       <= last_window[pick_group[0]];
    end

  // write strobe at the pads
  (* keep *) logic       tag_valid;
  (* keep *) logic [1:0] tag;
  (* keep *) logic       due_high_q;
  (* keep *) logic       due_low_q;
  (* keep *) logic       tag_last_q;
  (* keep *) logic       wr_sent_2;
  (* keep *) logic [1:0] sent_count;
  (* keep *) logic       txe_n_top;
  (* keep *) logic [4:0] refusals;
  (* keep *) logic       skip;

  // WR_N of the coming edge, and the outcome of the edge before the last
  wire        wr_sent_0   = txe_n_top ? due_high_q : due_low_q;
  wire        taken_top   = wr_sent_2 && !txe_n_top;
  wire        refused_top = wr_sent_2 && txe_n_top;
  wire  [1:0] due_word    = sent_count + 2'(taken_top);

  // The word on the pins two edges ahead goes out if it is the oldest one
  // not taken. Right after an offer that word depends on the offer's
  // outcome, which only the TXE_N pad register knows in time: the same word
  // if the offer was refused, the next one if it was taken.
  wire        due_idle  = tag_valid && !wr_sent_0 && (tag == due_word);
  wire        due_again = tag_valid && (tag == due_word) && !skip;
  wire        due_next  = tag_valid && (tag == due_word + 2'd1);
  wire        due_high  = wr_sent_1 ? due_again : due_idle;
  wire        due_low   = wr_sent_1 ? due_next : due_idle;

  // Every 32nd refusal in a row delays the next offer by one edge, so the
  // offers of a held word meet both parities of a TXE_N rhythm.
  wire  [4:0] refusals_next = taken_top ? 5'd0 : refusals + 5'(refused_top);

  // the tag is read only with tag_valid
  always_ff @(posedge clk) tag <= tag_next;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_valid  <= 1'b0;
      due_high_q <= 1'b0;
      due_low_q  <= 1'b0;
      tag_last_q <= 1'b0;
      wr_sent_1  <= 1'b0;
      wr_sent_2  <= 1'b0;
      sent_count <= '0;
      txe_n_top  <= 1'b1;
      refusals   <= '0;
      skip       <= 1'b0;
    end else begin
      tag_valid  <= tag_valid_next;
      due_high_q <= due_high;
      due_low_q  <= due_low;
      tag_last_q <= tag_last;
      wr_sent_1  <= wr_sent_0;
      wr_sent_2  <= wr_sent_1;
      sent_count <= sent_count + 2'(taken_top);
      txe_n_top  <= txe_n_q;
      refusals   <= refusals_next;
      skip       <= &refusals_next;
    end

  // Tail report. The offer flag is set for exactly the edge whose WR_N offers
  // a flagged word, and the TXE_N pad register holds that edge's TXE_N. PLL C
  // runs on for two or more edges after usb_clk stops, and at those edges the
  // pads see a held TXE_N as if the bridge took the word. So the toggle counts
  // the move at the next edge, and only if the usb_clk pin was low at our
  // rising edge and high at the falling edge after it, which shows a real
  // rising edge at the pins. The pin samples take a routed delay of 0.4 to
  // 2.6 ns (clock and reset plan). rst clears neither register and keeps the
  // offer's input low, so the report holds still through a bridge reset.
  logic tail_offer;
  (* keep *) logic clk_pin_rise;
  (* keep *) logic clk_pin_fall;

  always_ff @(posedge clk) clk_pin_rise <= clk_pin;
  always_ff @(negedge clk) clk_pin_fall <= clk_pin;

  (* keep *)
  always_ff @(posedge clk or posedge rst_tail)
    if (rst_tail) begin
      tail_offer  <= 1'b0;
      tail_toggle <= 1'b0;
    end else begin
      tail_offer  <= wr_sent_0 && tag_last_q;
      tail_toggle <= tail_toggle ^ (tail_offer && !txe_n_q && !clk_pin_rise && clk_pin_fall);
    end

  // Timing exception: WR_N takes TXE_N of two edges before straight from
  // the neighbouring TXE_N pad register through one LUT, because no
  // registered decision can know that edge's outcome in time.
  wire wr_n_gate = !(txe_n_q ? due_high : due_low);

  // strobe pins
  logic rd_n_pre;
  logic oe_n_pre;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_n_pre <= 1'b1;
      oe_n_pre <= 1'b1;
    end else begin
      rd_n_pre <= rd_n_next;
      oe_n_pre <= oe_n_next;
    end

  // TXE_N has no reset, so it keeps the edge of the tail report through rst
  IFS1P3DX u_txe (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(usb_txe_n), .Q(txe_n_q));
  IFS1P3BX u_rxf (.SCLK(clk), .SP(1'b1), .PD(rst), .D(usb_rxf_n), .Q(rxf_n_q));
  OFS1P3BX u_wr  (.SCLK(clk), .SP(1'b1), .PD(rst), .D(wr_n_gate), .Q(usb_wr_n));
  OFS1P3BX u_rd  (.SCLK(clk), .SP(1'b1), .PD(rst), .D(rd_n_pre), .Q(usb_rd_n));
  OFS1P3BX u_oe  (.SCLK(clk), .SP(1'b1), .PD(rst), .D(oe_n_pre), .Q(usb_oe_n));

  // engine's own view of the pins
  logic       txe_n_seen;
  logic       rxf_n_seen;
  logic       wr_seen;
  logic [3:1] rd_n_back;  // RD_N of the last edges, from the pad-side stage
  logic [1:0] count;

  wire word_in    = !rd_n_back[3] && !rxf_n_seen;
  wire word_taken = wr_seen && !txe_n_seen;

  wire [1:0] count_left = count - 2'(word_taken);
  wire       move       = next_valid && (count_left != 2'd3);

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      txe_n_seen  <= 1'b1;
      rxf_n_seen  <= 1'b1;
      wr_seen     <= 1'b0;
      rd_n_back   <= '1;
      count       <= '0;
      next_valid  <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      txe_n_seen  <= txe_n_q;
      rxf_n_seen  <= rxf_n_q;
      wr_seen     <= wr_sent_1;
      rd_n_back   <= {rd_n_back[2:1], rd_n_pre};
      count       <= count_left + 2'(move);
      next_valid  <= next_load || (next_valid && !move);
      stage_valid <= stage_load || (stage_valid && !next_load);
    end

  assign tx_ready   = !stage_valid || !next_valid;
  assign stage_load = tx_valid && tx_ready;
  assign next_load  = stage_valid && !next_valid;

  // The bus engine sees the window and the staging word only. The stage's
  // flag sits by the stream, away from the top pads; with it in the state
  // logic (run g7m, runs/pnr-g7-10.md) the engine left the top pads. A staged
  // word reaches the staging word a cycle later.
  wire have_word = (count != 0) || next_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) tx_idle <= 1'b0;
    else     tx_idle <= !have_word && !stage_valid && !stage_load;

  // receive FIFO
  localparam int RX_DEPTH = 16;
  localparam int RX_ROOM  = RX_DEPTH - 5;

  logic [31:0] rx_mem [RX_DEPTH];
  logic [3:0]  rx_wr_ptr;
  logic [3:0]  rx_rd_ptr;
  logic [4:0]  rx_count;
  wire         rx_pop = rx_valid && rx_ready;

  always_ff @(posedge clk)
    if (word_in) rx_mem[rx_wr_ptr] <= data_in;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_wr_ptr <= '0;
      rx_rd_ptr <= '0;
      rx_count  <= '0;
    end else begin
      if (word_in) rx_wr_ptr <= rx_wr_ptr + 1'b1;
      if (rx_pop)  rx_rd_ptr <= rx_rd_ptr + 1'b1;
      rx_count <= rx_count + 5'(word_in) - 5'(rx_pop);
    end

  assign rx_valid = (rx_count != 0);
  assign rx_data  = rx_mem[rx_rd_ptr];

  wire rx_room = (rx_count <= 5'(RX_ROOM));

  // bus direction
  typedef enum logic [2:0] {
    IDLE, READ_OPEN, READ, WRITE, TURN
  } bus_state_e;

  bus_state_e state, state_next;
  logic       prefer_write;
  logic [7:0] burst;
  logic       burst_spent;  // burst >= BURST - 1, kept with the count

  wire leave_write = (state == WRITE) &&
                     (!have_word || (!rxf_n_seen && (txe_n_seen || burst_spent)));

  always_comb begin
    state_next = state;
    unique case (state)
      IDLE:
        if (!rxf_n_seen && rx_room && !(prefer_write && have_word && !txe_n_seen))
          state_next = READ_OPEN;
        else if (have_word && !txe_n_seen)
          state_next = WRITE;
      READ_OPEN:
        state_next = READ;
      READ:
        if (rxf_n_seen || !rx_room || (burst_spent && have_word))
          state_next = TURN;
      WRITE:
        if (leave_write) state_next = TURN;
      TURN:
        state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= IDLE;
      prefer_write <= 1'b0;
      burst        <= '0;
      burst_spent  <= BURST <= 1;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        burst       <= '0;
        burst_spent <= BURST <= 1;
      end else if (word_in || word_taken) begin
        burst       <= burst + 1'b1;
        burst_spent <= burst >= 8'(BURST - 2);
      end
      if (state == READ && state_next == TURN) prefer_write <= 1'b1;
      if (state == WRITE && state_next == TURN) prefer_write <= 1'b0;
    end

  assign offer      = (state == WRITE) && (state_next == WRITE);
  assign drive_next = (state_next == WRITE);
  assign rd_n_next  = !((state == READ && state_next == READ) || state == READ_OPEN) || !rx_room;
  assign oe_n_next  = !(state_next == READ_OPEN || state_next == READ);

endmodule
