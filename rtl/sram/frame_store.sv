// Frame store on the SRAM port. It writes I/Q points into the capture buffer,
// averages each pixel word by a read-modify-write of the running average,
// writes the result to the average and the ping-pong buffer, and reads frames
// and frozen I/Q back into two dual-clock FIFOs towards the bridge. Every
// command slot and every ownership decision is granted one cycle ahead into a
// one-hot register, so the cycle that issues a command or commits a decision
// starts from flip-flops; the ownership rules are those of the ownership chapter.
module frame_store
  import rx_pkg::*;
#(
  parameter int PKT_DEPTH_LOG2 = 9,
  parameter int RBK_DEPTH_LOG2 = 9,
  // bridge read cap: BRIDGE_TOKENS_IN per cycle, BRIDGE_TOKENS_READ per word
  parameter int BRIDGE_TOKENS_IN   = 3,
  parameter int BRIDGE_TOKENS_READ = 25,
  parameter int BRIDGE_BURST       = 16
) (
  input  logic        clk_sram,
  input  logic        rst_store,
  input  logic        rst_store_pkt,     // copies of rst_store for the output FIFOs
  input  logic        rst_store_rbk,

  // acquisition stream
  input  logic        acq_valid,
  input  acq_word_t   acq_word,
  output logic        acq_ready,

  // controller
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [19:0] cmd_addr,
  output logic [35:0] cmd_wdata,
  output logic [1:0]  cmd_tag,
  input  logic        rd_valid,
  input  logic [1:0]  rd_tag,
  input  logic [35:0] rd_data,

  // bridge side
  input  logic        clk_bridge,
  input  logic        rst_bridge,
  output logic        pkt_valid,
  output logic [31:0] pkt_data,
  output logic        pkt_last,
  input  logic        pkt_ready,
  input  logic        tail_toggle,       // tail report of the bridge's pads
  input  logic        rbq_valid,
  output logic        rbq_ready,
  input  logic [17:0] rbq_first,
  input  logic [17:0] rbq_count,
  output logic        rbk_valid,
  output logic [31:0] rbk_data,
  output logic        rbk_last,
  input  logic        rbk_ready,

  // status, clk_sram
  output logic        frozen,
  output logic [31:0] frame_count,
  output logic [31:0] dropped_count,
  output logic [3:0]  buffer_state,      // two bits a buffer
  output logic        iq_capture,        // I/Q buffer being written
  output logic        iq_kept_valid,     // the other one holds a complete frame
  output logic        readback_active
);

  typedef enum logic [1:0] {FREE, WRITING, FULL, READING} buf_state_e;

  localparam logic [1:0] TAG_AVG = 2'd0;
  localparam logic [1:0] TAG_PKT = 2'd1;
  localparam logic [1:0] TAG_PKT_LAST = 2'd2;
  localparam logic [1:0] TAG_RBK = 2'd3;

  localparam int RMW_SLOTS = 8;

  // Room margins in words. A level misses the pushes of the last three
  // cycles when its room flag is used, and a grant is decided one cycle
  // ahead, so a margin covers the words that the flag cannot see yet.
  localparam int PKT_MARGIN        = 8;
  localparam int RBK_MARGIN        = 16;
  localparam int RBK_STATUS_MARGIN = 4;

  function automatic logic [19:0] frame_addr(input logic buffer, input logic [15:0] offset);
    return {2'b00, buffer, !buffer, offset};
  endfunction

  function automatic logic [19:0] iq_addr(input logic buffer, input logic [17:0] point);
    return {buffer, !buffer, point};
  endfunction

  // ---------------------------------------------------------------------
  // ownership table and frame registers

  buf_state_e  state [2];
  logic [31:0] number [2];
  logic        header_first [2];
  logic [3:0]  header_blanked [2];
  logic [31:0] header_errors [2];
  logic [6:0]  header_transmits [2];
  logic [12:0] header_samples [2];
  logic [4:0]  header_weight [2];
  logic        newest;

  logic        writing;
  logic        write_buffer;
  logic        first_pending;
  logic        frame_first;
  logic [4:0]  weight;            // AVG_WEIGHT of the frame, 0 read as 16
  logic [6:0]  frame_transmits;
  logic [12:0] frame_samples;

  // ---------------------------------------------------------------------
  // grants, one cycle ahead

  // command slot, one-hot
  logic grant_wb, grant_acq, grant_pkt, grant_rbk;
  // acquisition word consumed without a command
  logic grant_drop;
  // table decisions, one-hot
  logic decide_marker, decide_read_end, decide_read_start, decide_readback;
  logic decision_any;

  assign decision_any = decide_marker || decide_read_end || decide_read_start || decide_readback;

  // ---------------------------------------------------------------------
  // acquisition head

  // The head register holds the word whose grant is registered. The view of
  // the next head is the head itself or the FIFO output behind it.
  logic [7:0]  head_line;
  logic [9:0]  head_index;
  logic [35:0] head_data;
  logic      head_valid;
  logic      head_iq, head_pixel, head_marker, head_unfreeze;
  logic      head_start, head_done, head_cut, head_freeze;
  logic      consume, keep;

  assign consume   = grant_acq || grant_drop || decide_marker;
  assign keep      = head_valid && !consume;
  assign acq_ready = !head_valid || consume;

  always_ff @(posedge clk_sram or posedge rst_store)
    if (rst_store) head_valid <= 1'b0;
    else           head_valid <= keep || acq_valid;

  // Loaded only when a word is taken, so the wide enable has a driver of its
  // own and keep stays a local net of the grant logic.
  always_ff @(posedge clk_sram)
    if (acq_valid && acq_ready) begin
      head_line     <= acq_word.line;
      head_index    <= acq_word.index;
      head_data     <= acq_word.data;
      head_iq       <= acq_word.kind == ACQ_IQ;
      head_pixel    <= acq_word.kind == ACQ_PIXEL;
      head_marker   <= acq_word.kind != ACQ_IQ && acq_word.kind != ACQ_PIXEL;
      head_unfreeze <= acq_word.kind == ACQ_UNFREEZE;
      head_start    <= acq_word.kind == ACQ_FRAME_START;
      head_done     <= acq_word.kind == ACQ_FRAME_DONE;
      head_cut      <= acq_word.kind == ACQ_FRAME_CUT;
      head_freeze   <= acq_word.kind == ACQ_FREEZE;
    end

  logic fifo_iq, fifo_pixel, fifo_marker, fifo_unfreeze;

  assign fifo_iq       = acq_word.kind == ACQ_IQ;
  assign fifo_pixel    = acq_word.kind == ACQ_PIXEL;
  assign fifo_marker   = !fifo_iq && !fifo_pixel;
  assign fifo_unfreeze = acq_word.kind == ACQ_UNFREEZE;

  // ---------------------------------------------------------------------
  // averaging write-back queue, two writes an entry

  logic [15:0] wb_offset [RMW_SLOTS];
  logic [31:0] wb_value  [RMW_SLOTS];
  logic [2:0]  wb_head, wb_tail;
  logic [3:0]  wb_count;
  logic        wb_second;          // average written, ping-pong next
  logic        wb_push;
  logic        wb_retire;
  logic [15:0] wb_push_offset;
  logic [31:0] wb_push_value;

  assign wb_retire = grant_wb && wb_second;

  // side queue of issued averaging reads
  logic [15:0] side_offset [RMW_SLOTS];
  logic [31:0] side_pixels [RMW_SLOTS];
  logic [2:0]  side_head, side_tail;

  // Pixel words between their read and their second write. The count is
  // decoded into registered flags, so the next cycle's room and drain need
  // no adder. Room ignores a retire in the same cycle, which delays a pixel
  // word by one cycle when all slots are taken.
  logic [3:0]  rmw_count;
  logic [3:0]  rmw_count_next;
  logic        rmw_enter;
  logic        rmw_is0, rmw_is1, rmw_two_free, rmw_one_free;
  logic        rmw_room_next, rmw_empty_next;

  assign rmw_count_next = rmw_count + 4'(rmw_enter) - 4'(wb_retire);
  assign rmw_room_next  = rmw_two_free || (rmw_one_free && !rmw_enter);
  assign rmw_empty_next = (rmw_is0 && !rmw_enter) || (rmw_is1 && wb_retire && !rmw_enter);

  // ---------------------------------------------------------------------
  // reader state

  typedef enum logic [2:0] {R_IDLE, R_HEADER, R_DATA, R_ABORT} reader_e;
  reader_e     reader;
  logic        read_buffer;
  logic [2:0]  header_index;
  logic [7:0]  read_line;
  logic [7:0]  read_word;
  logic [7:0]  read_last_word;
  logic [7:0]  read_line_before_last;
  logic [7:0]  read_word_before_last;
  logic        word_at_end, line_at_end, pkt_at_last;
  logic        read_done_issued;
  logic        packet_sent;        // the bridge took the packet's last word
  logic        tail_taken;
  logic        tail_home;          // taken, or moved at the pins as the tail report shows
  logic        delivered;          // parity of the packets counted as delivered
  logic        abort_end, abort_moved;
  logic [8:0]  pkt_inflight;
  logic        pkt_none;
  logic [19:0] packet_length;
  logic        bridge_wants;
  logic        bridge_in_reset;

  assign pkt_at_last = word_at_end && line_at_end;

  // ---------------------------------------------------------------------
  // readback state

  logic        rb_request_valid;
  logic        rb_cdc_ready;
  logic [35:0] rb_request;
  logic        rb_active;
  logic [17:0] rb_point;
  logic [17:0] rb_left;
  logic [17:0] rb_returns_left;
  logic [8:0]  rbk_inflight;
  logic        rb_drop;            // returns of an aborted readback still due

  // ---------------------------------------------------------------------
  // output FIFOs, write side

  logic        pkt_push, pkt_push_q, pkt_push_q2;
  logic        header_push, header_push_q, data_push;
  logic [32:0] pkt_push_word, pkt_push_word_q;
  logic [PKT_DEPTH_LOG2:0] pkt_level;
  logic        rbk_push, rbk_push_q, rbk_push_q2;
  logic [32:0] rbk_push_word, rbk_push_word_q;
  logic [RBK_DEPTH_LOG2:0] rbk_level;

  // Pushes pass a register on their way into the FIFOs, and the room flags
  // come from levels that are already one cycle old.
  logic pkt_room, pkt_empty, rbk_room_status, rbk_room_point;

  always_ff @(posedge clk_sram) begin
    pkt_push_word_q <= pkt_push_word;
    rbk_push_word_q <= rbk_push_word;
  end

  always_ff @(posedge clk_sram or posedge rst_store)
    if (rst_store) begin
      header_push_q   <= 1'b0;
      pkt_push_q      <= 1'b0;
      pkt_push_q2     <= 1'b0;
      rbk_push_q      <= 1'b0;
      rbk_push_q2     <= 1'b0;
      pkt_room        <= 1'b0;
      pkt_empty       <= 1'b0;
      rbk_room_status <= 1'b0;
      rbk_room_point  <= 1'b0;
    end else begin
      header_push_q   <= header_push;
      pkt_push_q      <= pkt_push;
      pkt_push_q2     <= pkt_push_q;
      rbk_push_q      <= rbk_push;
      rbk_push_q2     <= rbk_push_q;
      pkt_room        <= 32'(pkt_level) + 32'(pkt_inflight) < (1 << PKT_DEPTH_LOG2) - PKT_MARGIN;
      pkt_empty       <= pkt_level == '0 && pkt_none && !header_push && !pkt_push && !pkt_push_q
                         && !pkt_push_q2;
      rbk_room_status <= 32'(rbk_level) < (1 << RBK_DEPTH_LOG2) - RBK_STATUS_MARGIN
                      && rbk_inflight == '0 && !rbk_push && !rbk_push_q && !rbk_push_q2;
      rbk_room_point  <= 32'(rbk_level) + 2 * 32'(rbk_inflight) < (1 << RBK_DEPTH_LOG2) - RBK_MARGIN;
    end

  // ---------------------------------------------------------------------
  // bridge token bucket

  localparam int TOKEN_MAX = BRIDGE_TOKENS_READ * BRIDGE_BURST;
  localparam int TOKEN_W   = $clog2(TOKEN_MAX + BRIDGE_TOKENS_IN + 1);
  logic [TOKEN_W-1:0] tokens, tokens_next;
  logic               tokens_low_ok, tokens_high_ok, tokens_full_ok;
  logic               token_ok_next, bucket_full_next;

  always_comb
    if (grant_pkt)
      tokens_next = tokens + TOKEN_W'(BRIDGE_TOKENS_IN) - TOKEN_W'(BRIDGE_TOKENS_READ);
    else if (tokens <= TOKEN_W'(TOKEN_MAX - BRIDGE_TOKENS_IN))
      tokens_next = tokens + TOKEN_W'(BRIDGE_TOKENS_IN);
    else
      tokens_next = tokens;

  // tokens >= BRIDGE_TOKENS_READ in the next cycle, from flags of this one
  assign token_ok_next = grant_pkt ? tokens_high_ok : tokens_low_ok;

  // A full bucket is one that no longer grows, above TOKEN_MAX - IN. It
  // is next cycle's exactly when this one holds TOKENS_FULL and no read
  // is granted, because a granted read costs more than one step of growth.
  localparam int TOKENS_FULL = TOKEN_MAX - 2 * BRIDGE_TOKENS_IN + 1;
  assign bucket_full_next = !grant_pkt && tokens_full_ok;

  // The flags' next values compare the current count, not tokens_next: the
  // next count reaches X exactly when this one reaches X + READ - IN after
  // a grant, or X - IN otherwise, the cap included.
  localparam int TOKENS_LOW  = BRIDGE_TOKENS_READ - BRIDGE_TOKENS_IN;
  localparam int TOKENS_HIGH = 2 * BRIDGE_TOKENS_READ - BRIDGE_TOKENS_IN;
  logic tokens_low_next, tokens_high_next, tokens_full_next;

  assign tokens_low_next  = grant_pkt ? 32'(tokens) >= TOKENS_LOW + TOKENS_LOW
                                      : 32'(tokens) >= TOKENS_LOW - BRIDGE_TOKENS_IN;
  assign tokens_high_next = grant_pkt ? 32'(tokens) >= TOKENS_HIGH + TOKENS_LOW
                                      : 32'(tokens) >= TOKENS_HIGH - BRIDGE_TOKENS_IN;
  assign tokens_full_next = grant_pkt ? 32'(tokens) >= TOKENS_FULL + TOKENS_LOW
                                           : 32'(tokens) >= TOKENS_FULL - BRIDGE_TOKENS_IN;

  // ---------------------------------------------------------------------
  // grant and decision logic

  // Requests are computed for the next cycle from registers and the current
  // grants. A stream whose own state changes with its grant predicts that
  // change exactly (write-back queue, RMW slots, tokens, packet end). Table
  // decisions commit at the end of their cycle, so no decision is granted
  // right after another one (rule 13), and no acquisition word is granted
  // right after a marker, whose update it must see (rule 14).
  logic write_ok;
  logic write_granted, read_granted;
  logic [2:0] write_drain;
  logic full_exists;
  logic wb_want, drop_want, pkt_want, rbk_want;
  logic wb_go, acq_go, iq_go, pixel_go, pkt_go, rbk_go;
  logic acq_open;
  logic head_iq_go, head_pixel_go, head_marker_ready;
  logic fifo_iq_go, fifo_pixel_go, fifo_marker_ready;
  logic marker_ready, marker_hold, drained;
  logic read_end_want, read_start_want, readback_want;
  logic decide_free;

  assign write_ok    = writing && !frozen;
  assign full_exists = state[0] == FULL || state[1] == FULL;

  // The next head is the kept head or the FIFO word behind it. Each of its
  // terms is built for both and chosen by keep at the end, because keep
  // comes from this cycle's grants. Chosen at the start, it put six LUT
  // levels behind the grant registers and missed clk_sram by 1.20 ns at
  // grade 7.
  always_comb begin
    head_iq_go        = head_iq && !read_granted;
    head_pixel_go     = head_pixel && rmw_room_next && !write_granted;
    head_marker_ready = head_marker && !(head_unfreeze && rb_active);
    fifo_iq_go        = acq_valid && fifo_iq && !read_granted;
    fifo_pixel_go     = acq_valid && fifo_pixel && rmw_room_next && !write_granted;
    fifo_marker_ready = acq_valid && fifo_marker && !(fifo_unfreeze && rb_active);

    acq_open  = !decide_marker && write_ok;
    iq_go     = acq_open && (keep ? head_iq_go : fifo_iq_go);
    pixel_go  = acq_open && (keep ? head_pixel_go : fifo_pixel_go);
    acq_go    = iq_go || pixel_go;
    drop_want = !decide_marker && !write_ok
             && (keep ? head_iq || head_pixel : acq_valid && (fifo_iq || fifo_pixel));

    wb_want   = wb_push || wb_count > 4'd1 || (wb_count == 4'd1 && !wb_retire);
    pkt_want  = reader == R_DATA && !bridge_in_reset && !read_done_issued
             && !(grant_pkt && pkt_at_last) && token_ok_next && pkt_room;
    rbk_want  = rb_active && rb_left != '0 && !grant_rbk && rbk_room_point;

    // Rules 11 and 12: a marker waits until every write ahead of it has
    // passed the DQ stage and no averaging word is in flight. Rule 9: an
    // unfreeze waits for a running readback and meanwhile holds off nothing.
    marker_ready    = !decide_marker && (keep ? head_marker_ready : fifo_marker_ready);
    // a marker in the head or at the FIFO output holds off the other decisions
    marker_hold     = (head_valid && head_marker_ready) || fifo_marker_ready;
    drained         = rmw_empty_next && !write_granted && write_drain <= 3'd1;
    // rule 15: the buffer is released once the bridge has taken the last word
    read_end_want   = reader == R_DATA && !bridge_in_reset && tail_taken;
    read_start_want = reader == R_IDLE && full_exists && bridge_wants && !bridge_in_reset && pkt_empty;
    readback_want   = !rb_active && rb_request_valid && rbk_room_status && !bridge_in_reset && !rb_drop;
    decide_free     = !decision_any && !marker_hold;

    // Bus turnaround: a read never follows a write in the next cycle, nor a
    // write a read, because the SRAM's tCHZ and tCLZ would overlap our own
    // drive. Each direction keeps the bus while it has work, so the fixed
    // priority applies only after an idle cycle. The bridge starts a run of
    // its own only with a full bucket, and otherwise joins a read run, so
    // its reads add few turnarounds.
    wb_go  = wb_want && !read_granted;
    pkt_go = pkt_want && !write_granted && (read_granted || bucket_full_next);
    rbk_go = rbk_want && !write_granted;
  end

  // The bus direction of the granted command and a pixel word entering the
  // RMW slots are registered beside the grants, from the same terms, instead
  // of being decoded from the grants and the head's kind. A granted word is
  // the next head, so the head then holds its kind and the flags are exact.
  // At grade 7 the decode from head_iq missed clk_sram by 0.79 ns.
  logic write_granted_next, read_granted_next, rmw_enter_next;

  // The marker's kind is registered beside decide_marker, from the next
  // head's terms as above, so the buffer states start from one register per
  // marker kind. Decoded from decide_marker and the head, the state update
  // took six LUT levels and missed clk_sram by up to 0.33 ns at grade 7
  // (runs/pnr-spread-g7-12.md).
  logic marker_go;
  logic decide_start, decide_done, decide_cut, decide_freeze, decide_unfreeze;

  assign marker_go = !decision_any && marker_ready && drained;

  assign write_granted_next = wb_go || iq_go;
  assign rmw_enter_next     = !wb_go && pixel_go;
  assign read_granted_next  = (!wb_go && !acq_go && pkt_go) || (!wb_go && !pkt_go && rbk_go)
                           || rmw_enter_next;

  always_ff @(posedge clk_sram or posedge rst_store)
    if (rst_store) begin
      grant_wb          <= 1'b0;
      grant_acq         <= 1'b0;
      grant_pkt         <= 1'b0;
      grant_rbk         <= 1'b0;
      grant_drop        <= 1'b0;
      decide_marker     <= 1'b0;
      decide_start      <= 1'b0;
      decide_done       <= 1'b0;
      decide_cut        <= 1'b0;
      decide_freeze     <= 1'b0;
      decide_unfreeze   <= 1'b0;
      decide_read_end   <= 1'b0;
      decide_read_start <= 1'b0;
      decide_readback   <= 1'b0;
      write_granted     <= 1'b0;
      read_granted      <= 1'b0;
      rmw_enter         <= 1'b0;
    end else begin
      grant_wb          <= wb_go;
      grant_acq         <= !wb_go && acq_go;
      grant_pkt         <= !wb_go && !acq_go && pkt_go;
      // a readback runs only while frozen, when no data word is granted
      grant_rbk         <= !wb_go && !pkt_go && rbk_go;
      grant_drop        <= drop_want;
      decide_marker     <= marker_go;
      decide_start      <= marker_go && (keep ? head_start : acq_word.kind == ACQ_FRAME_START);
      decide_done       <= marker_go && (keep ? head_done : acq_word.kind == ACQ_FRAME_DONE);
      decide_cut        <= marker_go && (keep ? head_cut : acq_word.kind == ACQ_FRAME_CUT);
      decide_freeze     <= marker_go && (keep ? head_freeze : acq_word.kind == ACQ_FREEZE);
      decide_unfreeze   <= marker_go && (keep ? head_unfreeze : fifo_unfreeze);
      decide_read_end   <= decide_free && read_end_want;
      decide_read_start <= decide_free && !read_end_want && read_start_want;
      decide_readback   <= decide_free && !read_end_want && !read_start_want && readback_want;
      write_granted     <= write_granted_next;
      read_granted      <= read_granted_next;
      rmw_enter         <= rmw_enter_next;
    end

  // ---------------------------------------------------------------------
  // command

  logic        next_cmd_write;
  logic [19:0] next_cmd_addr;
  logic [35:0] next_cmd_wdata;
  logic [1:0]  next_cmd_tag;
  logic [19:0] wb_addr, acq_addr, pkt_addr, rbk_addr;

  // the grants are one-hot, so the command is an AND-OR of the four sources
  always_comb begin
    wb_addr  = wb_second ? frame_addr(write_buffer, wb_offset[wb_head]) : {4'h0, wb_offset[wb_head]};
    acq_addr = head_iq ? iq_addr(iq_capture, {head_line, head_index}) : {4'h0, head_line, head_index[7:0]};
    pkt_addr = frame_addr(read_buffer, {read_line, read_word});
    rbk_addr = iq_addr(!iq_capture, rb_point);

    next_cmd_write = write_granted;
    next_cmd_addr  = ({20{grant_wb}} & wb_addr) | ({20{grant_acq}} & acq_addr)
                   | ({20{grant_pkt}} & pkt_addr) | ({20{grant_rbk}} & rbk_addr);
    next_cmd_wdata = grant_wb ? {4'h0, wb_value[wb_head]} : head_data;
    next_cmd_tag   = ({2{grant_pkt}} & (pkt_at_last ? TAG_PKT_LAST : TAG_PKT)) | ({2{grant_rbk}} & TAG_RBK);
  end

  always_ff @(posedge clk_sram or posedge rst_store)
    if (rst_store) begin
      cmd_valid   <= 1'b0;
      write_drain <= '0;
    end else begin
      cmd_valid <= grant_wb || grant_acq || grant_pkt || grant_rbk;
      // command register, four controller stages to DQ
      if (write_granted)          write_drain <= 3'd5;
      else if (write_drain != '0) write_drain <= write_drain - 1'b1;
    end

  always_ff @(posedge clk_sram) begin
    cmd_write <= next_cmd_write;
    cmd_addr  <= next_cmd_addr;
    cmd_wdata <= next_cmd_wdata;
    cmd_tag   <= next_cmd_tag;
  end

  // ---------------------------------------------------------------------
  // averaging pipeline

  logic        blend_valid [3];
  logic [15:0] blend_offset [3];
  logic [7:0]  blend_old [4];
  logic [7:0]  blend_new [4];
  logic signed [13:0] blend_diff [4];
  logic signed [13:0] part_low [4];
  logic signed [13:0] part_high [4];
  logic signed [13:0] part_base [4];
  logic signed [13:0] part_sum [4];
  logic signed [13:0] part_base_2 [4];
  logic        blend_first;
  logic [3:0][4:0] lane_weight;

  // (a * (16 - w) + p * w + 8) >> 4 as (16a + 8 + (p - a) w) >> 4, with the
  // product built from shifts so that no multiplier block is taken
  always_ff @(posedge clk_sram) begin
    blend_valid[0]  <= rd_valid && rd_tag == TAG_AVG;
    blend_offset[0] <= side_offset[side_head];
    for (int k = 0; k < 4; k++) begin
      blend_old[k]  <= rd_data[8*k +: 8];
      blend_new[k]  <= side_pixels[side_head][8*k +: 8];
      blend_diff[k] <= 14'(signed'({1'b0, side_pixels[side_head][8*k +: 8]})) - 14'(signed'({1'b0, rd_data[8*k +: 8]}));
    end

    blend_valid[1]  <= blend_valid[0];
    blend_offset[1] <= blend_offset[0];
    for (int k = 0; k < 4; k++) begin
      part_low[k]  <= (lane_weight[k][0] ? blend_diff[k] : 14'sd0)
                    + (lane_weight[k][1] ? blend_diff[k] <<< 1 : 14'sd0);
      part_high[k] <= (lane_weight[k][2] ? blend_diff[k] <<< 2 : 14'sd0)
                    + (lane_weight[k][3] ? blend_diff[k] <<< 3 : 14'sd0);
      part_base[k] <= (lane_weight[k][4] ? blend_diff[k] <<< 4 : 14'sd0)
                    + signed'({2'b00, blend_old[k], 4'b1000});
      if (blend_first) part_base[k] <= signed'({2'b00, blend_new[k], 4'b0000});
    end

    blend_valid[2]  <= blend_valid[1];
    blend_offset[2] <= blend_offset[1];
    for (int k = 0; k < 4; k++) begin
      part_sum[k]    <= blend_first ? 14'sd0 : part_low[k] + part_high[k];
      part_base_2[k] <= part_base[k];
    end
  end

  // the total lies in 8 .. 4,088, so bits 11:4 are the result
  logic signed [13:0] total [4];

  always_comb begin
    wb_push        = blend_valid[2];
    wb_push_offset = blend_offset[2];
    for (int k = 0; k < 4; k++) begin
      total[k] = part_sum[k] + part_base_2[k];
      wb_push_value[8*k +: 8] = total[k][11:4];
    end
  end

  assign blend_first = frame_first;

  // queues
  always_ff @(posedge clk_sram) begin
    if (rmw_enter) begin
      side_offset[side_tail] <= {head_line, head_index[7:0]};
      side_pixels[side_tail] <= head_data[31:0];
    end
    if (wb_push) begin
      wb_offset[wb_tail] <= wb_push_offset;
      wb_value[wb_tail]  <= wb_push_value;
    end
  end

  always_ff @(posedge clk_sram or posedge rst_store)
    if (rst_store) begin
      side_head    <= '0;
      side_tail    <= '0;
      wb_head      <= '0;
      wb_tail      <= '0;
      wb_count     <= '0;
      wb_second    <= 1'b0;
      rmw_count    <= '0;
      rmw_is0      <= 1'b1;
      rmw_is1      <= 1'b0;
      rmw_two_free <= 1'b1;
      rmw_one_free <= 1'b0;
    end else begin
      if (rmw_enter)                     side_tail <= side_tail + 1'b1;
      if (rd_valid && rd_tag == TAG_AVG) side_head <= side_head + 1'b1;
      if (wb_push) wb_tail <= wb_tail + 1'b1;
      if (grant_wb) begin
        wb_second <= !wb_second;
        if (wb_second) wb_head <= wb_head + 1'b1;
      end
      wb_count     <= wb_count + 4'(wb_push) - 4'(wb_retire);
      rmw_count    <= rmw_count_next;
      rmw_is0      <= rmw_count_next == 4'd0;
      rmw_is1      <= rmw_count_next == 4'd1;
      rmw_two_free <= rmw_count_next < 4'(RMW_SLOTS - 1);
      rmw_one_free <= rmw_count_next == 4'(RMW_SLOTS - 1);
    end

  // ---------------------------------------------------------------------
  // ownership

  logic        take_buffer;
  logic        take_drops;
  logic        grant_buffer;
  logic        grant_releases;
  logic        marker_start, marker_done, marker_cut, marker_freeze, marker_unfreeze;

  // Rule 2: a FREE buffer first, else the older FULL one, whose frame is dropped
  always_comb begin
    if (state[0] == FREE)                          take_buffer = 1'b0;
    else if (state[1] == FREE)                     take_buffer = 1'b1;
    else if (state[0] == FULL && state[1] == FULL) take_buffer = !newest;
    else                                           take_buffer = state[1] == FULL;
    take_drops = state[take_buffer] == FULL;
  end

  // Rule 3: the newest FULL buffer, an older FULL one is released and dropped
  always_comb begin
    if (state[0] == FULL && state[1] == FULL) grant_buffer = newest;
    else                                      grant_buffer = state[1] == FULL;
    grant_releases = state[!grant_buffer] == FULL;
  end

  assign marker_start    = decide_start;
  assign marker_done     = decide_done;
  assign marker_cut      = decide_cut;
  assign marker_freeze   = decide_freeze;
  assign marker_unfreeze = decide_unfreeze;

  always_ff @(posedge clk_sram or posedge rst_store)
    if (rst_store) begin
      state[0]      <= FREE;
      state[1]      <= FREE;
      newest        <= 1'b0;
      writing       <= 1'b0;
      write_buffer  <= 1'b0;
      first_pending <= 1'b1;
      frame_first   <= 1'b1;
      frozen        <= 1'b0;
      frame_count   <= '0;
      dropped_count <= '0;
      iq_capture    <= 1'b0;
      iq_kept_valid <= 1'b0;
      reader        <= R_IDLE;
      read_buffer   <= 1'b0;
    end else begin
      if (marker_start && !frozen) begin
        // a start without an end frees the frame it interrupts
        if (writing) state[write_buffer] <= FREE;
        state[take_buffer] <= WRITING;
        write_buffer  <= take_buffer;
        writing       <= 1'b1;
        frame_first   <= first_pending || head_data[0];
        first_pending <= first_pending || head_data[0];
      end

      // Rule 5: the I/Q buffers swap only when a frame completes
      if (marker_done && writing) begin
        state[write_buffer] <= FULL;
        newest        <= write_buffer;
        writing       <= 1'b0;
        frame_count   <= frame_count + 1'b1;
        iq_capture    <= !iq_capture;
        iq_kept_valid <= 1'b1;
        first_pending <= 1'b0;
      end

      if ((marker_cut || marker_freeze) && writing) begin
        state[write_buffer] <= FREE;
        writing <= 1'b0;
      end
      if (marker_freeze) frozen <= 1'b1;

      // rules 7 and 9
      if (marker_unfreeze && frozen) begin
        frozen        <= 1'b0;
        first_pending <= 1'b1;
      end

      if ((marker_start && !frozen && take_drops) || (decide_read_start && grant_releases))
        dropped_count <= dropped_count + 1'b1;

      if (decide_read_end) begin
        state[read_buffer] <= FREE;
        reader <= R_IDLE;
      end

      if (decide_read_start) begin
        state[grant_buffer] <= READING;
        read_buffer <= grant_buffer;
        reader      <= R_HEADER;
        if (grant_releases) state[!grant_buffer] <= FREE;
      end

      // Packet header done, or aborted by a bridge reset. Before its last
      // read the frame cannot have reached the bridge and is FULL again at
      // once. After it, the take of the last word may still be crossing and
      // the tail report settling, so the buffer stays READING until the
      // reset has ended. It is then FREE if the last word moved at the pins.
      if (header_push && header_index == 3'd7) reader <= R_DATA;
      if (bridge_in_reset && (reader == R_HEADER || reader == R_DATA) && !decide_read_end) begin
        reader <= R_ABORT;
        if (!read_done_issued) state[read_buffer] <= FULL;
      end
      if (abort_end) begin
        reader <= R_IDLE;
        if (read_done_issued && state[read_buffer] == READING && tail_home)  state[read_buffer] <= FREE;
        if (read_done_issued && state[read_buffer] == READING && !tail_home) state[read_buffer] <= FULL;
      end
    end

  assign abort_end   = reader == R_ABORT && pkt_none && !bridge_in_reset;
  assign abort_moved = abort_end && read_done_issued && state[read_buffer] == READING
                    && !tail_taken && tail_home;

  // frame parameters, from the start word
  always_ff @(posedge clk_sram)
    if (marker_start && !frozen) begin
      weight          <= head_data[8:4] == '0 ? 5'd16 : head_data[8:4];
      frame_samples   <= head_data[28:16];
      frame_transmits <= head_data[35:29];
    end

  // Each pixel lane of the blend takes its own copy of the weight, placed by
  // its adders. One register for all four lanes missed clk_sram by 0.52 ns
  // at grade 7.
  for (genvar k = 0; k < 4; k++) begin : g_lane_weight
    logic [4:0] copy;

    (* keep *)
    always_ff @(posedge clk_sram)
      if (marker_start && !frozen) copy <= head_data[8:4] == '0 ? 5'd16 : head_data[8:4];

    assign lane_weight[k] = copy;
  end

  // header fields, kept with the buffer
  always_ff @(posedge clk_sram)
    if (marker_done && writing) begin
      number[write_buffer]         <= frame_count + 1'b1;
      header_first[write_buffer]     <= frame_first;
      header_blanked[write_buffer]   <= head_data[3:0];
      header_errors[write_buffer]    <= head_data[35:4];
      header_transmits[write_buffer] <= frame_transmits;
      header_samples[write_buffer]   <= frame_samples;
      header_weight[write_buffer]    <= weight;
    end

  // Rule 10 in simulation. A reset of clk_sram leaves the end, cut or
  // unfreeze of a frame the store has forgotten in flight, so those are
  // accepted until the next frame start. A cut with data[0] set comes first
  // after a clk_dp reset and is expected in any state.
`ifndef SYNTHESIS
  logic resynchronizing;

  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_sram or posedge rst_store)
    if (rst_store)         resynchronizing <= 1'b1;
    else if (marker_start) resynchronizing <= 1'b0;

  always @(posedge clk_sram) if (rst_store) reset_seen <= 1'b1;

  always @(posedge clk_sram)
    if (!rst_store) begin
      if (marker_start && writing)
        $error("frame_store: frame start while buffer %0d is WRITING (rule 10)", write_buffer);
      if (marker_done && !writing && !resynchronizing)
        $error("frame_store: frame end with no WRITING buffer (rule 10)");
      if (marker_cut && !writing && !resynchronizing && !head_data[0])
        $error("frame_store: frame cut with no WRITING buffer (rule 10)");
      if (marker_freeze && writing)
        $error("frame_store: freeze marker inside a frame (rule 10)");
      if (marker_unfreeze && !frozen && !resynchronizing)
        $error("frame_store: unfreeze while not frozen (rule 10)");
      if (decide_read_end && state[read_buffer] != READING)
        $error("frame_store: read end for buffer %0d, which is not READING (rule 10)", read_buffer);
      if (write_granted != (grant_wb || (grant_acq && head_iq))
          || read_granted != (grant_pkt || grant_rbk || (grant_acq && head_pixel))
          || rmw_enter != (grant_acq && head_pixel))
        $error("frame_store: registered grant flags differ from the grants");
      if (marker_start != (decide_marker && head_start) || marker_done != (decide_marker && head_done)
          || marker_cut != (decide_marker && head_cut) || marker_freeze != (decide_marker && head_freeze)
          || marker_unfreeze != (decide_marker && head_unfreeze))
        $error("frame_store: registered marker kinds differ from the head");
      if (reset_seen && pkt_none != (pkt_inflight == '0))
        $error("frame_store: pkt_none differs from the count of reads in flight");
    end
`endif

  // ---------------------------------------------------------------------
  // frame packet

  // packet length 7 + T * N / 4, built over seven cycles from the header fields
  // T and N of the packet are taken at the read start, and the product is
  // built by shift and add over the header phase.
  logic [6:0]  pkt_transmits;
  logic [12:0] pkt_samples;
  logic [2:0]  length_step;
  logic [6:0]  length_bits;
  logic [19:0] length_addend;
  logic [19:0] length_acc;

  always_ff @(posedge clk_sram)
    if (decide_read_start) begin
      pkt_transmits <= header_transmits[grant_buffer];
      pkt_samples   <= header_samples[grant_buffer];
      length_step   <= '0;
      length_bits   <= header_transmits[grant_buffer];
      length_addend <= 20'(header_samples[grant_buffer][12:2]);
      length_acc    <= 20'd7;
    end else if (reader == R_HEADER) begin
      if (length_step != 3'd7) begin
        length_step   <= length_step + 1'b1;
        length_bits   <= length_bits >> 1;
        length_addend <= length_addend << 1;
        if (length_bits[0]) length_acc <= length_acc + length_addend;
      end
      read_line_before_last <= {6'(pkt_transmits - 1'b1), 2'b10};
      read_last_word        <= 8'(pkt_samples[12:4] - 1'b1);
      read_word_before_last <= 8'(pkt_samples[12:4] - 2'd2);
    end

  assign packet_length = length_acc;

  assign header_push = reader == R_HEADER && length_step == 3'd7;
  assign data_push   = rd_valid && (rd_tag == TAG_PKT || rd_tag == TAG_PKT_LAST) && reader != R_ABORT;
  assign pkt_push    = header_push_q || data_push;

  // Header words are chosen a cycle before their push, so the push word is
  // only a two-way choice. A packet starts on an empty FIFO, so the eight
  // header words always fit, and its first data word returns well after them.
  logic [31:0] header_word, header_word_q;

  always_comb
    case (header_index)
      3'd0:    header_word = {8'hA5, 4'h1, packet_length};
      3'd1:    header_word = number[read_buffer];
      3'd2:    header_word = dropped_count;
      3'd3:    header_word = {28'h0, header_blanked[read_buffer]};
      3'd4:    header_word = header_errors[read_buffer];
      3'd5:    header_word = {12'h0, pkt_transmits, pkt_samples};
      3'd6:    header_word = {23'h0, header_first[read_buffer], 3'b000, header_weight[read_buffer]};
      default: header_word = '0;
    endcase

  always_ff @(posedge clk_sram) header_word_q <= header_word;

  assign pkt_push_word = header_push_q ? {1'b0, header_word_q} : {rd_tag == TAG_PKT_LAST, rd_data[31:0]};

  // Read pointer with end flags kept one step ahead, so the last word of a
  // packet is known from registers in the cycle it is granted.
  always_ff @(posedge clk_sram)
    if (reader == R_HEADER) begin
      word_at_end <= read_last_word == '0;
      line_at_end <= 1'b0;
    end else if (grant_pkt) begin
      if (word_at_end) begin
        word_at_end <= read_last_word == '0;
        line_at_end <= read_line == read_line_before_last;
      end else begin
        word_at_end <= read_word == read_word_before_last;
      end
    end

  // header and read pointers, loaded at every read start
  always_ff @(posedge clk_sram)
    if (decide_read_start) begin
      header_index <= '0;
      read_line    <= '0;
      read_word    <= '0;
    end else begin
      if (header_push) header_index <= header_index + 1'b1;
      if (grant_pkt) begin
        if (word_at_end) begin
          read_word <= '0;
          read_line <= read_line + 1'b1;
        end else begin
          read_word <= read_word + 1'b1;
        end
      end
    end

  // Reads in flight, with a registered zero flag. The abort's exit compared
  // the count with zero in front of the ownership table and missed clk_sram
  // by up to 0.55 ns at grade 7. The flag is decoded from the present count
  // and this cycle's changes, because a compare of the next count put the
  // adder's carry chain in front of it (-0.44 ns at grade 7).
  logic pkt_return;

  assign pkt_return = rd_valid && (rd_tag == TAG_PKT || rd_tag == TAG_PKT_LAST);

  always_ff @(posedge clk_sram or posedge rst_store)
    if (rst_store) begin
      read_done_issued <= 1'b0;
      tail_taken       <= 1'b0;
      delivered        <= 1'b0;
      pkt_inflight     <= '0;
      pkt_none         <= 1'b1;
      tokens           <= '0;
      tokens_low_ok    <= 1'b0;
      tokens_high_ok   <= 1'b0;
      tokens_full_ok   <= 1'b0;
    end else begin
      if (decide_read_start) begin
        read_done_issued <= 1'b0;
        tail_taken       <= 1'b0;
      end
      if (packet_sent) tail_taken <= 1'b1;
      if (packet_sent || abort_moved) delivered <= !delivered;
      if (grant_pkt && pkt_at_last) read_done_issued <= 1'b1;
      pkt_inflight <= pkt_inflight + 9'(grant_pkt) - 9'(pkt_return);
      pkt_none     <= (pkt_inflight == 9'd0 && grant_pkt == pkt_return)
                   || (pkt_inflight == 9'd1 && pkt_return && !grant_pkt);

      tokens         <= tokens_next;
      tokens_low_ok  <= tokens_low_next;
      tokens_high_ok <= tokens_high_next;
      tokens_full_ok <= tokens_full_next;
    end

  // ---------------------------------------------------------------------
  // I/Q readback

  logic        rb_hold_valid;
  logic [17:0] rb_hold_q;
  logic        rb_hold_last;
  logic        rb_accept;
  logic [7:0]  rb_status;
  logic        rb_range_ok;
  logic        rb_return;

  assign rb_return = rd_valid && rd_tag == TAG_RBK;

  // request held here and checked over the next three cycles
  logic        rb_cdc_valid;
  logic [35:0] rb_cdc_data;
  logic        rb_request_held;
  logic        rb_request_checking;

  assign rb_cdc_ready = !rb_request_held && !bridge_in_reset;

  always_ff @(posedge clk_sram or posedge rst_store)
    if (rst_store) begin
      rb_request_held     <= 1'b0;
      rb_request_checking <= 1'b0;
      rb_request_valid    <= 1'b0;
    end else begin
      // a request held at a bridge reset has lost its reply
      if (bridge_in_reset)                   rb_request_held <= 1'b0;
      else if (rb_cdc_valid && rb_cdc_ready) rb_request_held <= 1'b1;
      else if (decide_readback)              rb_request_held <= 1'b0;
      rb_request_checking <= rb_request_held && !decide_readback && !bridge_in_reset;
      rb_request_valid    <= rb_request_checking && rb_request_held && !decide_readback && !bridge_in_reset;
    end

  // The range sum, its check and the status take a cycle each, so the
  // status is ready when rb_request_valid first allows a decision.
  logic [18:0] rb_end;
  logic        rb_count_nonzero;

  always_ff @(posedge clk_sram) begin
    if (rb_cdc_valid && rb_cdc_ready) rb_request <= rb_cdc_data;
    rb_end           <= 19'(rb_request[35:18]) + 19'(rb_request[17:0]);
    rb_count_nonzero <= rb_request[17:0] != '0;
    rb_range_ok      <= rb_end <= 19'h40000;
  end

  // Rule 8: readback only while frozen with a complete I/Q frame kept. The
  // status is registered, which is exact because no decision precedes a
  // readback decision by one cycle.
  always_ff @(posedge clk_sram) begin
    if (!frozen || !iq_kept_valid) rb_status <= 8'd4;
    else if (!rb_range_ok)         rb_status <= 8'd2;
    else                           rb_status <= 8'd0;
    rb_accept <= frozen && iq_kept_valid && rb_range_ok && rb_count_nonzero;
  end

  // A bridge reset ends the readback at once. Its reads still in flight are
  // dropped from the cycle after the reset is seen until the last has
  // returned, also after a short reset has ended. A return in the first
  // cycle is pushed into the FIFO, whose write side entered its reset
  // together with bridge_in_reset and stays in it for several cycles more.
  logic rb_keep;

  assign rb_keep = rb_return && !rb_drop;

  // Reads are granted every other cycle at most, so returns never meet the
  // Q word of the return before. The word is chosen without the return's
  // tag and the drop, which only the push takes, so they stay out of the
  // 33 word bits.
  assign rbk_push = decide_readback || rb_hold_valid || rb_keep;

  always_comb
    if (decide_readback)    rbk_push_word = {!rb_accept, 24'h0, rb_status};
    else if (rb_hold_valid) rbk_push_word = {rb_hold_last, {14{rb_hold_q[17]}}, rb_hold_q};
    else                    rbk_push_word = {1'b0, {14{rd_data[17]}}, rd_data[17:0]};

  always_ff @(posedge clk_sram or posedge rst_store)
    if (rst_store) begin
      rb_active     <= 1'b0;
      rb_drop       <= 1'b0;
      rbk_inflight  <= '0;
      rb_hold_valid <= 1'b0;
    end else begin
      if (decide_readback && rb_accept) rb_active <= 1'b1;
      rb_hold_valid <= rb_keep;
      rbk_inflight <= rbk_inflight + 9'(grant_rbk) - 9'(rb_return);
      if (rb_active && rb_hold_valid && rb_hold_last) rb_active <= 1'b0;
      if (bridge_in_reset) rb_active <= 1'b0;

      // no grant follows once rb_active is low, so a zero count stays zero
      if (bridge_in_reset)                           rb_drop <= 1'b1;
      else if (rbk_inflight == '0 && !grant_rbk)     rb_drop <= 1'b0;
    end

  // readback counters, loaded at the accept and read only while active
  always_ff @(posedge clk_sram) begin
    if (decide_readback && rb_accept) begin
      rb_point        <= rb_request[35:18];
      rb_left         <= rb_request[17:0];
      rb_returns_left <= rb_request[17:0];
    end else begin
      if (grant_rbk) begin
        rb_point <= rb_point + 1'b1;
        rb_left  <= rb_left - 1'b1;
      end
      if (rb_return) rb_returns_left <= rb_returns_left - 1'b1;
    end
    if (rb_return) begin
      rb_hold_q    <= rd_data[35:18];
      rb_hold_last <= rb_returns_left == 18'd1;
    end
  end

  assign readback_active = rb_active;

  // ---------------------------------------------------------------------
  // clock crossings

  reset_sync u_bridge_rst (.clk(clk_sram), .arst(rst_bridge), .rst(bridge_in_reset));

  logic bridge_idle;

  always_ff @(posedge clk_bridge or posedge rst_bridge)
    if (rst_bridge) bridge_idle <= 1'b0;
    else            bridge_idle <= pkt_ready && !pkt_valid;

  cdc_sync u_wants (.clk(clk_sram), .rst(rst_store), .d(bridge_idle), .q(bridge_wants));

  // Last word of a frame packet taken by the bridge, as a toggle. It is
  // cleared by the store's reset only, so a report made just before a bridge
  // reset still arrives.
  logic store_in_reset_bridge;
  logic sent_toggle, sent_sync, sent_seen;

  reset_sync u_store_rst (.clk(clk_bridge), .arst(rst_store), .rst(store_in_reset_bridge));

  always_ff @(posedge clk_bridge or posedge store_in_reset_bridge)
    if (store_in_reset_bridge)                 sent_toggle <= 1'b0;
    else if (pkt_valid && pkt_ready && pkt_last) sent_toggle <= !sent_toggle;

  cdc_sync u_sent (.clk(clk_sram), .rst(rst_store), .d(sent_toggle), .q(sent_sync));

  always_ff @(posedge clk_sram or posedge rst_store)
    if (rst_store) sent_seen <= 1'b0;
    else           sent_seen <= sent_sync;

  assign packet_sent = sent_sync != sent_seen;

  // Tail report of the bridge's pads: tail_toggle is the parity of the frame
  // packets whose last word moved at the pins. It is read only when an abort
  // ends, after the bridge reset, and by then it has held still for longer
  // than the synchronizer needs (clock and reset plan, Crossings). A report
  // ahead of the packets counted as delivered is the move of the aborted
  // packet's last word. tail_home follows tail_taken in every cycle and adds
  // that move, so the abort's decision reads one register as before.
  logic tail_sync;

  cdc_sync u_tail (.clk(clk_sram), .rst(rst_store), .d(tail_toggle), .q(tail_sync));

  always_ff @(posedge clk_sram or posedge rst_store)
    if (rst_store) tail_home <= 1'b0;
    else           tail_home <= (tail_taken && !decide_read_start) || packet_sent || tail_sync != delivered;

`ifndef SYNTHESIS
  // The report must have held still over the edges that fed the decision,
  // from the one before the first synchronizer stage sampled it.
  logic tail_seen [4];

  always @(posedge clk_sram) begin
    tail_seen <= '{tail_toggle, tail_seen[0], tail_seen[1], tail_seen[2]};
    if (!rst_store && abort_end && read_done_issued && state[read_buffer] == READING && !tail_taken
        && (tail_seen[0] !== tail_toggle || tail_seen[1] !== tail_toggle || tail_seen[2] !== tail_toggle
            || tail_seen[3] !== tail_toggle))
      $error("frame_store: tail report read while it changed (%b %b %b %b %b)", tail_toggle,
             tail_seen[0], tail_seen[1], tail_seen[2], tail_seen[3]);
  end
`endif

  logic pkt_rd_valid;
  logic [32:0] pkt_rd_data;

  // room comes from the levels, so the full flags are left open
  /* verilator lint_off PINCONNECTEMPTY */
  store_fifo #(.WIDTH(33), .DEPTH_LOG2(PKT_DEPTH_LOG2), .OUT_REG(1'b1)) u_pkt (
    .wr_clk(clk_sram), .wr_rst(rst_store_pkt), .wr_en(pkt_push_q), .wr_data(pkt_push_word_q),
    .wr_full(), .wr_level(pkt_level),
    .rd_clk(clk_bridge), .rd_rst(rst_bridge), .rd_en(pkt_ready),
    .rd_data(pkt_rd_data), .rd_valid(pkt_rd_valid));

  assign pkt_valid = pkt_rd_valid;
  assign pkt_data  = pkt_rd_data[31:0];
  assign pkt_last  = pkt_rd_data[32];

  logic rbk_rd_valid;
  logic [32:0] rbk_rd_data;

  store_fifo #(.WIDTH(33), .DEPTH_LOG2(RBK_DEPTH_LOG2), .OUT_REG(1'b1)) u_rbk (
    .wr_clk(clk_sram), .wr_rst(rst_store_rbk), .wr_en(rbk_push_q), .wr_data(rbk_push_word_q),
    .wr_full(), .wr_level(rbk_level),
    .rd_clk(clk_bridge), .rd_rst(rst_bridge), .rd_en(rbk_ready),
    .rd_data(rbk_rd_data), .rd_valid(rbk_rd_valid));
  /* verilator lint_on PINCONNECTEMPTY */

  assign rbk_valid = rbk_rd_valid;
  assign rbk_data  = rbk_rd_data[31:0];
  assign rbk_last  = rbk_rd_data[32];

  hs_cdc #(.WIDTH(36)) u_rbq (
    .src_clk(clk_bridge), .src_rst(rst_bridge), .src_valid(rbq_valid), .src_ready(rbq_ready),
    .src_data({rbq_first, rbq_count}),
    .dst_clk(clk_sram), .dst_rst(rst_store), .dst_valid(rb_cdc_valid),
    .dst_ready(rb_cdc_ready), .dst_data(rb_cdc_data));

  // status
  assign buffer_state = {state[1], state[0]};

endmodule
