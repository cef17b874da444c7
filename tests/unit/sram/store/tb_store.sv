// Frame store unit test: acq_pack, frame_store and sram_ctrl on the SRAM model,
// fed by the sequencer and a datapath stand-in, or at the store's own port
`timescale 1ps/1ps

module tb_store;
  import rx_pkg::*;
  import host_pkg::*;

  parameter int FWD = 5000;
  parameter int CAP = 469;

  localparam int FOLD     = 3;
  localparam int T_DP     = 8333;
  localparam int T_SRAM   = 7500;
  localparam int T_BRIDGE = 10000;
  localparam int SLOT_PS  = 25000;

  // small frame of the message scenarios
  int transmits = 2;
  int samples   = 64;
  int weight    = 4;

  // ---------------------------------------------------------------------
  // clocks

  logic clk_dp = 0, clk_sram = 0, clk_sram_fwd = 0, clk_sram_cap = 0, clk_bridge = 0;
  initial forever begin #(T_DP / 2) clk_dp = 1; #(T_DP - T_DP / 2) clk_dp = 0; end
  always #(T_SRAM / 2) clk_sram = !clk_sram;
  // phases as free-running clocks, because an intra-assignment delay longer
  // than half a period loses edges in Verilator
  initial begin
    #(T_SRAM / 2 + FWD);
    forever begin clk_sram_fwd = 1; #(T_SRAM / 2); clk_sram_fwd = 0; #(T_SRAM / 2); end
  end
  initial begin
    #(T_SRAM / 2 + CAP);
    forever begin clk_sram_cap = 1; #(T_SRAM / 2); clk_sram_cap = 0; #(T_SRAM / 2); end
  end
  initial begin #2300; forever #(T_BRIDGE / 2) clk_bridge = !clk_bridge; end

  // resets, asserted at any time and released on an edge of their clock
  logic rst_all = 1, kick_sram = 0, kick_bridge = 0;
  logic rst_dp, rst_sram, rst_bridge;
  reset_sync u_rd (.clk(clk_dp),     .arst(rst_all),               .rst(rst_dp));
  reset_sync u_rs (.clk(clk_sram),   .arst(rst_all | kick_sram),   .rst(rst_sram));
  reset_sync u_rb (.clk(clk_bridge), .arst(rst_all | kick_bridge), .rst(rst_bridge));

  // slot grid
  logic [1:0] slot_phase = 0;
  int slot = 0;
  always @(posedge clk_dp) begin
    slot_phase <= (slot_phase == FOLD - 1) ? 2'd0 : slot_phase + 1'b1;
    if (slot_phase == FOLD - 1) slot <= slot + 1;
  end

  // ---------------------------------------------------------------------
  // sequencer and datapath stand-in

  cfg_t cfg;
  logic line_sync = 0, frame_sync = 0;
  logic line_start, frame_start, frame_first, frame_done, frame_cut;
  logic [5:0] line_tx;
  logic [3:0] frame_blanked;
  logic [31:0] frame_errors;
  logic seq_freeze, seq_unfreeze, scanning, seq_frozen, early_line, extra_line, short_frame;
  logic pipe_busy, acq_busy, acq_overflow, stand_busy;
  logic store_frozen;

  assign pipe_busy = stand_busy || acq_busy;

  sequencer #(.FOLD(FOLD)) u_seq (
    .clk_dp, .rst_dp, .line_sync, .frame_sync, .slot_phase, .cfg, .cfg_valid(1'b1), .pipe_busy,
    .live(4'hF), .delay_clamp(1'b0), .store_frozen, .rst_sram,
    .line_start, .line_tx, .frame_start, .frame_first, .frame_done,
    .frame_blanked, .frame_errors, .frame_cut, .freeze(seq_freeze), .unfreeze(seq_unfreeze),
    .scanning, .frozen(seq_frozen), .early_line, .extra_line, .short_frame);

  // data of acquisition frame a, line l, point m
  function automatic logic [7:0] pixel_value(int a, int l, int m);
    return 8'((a * 37 + l * 11 + m * 3 + (m * m) / 5) & 255);
  endfunction

  function automatic logic [17:0] i_value(int a, int l, int m);
    return 18'((a << 12) + (l << 6) + m - 5000);
  endfunction

  function automatic logic [17:0] q_value(int a, int l, int m);
    return 18'(~((a << 11) + (l << 7) + 3 * m));
  endfunction

  logic [3:0]       iq_valid = 0, pix_valid = 0;
  logic [3:0][9:0]  iq_index, pix_index;
  logic [3:0][17:0] iq_i, iq_q;
  logic [3:0][7:0]  pix;
  int acq_id = 0;            // acquisition frames started by the sequencer
  bit acq_first;

  // TB average model, applied as the pixels are sent
  int avg [256][1024];
  int frame_weight;

  task automatic model_pixel(int l, int m, int p);
    if (acq_first) avg[l][m] = p;
    else avg[l][m] = (avg[l][m] * (16 - frame_weight) + p * frame_weight + 8) >> 4;
  endtask

  // one line: a point every four slots, pixels eleven cycles behind
  int line_busy_left = 0;
  assign stand_busy = line_busy_left > 0;

  always @(posedge clk_dp) if (line_busy_left > 0) line_busy_left <= line_busy_left - 1;

  // the line of a frame start belongs to the frame that it starts
  always @(posedge clk_dp) if (line_start && !rst_dp) begin
    automatic int t = line_tx;
    automatic int a = frame_start ? acq_id + 1 : acq_id;
    line_busy_left <= (samples / 4) * 4 * FOLD + 12 * FOLD;
    fork
      send_line(a, t);
    join_none
  end

  task automatic send_line(int a, int t);
    repeat (2 * FOLD) @(posedge clk_dp);
    for (int m = 0; m < samples / 4; m++) begin
      @(posedge clk_dp);
      for (int b = 0; b < 4; b++) begin
        iq_valid[b] <= 1;
        iq_index[b] <= 10'(m);
        iq_i[b] <= i_value(a, 4 * t + b, m);
        iq_q[b] <= q_value(a, 4 * t + b, m);
      end
      @(posedge clk_dp) iq_valid <= 0;
      repeat (2) @(posedge clk_dp);
      for (int b = 0; b < 4; b++) begin
        pix_valid[b] <= 1;
        pix_index[b] <= 10'(m);
        pix[b] <= pixel_value(a, 4 * t + b, m);
        model_pixel(4 * t + b, m, pixel_value(a, 4 * t + b, m));
      end
      @(posedge clk_dp) pix_valid <= 0;
      repeat (4 * FOLD - 5) @(posedge clk_dp);
    end
  endtask

  // sequencer frame events
  typedef struct {
    int acq;
    bit first;
    int weight;
    int errors;
    int blanked;
  } done_frame_t;

  done_frame_t seq_done [$];
  int lost_until = -1;
  int n_short = 0, n_cut = 0, n_seq_done = 0, n_line = 0, last_tx = 0;
  bit seq_in_frame = 0;
  int snap_count = 0;
  int snapshots [$];   // queue of snapshot ids per completed frame, in order
  int snap_avg [64][32][64];  // snapshot id, line, word index of 4 pixels

  always @(posedge clk_dp) if (!rst_dp) begin
    if (frame_start) begin
      acq_id <= acq_id + 1;
      acq_first = frame_first || store_first_pending;
      frame_weight = int'(cfg.avg_weight) == 0 ? 16 : int'(cfg.avg_weight);
      seq_in_frame = 1;
    end
    if (line_start) begin
      n_line++;
      last_tx = line_tx;
    end
    if (frame_cut) begin
      n_cut++;
      seq_in_frame = 0;
    end
    if (short_frame) n_short++;
    if (frame_done) begin
      done_frame_t d;
      d.acq = acq_id; d.first = acq_first; d.weight = frame_weight;
      d.errors = frame_errors; d.blanked = frame_blanked;
      n_seq_done++;
      seq_in_frame = 0;
      // a frame that a clk_sram reset cut never completes in the store
      if (d.acq > lost_until) begin
        seq_done.push_back(d);
        take_snapshot();
      end
    end
  end

  task automatic take_snapshot();
    int id = snap_count % 64;
    for (int l = 0; l < 4 * transmits && l < 32; l++)
      for (int w = 0; w < samples / 16 && w < 64; w++)
        snap_avg[id][l][w] = avg[l][4 * w] | avg[l][4 * w + 1] << 8 | avg[l][4 * w + 2] << 16 |
                             avg[l][4 * w + 3] << 24;
    snapshots.push_back(snap_count);
    snap_count++;
  endtask

  // ---------------------------------------------------------------------
  // acquisition packer, or words driven at the store's port

  logic      pack_valid, pack_ready;
  acq_word_t pack_word;

  acq_pack #(.FOLD(FOLD)) u_acq (
    .clk_dp, .rst_dp, .cfg, .iq_valid, .iq_index, .iq_i, .iq_q, .pix_valid, .pix_index, .pix,
    .line_tx, .frame_start, .frame_first, .frame_done, .frame_blanked, .frame_errors,
    .frame_cut, .freeze(seq_freeze), .unfreeze(seq_unfreeze), .busy(acq_busy),
    .overflow(acq_overflow), .clk_sram, .rst_sram, .acq_valid(pack_valid),
    .acq_word(pack_word), .acq_ready(pack_ready));

  bit        direct = 0;
  logic      drive_valid = 0;
  acq_word_t drive_word;
  logic      acq_valid, acq_ready;
  acq_word_t acq_word;

  assign acq_valid  = direct ? drive_valid : pack_valid;
  assign acq_word   = direct ? drive_word : pack_word;
  assign pack_ready = direct ? 1'b0 : acq_ready;

  // ---------------------------------------------------------------------
  // frame store, controller and SRAM

  logic rst_store, rst_store_pkt, rst_store_rbk;
  logic cmd_valid, cmd_write, rd_valid;
  logic [19:0] cmd_addr;
  logic [35:0] cmd_wdata, rd_data;
  logic [1:0] cmd_tag, rd_tag;
  logic sram_clk, sram_ce_n, sram_we_n;
  logic [19:0] sram_a;
  logic [35:0] sram_dq_o, sram_dq_t, sram_dq_i;
  wire  [35:0] sram_dq;
  int model_errors, model_writes, model_reads;

  for (genvar i = 0; i < 36; i++) begin : g_pad
    assign sram_dq[i] = sram_dq_t[i] ? 1'bz : sram_dq_o[i];
  end
  assign sram_dq_i = sram_dq;

  logic pkt_valid, pkt_last, pkt_ready;
  logic [31:0] pkt_data;
  logic rbq_valid = 0, rbq_ready;
  logic [17:0] rbq_first = 0, rbq_count = 0;
  logic rbk_valid, rbk_last, rbk_ready;
  logic [31:0] rbk_data;
  logic iq_capture, iq_kept_valid, readback_active;
  logic [31:0] frame_count, dropped_count;
  logic [3:0] buffer_state;

  frame_store u_store (
    .clk_sram, .rst_store, .rst_store_pkt, .rst_store_rbk, .acq_valid, .acq_word, .acq_ready,
    .cmd_valid, .cmd_write, .cmd_addr, .cmd_wdata, .cmd_tag, .rd_valid, .rd_tag, .rd_data,
    .clk_bridge, .rst_bridge, .pkt_valid, .pkt_data, .pkt_last, .pkt_ready,
    .tail_toggle, .rbq_valid, .rbq_ready, .rbq_first, .rbq_count, .rbk_valid, .rbk_data, .rbk_last, .rbk_ready,
    .frozen(store_frozen), .frame_count, .dropped_count, .buffer_state, .iq_capture,
    .iq_kept_valid, .readback_active);

  sram_ctrl #(.PADS(0)) u_ctrl (
    .clk_sram, .clk_sram_fwd, .clk_sram_cap, .rst_sram, .rst_store, .rst_store_pkt, .rst_store_rbk,
    .cmd_valid, .cmd_write, .cmd_addr, .cmd_wdata, .cmd_tag, .rd_valid, .rd_tag, .rd_data,
    .sram_clk, .sram_ce_n, .sram_we_n, .sram_a, .sram_dq_o, .sram_dq_t, .sram_dq_i);

  sram_model #(.SEED(11)) u_sram (
    .clk(sram_clk), .ce_n(sram_ce_n), .we_n(sram_we_n), .addr(sram_a), .dq(sram_dq),
    .errors(model_errors), .writes(model_writes), .reads(model_reads));

  // ---------------------------------------------------------------------
  // checks

  int checks = 0;
  int failures = 0;
  string flip;
  string test;

  task automatic eq(input string name, input longint got, input longint want);
    bit pass = (got == want);
    checks++;
    if (flip == name) pass = !pass;
    if (!pass) begin
      failures++;
      $display("CHECK FAIL %s: got %0d (%0h), want %s%0d (%0h) (t=%0t)", name, got, got,
               flip == name ? "not " : "", want, want, $time);
    end
  endtask

  task automatic ok(input string name, input bit cond);
    eq(name, longint'(cond), 1);
  endtask

  // ---------------------------------------------------------------------
  // SRAM pins and ownership, sampled at every clk_sram edge

  typedef enum logic [1:0] {FREE, WRITING, FULL, READING} buf_state_e;

  function automatic buf_state_e state_of(input int b);
    return buf_state_e'(buffer_state[2 * b +: 2]);
  endfunction

  longint step = 0;
  // buffer states of the last four steps, newest first
  logic [3:0] state_hist [4];
  int own_violations = 0;
  int write_outside = 0;
  int read_outside = 0;
  int iq_kept_writes = 0;
  int frozen_writes = 0;
  int bridge_reads = 0;
  longint bridge_read_steps [$];
  int pending_write_check [$];    // buffer of each write, checked over three steps
  longint pending_write_step [$];
  bit monitor_on = 1;

  // last pin command and DQ step of each ping-pong offset, for the scenarios
  longint pp_write_step [int];
  longint first_cmd_step [int];
  int     pp_write_buffer [int];
  longint state_change_step [2][$];
  buf_state_e state_change_to [2][$];
  logic [3:0] state_prev = 0;

  function automatic int region_buffer(input logic [19:0] a);
    if (a >= 20'h10000 && a < 20'h20000) return 0;
    if (a >= 20'h20000 && a < 20'h30000) return 1;
    return -1;
  endfunction

  longint last_rb_read_step = 0;
  longint frozen_fall_step = 0;

  logic [3:0] reset_hist = '1;

  always @(posedge clk_sram) begin
    step <= step + 1;
    if (frozen_seen && !store_frozen) frozen_fall_step = step;
    // writes in flight at a reset land after the table has been reset
    reset_hist = {reset_hist[2:0], rst_store || rst_sram || kick_sram};
    state_hist[3] = state_hist[2];
    state_hist[2] = state_hist[1];
    state_hist[1] = state_hist[0];
    state_hist[0] = buffer_state;

    if (!rst_all && monitor_on) begin
      // at most one writer and one reader
      if (state_of(0) == WRITING && state_of(1) == WRITING) own_violations++;
      if (state_of(0) == READING && state_of(1) == READING) own_violations++;

      for (int b = 0; b < 2; b++)
        if (buffer_state[2 * b +: 2] != state_prev[2 * b +: 2]) begin
          state_change_step[b].push_back(step);
          state_change_to[b].push_back(state_of(b));
        end
      state_prev = buffer_state;

      // pins of SRAM cycle n, as the SRAM sees them
      if (!sram_ce_n) begin
        automatic int b = region_buffer(sram_a);
        automatic int offset = int'(sram_a[15:0]);
        if (!sram_we_n) begin
          if (store_frozen) frozen_writes++;
          if (b >= 0) begin
            pending_write_check.push_back(b);
            pending_write_step.push_back(step);
            pp_write_step[offset] = step + 2;
            pp_write_buffer[offset] = b;
          end
          if (sram_a >= 20'h40000 && sram_a < 20'hC0000 && iq_kept_valid &&
              sram_a[19:18] != {iq_capture, !iq_capture}) iq_kept_writes++;
        end else if (b >= 0) begin
          bridge_reads++;
          bridge_read_steps.push_back(step);
          // a read on the pins was commanded a cycle earlier, and a read end may
          // follow the last read command at once (rule 15)
          if (state_hist[1][2 * b +: 2] != READING) begin
            read_outside++;
            if (read_outside < 5) $display("ERROR %0t read of buffer %0d in state %0d", $time, b, state_hist[1][2 * b +: 2]);
          end
        end
        if (sram_a < 20'h10000 && !first_cmd_step.exists(offset)) first_cmd_step[offset] = step;
        if (sram_we_n && sram_a >= 20'h40000) last_rb_read_step = step;
      end

      // a write must find its buffer WRITING from the pins until its data lands
      while (pending_write_step.size() != 0 && pending_write_step[0] + 2 <= step) begin
        automatic int b = pending_write_check.pop_front();
        void'(pending_write_step.pop_front());
        if (reset_hist == '0) for (int k = 0; k < 4; k++)
          if (state_hist[k][2 * b +: 2] != WRITING) begin
            write_outside++;
            if (write_outside < 5)
              $display("ERROR %0t write to buffer %0d lands in state %0d", $time, b, state_hist[k][2 * b +: 2]);
            break;
          end
      end
    end
  end

  // deselect around the store reset, and the cycles of the reset sequence
  // counted from the first edge that sees rst_sram
  int deselect_errors = 0;
  int reset_early = 0;
  logic [2:0] ce_hist = '1;
  logic rst_store_seen = 0;
  longint request_edge = -1;
  longint store_reset_edges [$];
  int deselect_first [$];
  int deselect_second [$];
  logic rst_sram_seen = 0;
  always @(posedge clk_sram) begin
    rst_sram_seen <= rst_sram;
    if (rst_sram && !rst_sram_seen && !rst_store) begin
      request_edge = step;
      deselect_first.push_back(0);
      deselect_second.push_back(0);
    end
    if (request_edge >= 0 && sram_ce_n && step - request_edge == 4) deselect_first[deselect_first.size() - 1] = 1;
    if (request_edge >= 0 && sram_ce_n && step - request_edge == 5) deselect_second[deselect_second.size() - 1] = 1;
    if (rst_store && !rst_store_seen && request_edge >= 0) store_reset_edges.push_back(step - request_edge);
    if ($test$plusargs("trace_reset") && (rst_sram || rst_store || kick_sram))
      $display("%0t kick %b rst_sram %b rst_store %b ce_n %b we_n %b a %05h cmd_valid %b", $time, kick_sram,
               rst_sram, rst_store, sram_ce_n, sram_we_n, sram_a, cmd_valid);
    ce_hist <= {ce_hist[1:0], sram_ce_n};
    rst_store_seen <= rst_store;
    if (rst_store && !sram_ce_n) begin
      deselect_errors++;
      if (deselect_errors < 5) $display("ERROR %0t SRAM selected while the store is in reset", $time);
    end
    if (rst_store && !rst_store_seen && ce_hist[1:0] != 2'b11) reset_early++;
  end

  // highest write-side level of the acquisition FIFO
  int acq_level_max = 0;
  always @(posedge clk_dp) if (!rst_dp && int'(u_acq.wr_level) > acq_level_max) acq_level_max = int'(u_acq.wr_level);

  // the store takes no acquisition word while it is in reset
  int acq_in_reset = 0;
  always @(posedge clk_sram) if (rst_store && acq_valid && acq_ready && !direct) acq_in_reset++;

  // first-frame flag of the store: set at reset and at unfreeze, cleared by a completed frame
  bit store_first_pending = 1;
  logic frozen_seen = 0;
  logic [31:0] count_seen = 0;
  int frozen_rise = 0;
  always @(posedge clk_sram) begin
    frozen_seen <= store_frozen;
    count_seen  <= frame_count;
    if (rst_store) store_first_pending = 1;
    else begin
      if (frame_count != count_seen) store_first_pending = 0;
      if (frozen_seen && !store_frozen) store_first_pending = 1;
      if (!frozen_seen && store_frozen) frozen_rise++;
    end
  end

  // completed frames at the store, numbered: snapshot and frame record
  done_frame_t numbered [int];
  int numbered_snap [int];
  int acq_of_number [int];
  int buffer_number [2] = '{-1, -1};
  int writing_buffer = -1;
  always @(posedge clk_sram) begin
    if (rst_store) writing_buffer = -1;
    else begin
      if (frame_count != count_seen && frame_count != 0) begin
        if (seq_done.size() != 0) begin
          numbered[frame_count] = seq_done.pop_front();
          numbered_snap[frame_count] = snapshots.pop_front();
          acq_of_number[frame_count] = numbered[frame_count].acq;
        end
        if (writing_buffer >= 0) buffer_number[writing_buffer] = frame_count;
      end
      for (int b = 0; b < 2; b++) if (state_of(b) == WRITING) writing_buffer = b;
    end
  end

  // ---------------------------------------------------------------------
  // bridge side: frame packet reader

  int  reader_mode = 0;        // 0 idle, 1 one packet, 2 every packet
  int  reader_gap = 0;         // cycles between words inside a packet
  bit  in_packet = 0;
  int  gap_left = 0;
  logic [31:0] packet [$];
  logic [31:0] packets_done [$][$];
  int  packet_count = 0;
  time header_time = 0, last_word_time = 0;
  time packet_start_times [$], packet_end_times [$];

  // With hold_last the reader leaves the packet's last word in the FIFO.
  bit  hold_last = 0;

  assign pkt_ready = !rst_bridge && (in_packet ? (gap_left == 0 && !(hold_last && pkt_last))
                                               : (reader_mode != 0 && !pkt_valid));

  // Tail report of the bridge's pads: the last word moves as the reader takes
  // it, unless a test sets the pad levels itself.
  logic tail_toggle = 0;
  bit   pads_by_test = 0;

  always @(posedge clk_bridge or posedge rst_sram)
    if (rst_sram) tail_toggle <= 0;
    else if (!pads_by_test && !rst_bridge && pkt_valid && pkt_ready && pkt_last) tail_toggle <= !tail_toggle;

  always @(posedge clk_bridge)
    if (rst_bridge || rst_store) begin
      in_packet <= 0;
      gap_left  <= 0;
      packet.delete();
    end else begin
      if (!in_packet && pkt_valid) begin
        in_packet <= 1;
        if (reader_mode == 1) reader_mode <= 0;
      end
      if (in_packet && gap_left > 0) gap_left <= gap_left - 1;
      if (in_packet && pkt_valid && pkt_ready) begin
        if (packet.size() == 0) header_time = $time;
        packet.push_back(pkt_data);
        gap_left <= reader_gap;
        if (pkt_last) begin
          packets_done.push_back(packet);
          packet_start_times.push_back(header_time);
          packet_end_times.push_back($time);
          packet.delete();
          packet_count++;
          in_packet <= 0;
        end
      end
    end

  // the expected packet of frame number k
  int packet_errors = 0;

  task automatic check_packet(input string name, input logic [31:0] p [$], input int dropped = -1);
    int k, snap, len;
    done_frame_t d;
    len = 7 + transmits * samples / 4;
    eq({name, " length"}, p.size(), len + 1);
    if (p.size() != len + 1) return;
    eq({name, " header"}, p[0], {8'hA5, 4'h1, 20'(len)});
    k = int'(p[1]);
    ok($sformatf("%s frame %0d known", name, k), numbered.exists(k));
    if (!numbered.exists(k)) return;
    d = numbered[k];
    snap = numbered_snap[k] % 64;
    if (dropped >= 0) eq({name, " dropped count"}, p[2], dropped);
    eq({name, " blanked"}, p[3], d.blanked);
    eq({name, " errors"}, p[4], d.errors);
    eq({name, " geometry"}, p[5], {12'h0, 7'(transmits), 13'(samples)});
    eq({name, " averaging word"}, p[6], {23'h0, d.first, 3'b000, 5'(d.weight)});
    eq({name, " reserved"}, p[7], 0);
    begin
      int bad = 0;
      for (int l = 0; l < 4 * transmits; l++)
        for (int w = 0; w < samples / 16; w++)
          if (p[8 + l * (samples / 16) + w] != 32'(snap_avg[snap][l][w])) begin
            bad++;
            if (bad < 4) $display("%s frame %0d line %0d word %0d is %08h, want %08h", name, k, l, w,
                                  p[8 + l * (samples / 16) + w], snap_avg[snap][l][w]);
          end
      eq($sformatf("%s frame %0d pixels", name, k), bad, 0);
    end
  endtask

  // ---------------------------------------------------------------------
  // bridge side: readback

  logic [31:0] rb_words [$];
  bit rb_reading = 0;
  bit rb_done = 0;
  assign rbk_ready = rb_reading && !rst_bridge;

  always @(posedge clk_bridge)
    if ($test$plusargs("trace_rb") && (rbq_valid || rbk_valid))
      $display("%0t rbq %b/%b rbk %b/%b %08h last %b rst_store %b rst_bridge %b", $time, rbq_valid, rbq_ready,
               rbk_valid, rbk_ready, rbk_data, rbk_last, rst_store, rst_bridge);

  always @(posedge clk_bridge)
    if (rbk_valid && rbk_ready) begin
      rb_words.push_back(rbk_data);
      if (rbk_last) rb_done = 1;
    end

  task automatic bridge_cycles(input int n);
    repeat (n) @(posedge clk_bridge);
  endtask

  task automatic dp_slots(input int n);
    repeat (n * FOLD) @(posedge clk_dp);
  endtask

  task automatic sram_cycles(input int n);
    repeat (n) @(posedge clk_sram);
  endtask

  // Handshakes are decided in the middle of the cycle, where ready is
  // settled, and take effect at the next edge.
  int rbq_taken_in_reset = 0;

  task automatic readback_request(input int first, input int count, input bit hold_in_reset = 0);
    rb_words.delete();
    rb_done = 0;
    @(negedge clk_bridge);
    rbq_valid = 1;
    rbq_first = 18'(first);
    rbq_count = 18'(count);
    forever begin
      #1;
      if (rbq_ready && (rst_store || rst_sram)) rbq_taken_in_reset++;
      if (rbq_ready) break;
      @(negedge clk_bridge);
    end
    @(posedge clk_bridge);
    #1 rbq_valid = 0;
  endtask

  // the status word, without reading the data behind it
  task automatic readback_status(output int status);
    int waited = 0;
    rb_reading = 1;
    while (rb_words.size() == 0 && waited < 5000) begin
      @(posedge clk_bridge);
      waited++;
    end
    rb_reading = 0;
    status = rb_words.size() != 0 ? int'(rb_words[0]) : -1;
  endtask

  task automatic readback_rest();
    int waited = 0;
    rb_reading = 1;
    while (!rb_done && waited < 200000) begin
      @(posedge clk_bridge);
      waited++;
    end
    rb_reading = 0;
  endtask

  // readback words of points first.. against frame number k and the kept buffer
  task automatic check_readback_data(input string name, input int first, input int count, input int k);
    int bad = 0, bad_sram = 0;
    int a;
    logic [35:0] word;
    eq({name, " readback words"}, rb_words.size(), 1 + 2 * count);
    if (rb_words.size() != 1 + 2 * count) return;
    ok({name, " frame known"}, acq_of_number.exists(k));
    a = acq_of_number.exists(k) ? acq_of_number[k] : -1;
    for (int n = 0; n < count; n++) begin
      int point = first + n;
      int l = point / 1024, m = point % 1024;
      word = u_sram.peek({!iq_capture, iq_capture, 18'(point)});
      if (rb_words[1 + 2 * n] != 32'(signed'(word[17:0])) ||
          rb_words[2 + 2 * n] != 32'(signed'(word[35:18]))) bad_sram++;
      if (l < 4 * transmits && m < samples / 4 &&
          (rb_words[1 + 2 * n] != 32'(signed'(i_value(a, l, m))) ||
           rb_words[2 + 2 * n] != 32'(signed'(q_value(a, l, m))))) begin
        bad++;
        if (bad < 4) $display("%s point %0d: %08h %08h, want frame %0d (acquisition %0d)", name, point,
                              rb_words[1 + 2 * n], rb_words[2 + 2 * n], k, a);
      end
    end
    eq($sformatf("%s readback of frame %0d", name, k), bad, 0);
    eq({name, " readback equals the kept buffer"}, bad_sram, 0);
  endtask

  // ---------------------------------------------------------------------
  // line and frame syncs

  int latency_slots = 24;
  int line_period = 100;

  task automatic launch(input bit with_frame);
    @(posedge clk_dp iff slot_phase == FOLD - 1);
    fork
      begin
        #(1500);
        line_sync  = 1;
        frame_sync = with_frame;
        #(SLOT_PS);
        line_sync  = 0;
        frame_sync = 0;
      end
    join_none
  endtask

  // a line sync, and the time for its line to reach the store
  task automatic line_and_wait(input bit with_frame);
    launch(with_frame);
    dp_slots(line_period);
  endtask

  task automatic settle();
    dp_slots(latency_slots + 12);
    while (pipe_busy) @(posedge clk_dp);
    sram_cycles(200);
  endtask

  // one whole frame
  task automatic whole_frame();
    line_and_wait(1);
    for (int t = 1; t < transmits; t++) line_and_wait(0);
    settle();
  endtask

  task automatic configure();
    cfg = '0;
    cfg.transmits_per_frame = 7'(transmits);
    cfg.samples_per_line    = 13'(samples);
    cfg.avg_weight          = 5'(weight);
    cfg.conv_latency        = 5'd16;
  endtask

  // ---------------------------------------------------------------------
  // words at the store's port, by clk_sram cycle

  acq_word_t drive_queue [$];
  int        drive_taken = 0;
  longint    drive_taken_step [$];

  always @(posedge clk_sram)
    if (direct) begin
      if (drive_valid && acq_ready) begin
        void'(drive_queue.pop_front());
        drive_taken++;
        drive_taken_step.push_back(step);
      end
      drive_valid <= 0;
    end

  // present the queue head after every edge
  always @(posedge clk_sram) if (direct) begin
    #1;
    drive_valid = drive_queue.size() != 0;
    if (drive_queue.size() != 0) drive_word = drive_queue[0];
  end

  function automatic acq_word_t word_start(input bit first, input int t, input int n, input int w);
    acq_word_t x = '0;
    x.kind = ACQ_FRAME_START;
    x.data = {7'(t), 13'(n), 7'h00, 5'(w), 3'b000, first};
    return x;
  endfunction

  function automatic acq_word_t word_marker(input acq_kind_e kind);
    acq_word_t x = '0;
    x.kind = kind;
    return x;
  endfunction

  function automatic logic [31:0] pixel_word(int a, int l, int w);
    return {pixel_value(a, l, 4 * w + 3), pixel_value(a, l, 4 * w + 2), pixel_value(a, l, 4 * w + 1),
            pixel_value(a, l, 4 * w)};
  endfunction

  function automatic acq_word_t word_pixel(input int a, input int l, input int w);
    acq_word_t x = '0;
    x.kind = ACQ_PIXEL;
    x.line = 8'(l);
    x.index = 10'(w);
    x.data = {4'h0, pixel_word(a, l, w)};
    return x;
  endfunction

  function automatic acq_word_t word_iq(input int a, input int l, input int m);
    acq_word_t x = '0;
    x.kind = ACQ_IQ;
    x.line = 8'(l);
    x.index = 10'(m);
    x.data = {q_value(a, l, m), i_value(a, l, m)};
    return x;
  endfunction

  `include "store_tests.svh"

  initial begin
    if (!$value$plusargs("flip=%s", flip)) flip = "";
    if (!$value$plusargs("test=%s", test)) test = "own";
    configure();
    #100000;
    rst_all = 0;
    #200000;

    case (test)
      "own":          run_ownership();
      "drain":        run_reset_drain(0);
      "reset_timing": run_reset_drain(1);
      "cap":          run_bridge_cap();
      "iq_kept":      run_iq_kept();
      "slow_reader":  run_slow_reader();
      "sram_reset":   run_sram_reset();
      "bridge_reset": run_bridge_reset(0);
      "bridge_reset_tail": run_bridge_reset(1);
      "bridge_reset_readback": run_bridge_reset_readback();
      "bridge_reset_pins": run_bridge_reset_pins();
      default: begin
        failures++;
        $display("ERROR unknown test %s", test);
      end
    endcase

    eq("SRAM model errors", model_errors, 0);
    eq("acquisition overflow outside resets", overflow_count, 0);
    $display("tb_store %s: %0d SRAM writes, %0d reads, %0d packets, %0d frames done",
             test, model_writes, model_reads, packet_count, n_seq_done);
    if (failures == 0) $display("RESULT PASS checks=%0d", checks);
    else               $display("RESULT FAIL checks=%0d failures=%0d", checks, failures);
    $finish;
  end

  // the packer's FIFO drops words while either side is in reset and a few cycles after
  int overflow_count = 0;
  int reset_window = 0;
  always @(posedge clk_dp) begin
    if (rst_sram) reset_window <= 20;
    else if (reset_window > 0) reset_window <= reset_window - 1;
    if (acq_overflow && !rst_sram && reset_window == 0 && !direct) overflow_count++;
  end

  initial begin
    int limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 8000;
    #(longint'(limit_us) * 1000000);
    $display("RESULT FAIL time limit of %0d us", limit_us);
    $finish;
  end

endmodule
