// Host side of the USB FIFO bridge. The parser takes one command at a time
// and queues exactly one reply for it, so replies leave in command order.
// Register commands wait for the control domain's answer, table loads stream
// into the datapath's table FIFO, and readback requests go to the frame store,
// whose reply stream is framed here. The output multiplexer sends whole
// packets only and lets a waiting reply go ahead of the next frame packet.
module bridge
  import rx_pkg::table_write_t, rx_pkg::TBL_DELAY, rx_pkg::TBL_APOD, rx_pkg::TBL_BPF, rx_pkg::TBL_COS, rx_pkg::TBL_SIN, rx_pkg::TBL_LPF, rx_pkg::TBL_ALL_BEAMS;
  import host_pkg::*;
#(
  parameter int BURST    = 128,
  parameter int RQ_DEPTH = 4
) (
  input  logic         clk_bridge,
  input  logic         rst_bridge,
  input  logic         rst_pins,    // copies of rst_bridge for the pin engine
  input  logic         rst_far,     // and its bottom-edge groups

  inout  wire  [31:0]  usb_data,
  input  logic         usb_txe_n,
  input  logic         usb_rxf_n,
  output logic         usb_wr_n,
  output logic         usb_rd_n,
  output logic         usb_oe_n,

  // register requests, clk_ctrl side
  input  logic         clk_ctrl,
  input  logic         rst_ctrl,
  output logic         reg_req_valid,
  input  logic         reg_req_ready,
  output reg_req_t     reg_req,
  input  logic         reg_rsp_valid,
  output logic         reg_rsp_ready,
  input  reg_rsp_t     reg_rsp,

  // table writes into the table loader
  output logic         tw_valid,
  input  logic         tw_ready,
  output table_write_t tw_data,
  input  logic         tw_empty,
  input  logic         scanning,

  // readback requests and replies, frame packets
  input  logic         rst_sram,
  output logic         rbq_valid,
  input  logic         rbq_ready,
  output logic [17:0]  rbq_first,
  output logic [17:0]  rbq_count,
  input  logic         rbk_valid,
  output logic         rbk_ready,
  input  logic [31:0]  rbk_data,
  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [31:0]  pkt_data,
  input  logic         pkt_last,

  // moves of frame packets' last words at the pins, for the frame store
  input  logic         usb_clk_pin,
  output logic         tail_toggle,

  output logic         bad_packet
);

  // pins
  logic        rx_valid, rx_ready;
  logic [31:0] rx_data;
  logic        tx_valid, tx_ready;
  logic [31:0] tx_data;
  logic        tx_last;
  logic        tx_idle;
  logic        sram_in_reset;
  logic        sram_in_reset_tail;

  bridge_phy #(.BURST(BURST)) u_phy (
    .clk(clk_bridge), .rst(rst_pins), .rst_far, .rst_tail(sram_in_reset_tail),
    .usb_data, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .rx_valid, .rx_ready, .rx_data,
    .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_idle,
    .clk_pin(usb_clk_pin), .tail_toggle);

  // crossings
  logic     creq_valid, creq_ready;
  reg_req_t creq;
  logic     crsp_valid, crsp_ready;
  reg_rsp_t crsp;

  hs_cdc #(.WIDTH($bits(reg_req_t))) u_reg_req (
    .src_clk(clk_bridge), .src_rst(rst_bridge),
    .src_valid(creq_valid), .src_ready(creq_ready), .src_data(creq),
    .dst_clk(clk_ctrl), .dst_rst(rst_ctrl),
    .dst_valid(reg_req_valid), .dst_ready(reg_req_ready), .dst_data(reg_req));

  hs_cdc #(.WIDTH($bits(reg_rsp_t))) u_reg_rsp (
    .src_clk(clk_ctrl), .src_rst(rst_ctrl),
    .src_valid(reg_rsp_valid), .src_ready(reg_rsp_ready), .src_data(reg_rsp),
    .dst_clk(clk_bridge), .dst_rst(rst_bridge),
    .dst_valid(crsp_valid), .dst_ready(crsp_ready), .dst_data(crsp));

  logic scanning_sync;
  logic ctrl_in_reset;

  cdc_sync u_scanning (.clk(clk_bridge), .rst(rst_bridge), .d(scanning), .q(scanning_sync));
  reset_sync u_ctrl_rst (.clk(clk_bridge), .arst(rst_ctrl), .rst(ctrl_in_reset));
  // the copy is the tail report's asynchronous reset in the pin engine
  reset_sync #(.COPIES(2)) u_sram_rst (
    .clk(clk_bridge), .arst(rst_sram), .rst({sram_in_reset_tail, sram_in_reset}));

  // reply queue
  typedef enum logic [1:0] {
    Q_RESPONSE, Q_READBACK, Q_READBACK_LOCAL
  } reply_kind_e;

  typedef struct packed {
    reply_kind_e kind;
    logic [7:0]  status;
    logic [3:0]  kind_type;
    logic [15:0] addr;
    logic [31:0] data;
  } reply_t;

  localparam int RQ_W = $clog2(RQ_DEPTH);

  reply_t          rq_mem [RQ_DEPTH];
  logic [RQ_W-1:0] rq_wr_ptr, rq_rd_ptr;
  logic [RQ_W:0]   rq_count;
  logic            rq_push, rq_pop;
  reply_t          rq_in;
  reply_t          rq_head;

  logic            rq_push_q;
  reply_t          rq_in_q;

  // Entries are written one cycle after the parser decides, so one place is
  // kept free for the entry in flight.
  wire rq_space = (rq_count < (RQ_W+1)'(RQ_DEPTH - 1));
  wire rq_any   = (rq_count != '0);

  always_ff @(posedge clk_bridge) begin
    rq_in_q <= rq_in;
    if (rq_push_q) rq_mem[rq_wr_ptr] <= rq_in_q;
  end

  always_ff @(posedge clk_bridge or posedge rst_bridge)
    if (rst_bridge) begin
      rq_push_q <= 1'b0;
      rq_wr_ptr <= '0;
      rq_rd_ptr <= '0;
      rq_count  <= '0;
    end else begin
      rq_push_q <= rq_push;
      if (rq_push_q) rq_wr_ptr <= rq_wr_ptr + 1'b1;
      if (rq_pop)    rq_rd_ptr <= rq_rd_ptr + 1'b1;
      rq_count <= rq_count + (RQ_W+1)'(rq_push_q) - (RQ_W+1)'(rq_pop);
    end

  assign rq_head = rq_mem[rq_rd_ptr];

  // command parser
  typedef enum logic [3:0] {
    P_HEADER, P_ADDR, P_DATA, P_REG_SEND, P_REG_WAIT, P_SELECT, P_START, P_LOAD_WAIT,
    P_LOAD_CHECK, P_LOAD, P_DRAIN, P_FIRST, P_COUNT, P_RB_WAIT, P_RB_CHECK, P_RB_SEND
  } parse_state_e;

  parse_state_e pstate;
  logic [3:0]   ptype;
  logic [19:0]  plength;
  logic [15:0]  paddr;
  logic [31:0]  pdata;
  logic         resync;
  logic         scan_shadow;
  logic         load_refused;
  logic [7:0]   load_select;
  logic [31:0]  load_start;
  logic [7:0]   load_status;
  logic [13:0]  load_addr;
  logic [14:0]  load_left;
  logic [17:0]  rb_first;
  logic         rb_first_bad;
  logic         rb_busy;
  logic         rb_done;

  // parser input register
  logic        in_valid;
  logic [31:0] in_data;
  logic        take;

  wire pop = in_valid && take;

  // Only the load state's take depends on the table FIFO, so the other
  // states use their own pop and keep its full flag out of the parser
  // register enables.
  wire header_pop = in_valid && rq_space;

  // Receive skid. The receive FIFO pops on a registered ready, so no parser
  // decision reaches its pointers beside the top pads; through take and
  // rx_ready they missed clk_bridge by up to 1.14 ns at grade 7. A word that
  // the FIFO gives while the input register holds waits in the skid, and the
  // FIFO stops until the skid has moved on. The input register sees the same
  // words in the same cycles as with a combinational ready.
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_header_ok;

  wire in_free = !in_valid || pop;
  wire push    = rx_valid && rx_ready;

  assign rx_ready = !skid_valid;

  always_ff @(posedge clk_bridge or posedge rst_bridge)
    if (rst_bridge) begin
      in_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (in_free) in_valid <= skid_valid || push;
      skid_valid <= skid_valid ? !in_free : (push && !in_free);
    end

  // header check, made as the word enters the input register
  function automatic logic header_valid(input logic [31:0] word);
    logic ok;
    unique case (word[23:20])
      CMD_REG_WRITE: ok = (word[19:0] == 20'd2);
      CMD_REG_READ:  ok = (word[19:0] == 20'd1);
      CMD_TABLE:     ok = (word[19:0] >= 20'd3) && (word[19:0] <= 20'(TABLE_MAX_LENGTH));
      CMD_READBACK:  ok = (word[19:0] == 20'd2);
      default:       ok = 1'b0;
    endcase
    return ok && (word[31:24] == SYNC_HOST);
  endfunction

  // The input register's flag is kept as two registers and a select, so the
  // FIFO read into the check ends at a register whose enable is in_free
  // alone. With the select in front of it the path missed clk_bridge by up
  // to 0.61 ns at grade 7 (runs/pnr-spread-g7-12.md).
  logic header_ok_rx, header_ok_skid, header_from_skid;
  logic header_ok;

  always_ff @(posedge clk_bridge) begin
    if (!skid_valid) begin
      skid_data      <= rx_data;
      skid_header_ok <= header_valid(rx_data);
    end
    if (in_free) begin
      in_data          <= skid_valid ? skid_data : rx_data;
      header_from_skid <= skid_valid;
      header_ok_skid   <= skid_header_ok;
      header_ok_rx     <= header_valid(rx_data);
    end
  end

  assign header_ok = header_from_skid ? header_ok_skid : header_ok_rx;

`ifndef SYNTHESIS
  // the skid fills only behind a held input word
  always @(posedge clk_bridge)
    if (!rst_bridge && skid_valid && !in_valid)
      $error("bridge: skid word without an input word");
`endif

  wire [3:0]  h_type   = in_data[23:20];
  wire [19:0] h_length = in_data[19:0];

  // Table size and beam check of the select word, registered with it, so
  // the range check starts from registers (grade 7, spread of f0a4524).
  logic [14:0] table_size;
  logic        beam_ok;

  function automatic logic [14:0] size_of(input logic [3:0] table_id);
    unique case (table_id)
      TBL_DELAY: return 15'd16384;
      TBL_APOD:  return 15'd1024;
      TBL_BPF:   return 15'd12;
      TBL_COS:   return 15'd512;
      TBL_SIN:   return 15'd512;
      TBL_LPF:   return 15'd24;
      default:   return 15'd0;
    endcase
  endfunction
  // the word count is registered, since plength settles at the header
  logic [14:0] load_n;

  always_ff @(posedge clk_bridge) load_n <= 15'(plength - 20'd2);

  // Each range check takes two registered stages. The end address add and
  // the start or count compare are loaded from the input register in every
  // cycle of the start or count state, so the last load is the word taken.
  // The end compare runs in the one-cycle wait state, and the check state
  // reads its result.
  logic [32:0] load_end;
  logic        start_ok;
  logic [32:0] rb_end;
  logic        count_ok;
  logic        range_ok, rb_range;

  always_ff @(posedge clk_bridge) begin
    if (pstate == P_START) begin
      load_end <= 33'(in_data) + 33'(load_n);
      start_ok <= (in_data < 32'(table_size));
    end
    if (pstate == P_COUNT) begin
      rb_end   <= 33'(rb_first) + 33'(in_data);
      count_ok <= (in_data != 0) && (in_data < 32'(IQ_POINTS));
    end
  end

  always_ff @(posedge clk_bridge) begin
    range_ok <= beam_ok && (table_size != 0) && start_ok && (load_end <= 33'(table_size));
    rb_range <= !rb_first_bad && count_ok && (rb_end <= 33'(IQ_POINTS));
  end

`ifndef SYNTHESIS
  // check states against the one-stage checks of the held words
  always @(posedge clk_bridge or posedge rst_bridge)
    if (!rst_bridge) begin
      if (pstate == P_LOAD_CHECK &&
          range_ok != (((load_select[3:0] < 4'd4) || (load_select[3:0] == TBL_ALL_BEAMS)) &&
                       (size_of(load_select[7:4]) != 0) && (load_start < 32'(size_of(load_select[7:4])))
                       && (33'(load_start) + 33'(load_n) <= 33'(size_of(load_select[7:4])))))
        $error("bridge: range_ok %0b read for start %0h, count %0d, select %02h",
               range_ok, load_start, load_n, load_select);
      if (pstate == P_RB_CHECK &&
          rb_range != (!rb_first_bad && (pdata != 0) && (pdata < 32'(IQ_POINTS))
                       && (33'(rb_first) + 33'(pdata) <= 33'(IQ_POINTS))))
        $error("bridge: rb_range %0b read for first %0d, count %0d",
               rb_range, rb_first, pdata);
    end
`endif

  always_comb begin
    unique case (pstate)
      P_HEADER:                  take = rq_space;
      P_ADDR, P_DATA, P_SELECT,
      P_START, P_FIRST, P_COUNT: take = 1'b1;
      P_LOAD:                    take = (load_status != ST_DONE) || tw_ready;
      default:                   take = 1'b0;
    endcase
  end

  assign creq_valid = (pstate == P_REG_SEND);
  assign creq       = '{write: (ptype == CMD_REG_WRITE), addr: paddr, data: pdata};
  assign crsp_ready = 1'b1;

  assign tw_valid = (pstate == P_LOAD) && in_valid && (load_status == ST_DONE);
  assign tw_data  = '{select: load_select, addr: load_addr, data: in_data[17:0]};

  // The loader's empty flag comes from a pointer subtraction, so the drain
  // state reads a registered copy. A write clears the copy for one cycle,
  // because the flag of that cycle does not count the word yet.
  logic tw_empty_q;

  always_ff @(posedge clk_bridge or posedge rst_bridge)
    if (rst_bridge) tw_empty_q <= 1'b0;
    else            tw_empty_q <= tw_empty && !(tw_valid && tw_ready);

  // the frame store takes the request through its own handshake crossing
  assign rbq_valid = (pstate == P_RB_SEND) && !rb_busy;
  assign rbq_first = rb_first;
  assign rbq_count = pdata[17:0];

  // The entry depends on the state alone and only the push on the far ends'
  // handshakes, so those reach one flop and not the 70-bit entry register.
  always_comb begin
    unique case (pstate)
      P_HEADER:
        rq_in = '{kind: Q_RESPONSE, status: ST_BAD_PACKET, kind_type: h_type,
                  addr: 16'h0, data: in_data};
      P_REG_WAIT:
        rq_in = '{kind: Q_RESPONSE, status: crsp.status, kind_type: ptype,
                  addr: paddr, data: crsp.data};
      P_LOAD:
        rq_in = '{kind: Q_RESPONSE, status: load_status, kind_type: CMD_TABLE,
                  addr: {8'h0, load_select}, data: 32'h0};
      P_DRAIN:
        rq_in = '{kind: Q_RESPONSE, status: ST_DONE, kind_type: CMD_TABLE,
                  addr: {8'h0, load_select}, data: 32'(load_n)};
      P_RB_CHECK:
        rq_in = '{kind: Q_READBACK_LOCAL, status: ST_BAD_ADDR, kind_type: CMD_READBACK,
                  addr: 16'h0, data: 32'h0};
      P_RB_SEND:
        rq_in = '{kind: Q_READBACK, status: ST_DONE, kind_type: CMD_READBACK,
                  addr: 16'h0, data: pdata};
      default:
        rq_in = '{kind: Q_RESPONSE, status: ST_DONE, kind_type: ptype, addr: paddr, data: pdata};
    endcase
  end

  always_comb begin
    unique case (pstate)
      P_HEADER:   rq_push = header_pop && !header_ok && !resync;
      P_REG_WAIT: rq_push = crsp_valid && !ctrl_in_reset;
      // a refused load takes every word, so tw_ready stays out of the push
      P_LOAD:     rq_push = in_valid && load_left == 15'd1 && load_status != ST_DONE;
      P_DRAIN:    rq_push = tw_empty_q;
      P_RB_CHECK: rq_push = !rb_range;
      P_RB_SEND:  rq_push = rbq_valid && rbq_ready;
      default:    rq_push = 1'b0;
    endcase
  end

  // parser state
  always_ff @(posedge clk_bridge or posedge rst_bridge)
    if (rst_bridge) begin
      pstate      <= P_HEADER;
      resync      <= 1'b0;
      scan_shadow <= 1'b0;
      bad_packet  <= 1'b0;
    end else begin
      bad_packet <= 1'b0;

      unique case (pstate)
        P_HEADER:
          if (header_pop) begin
            if (header_ok) begin
              resync <= 1'b0;
              unique case (h_type)
                CMD_REG_WRITE,
                CMD_REG_READ: pstate <= P_ADDR;
                CMD_TABLE:    pstate <= P_SELECT;
                default:      pstate <= P_FIRST;
              endcase
            end else begin
              if (!resync) bad_packet <= 1'b1;
              resync <= 1'b1;
            end
          end

        // these states take every word
        P_ADDR:
          if (in_valid) pstate <= (ptype == CMD_REG_WRITE) ? P_DATA : P_REG_SEND;

        P_DATA:
          if (in_valid) pstate <= P_REG_SEND;

        P_REG_SEND:
          if (creq_ready) pstate <= P_REG_WAIT;

        // A control reset drops the request in flight, so we send it again
        // once the domain is back.
        P_REG_WAIT:
          if (ctrl_in_reset) pstate <= P_REG_SEND;
          else if (crsp_valid) begin
            scan_shadow <= crsp.scan_enable;
            pstate      <= P_HEADER;
          end

        P_SELECT:
          if (in_valid) pstate <= P_START;

        P_START:
          if (in_valid) pstate <= P_LOAD_WAIT;

        P_LOAD_WAIT:
          pstate <= P_LOAD_CHECK;

        P_LOAD_CHECK:
          pstate <= P_LOAD;

        P_LOAD:
          if (pop && load_left == 15'd1)
            pstate <= (load_status == ST_DONE) ? P_DRAIN : P_HEADER;

        P_DRAIN:
          if (tw_empty_q) pstate <= P_HEADER;

        P_FIRST:
          if (in_valid) pstate <= P_COUNT;

        P_COUNT:
          if (in_valid) pstate <= P_RB_WAIT;

        P_RB_WAIT:
          pstate <= P_RB_CHECK;

        P_RB_CHECK:
          pstate <= rb_range ? P_RB_SEND : P_HEADER;

        P_RB_SEND:
          if (rbq_valid && rbq_ready) pstate <= P_HEADER;

        default: pstate <= P_HEADER;
      endcase
    end

  // Packet fields, without reset. The state that takes a word loads its
  // field, and only later states read it.
  always_ff @(posedge clk_bridge)
    unique case (pstate)
      P_HEADER:
        if (header_pop) begin
          ptype   <= h_type;
          plength <= h_length;
          paddr   <= '0;
          pdata   <= '0;
          if (header_ok && h_type == CMD_TABLE)
            load_refused <= scanning_sync || scan_shadow;
        end

      P_ADDR:
        if (in_valid) paddr <= in_data[15:0];

      P_DATA, P_COUNT:
        if (in_valid) pdata <= in_data;

      P_SELECT:
        if (in_valid) begin
          load_select <= in_data[7:0];
          table_size  <= size_of(in_data[7:4]);
          beam_ok     <= (in_data[3:0] < 4'd4) || (in_data[3:0] == TBL_ALL_BEAMS);
        end

      P_START:
        if (in_valid) load_start <= in_data;

      P_LOAD_CHECK: begin
        load_addr <= load_start[13:0];
        load_left <= load_n;
        if (load_refused)   load_status <= ST_SCANNING;
        else if (!range_ok) load_status <= ST_BAD_ADDR;
        else                load_status <= ST_DONE;
      end

      P_LOAD:
        if (pop) begin
          load_addr <= load_addr + 1'b1;
          load_left <= load_left - 1'b1;
        end

      P_FIRST:
        if (in_valid) begin
          rb_first     <= in_data[17:0];
          rb_first_bad <= (in_data >= 32'(IQ_POINTS));
        end

      default: ;
    endcase

  // output multiplexer
  typedef enum logic [2:0] {
    M_IDLE, M_RESPONSE, M_LOCAL, M_RB_HEADER, M_RB_BODY, M_FRAME, M_FRAME_TAIL
  } mux_state_e;

  mux_state_e  mstate;
  logic [1:0]  mword;
  logic [19:0] rb_left;
  logic        rb_lost;
  logic [19:0] frame_left;
  logic        frame_sent;
  logic        frame_lost;

  // The reply head and the readback length are registered while idle, so
  // every word sent comes from a register, not from the queue's LUT RAM or
  // the readback FIFO. The head does not change before its reply ends.
  reply_t      head_q;
  logic [19:0] rb_length;

  always_ff @(posedge clk_bridge)
    if (mstate == M_IDLE) begin
      head_q    <= rq_head;
      rb_length <= (rbk_data[7:0] == ST_DONE) ? 20'(1 + 2 * rq_head.data[17:0]) : 20'd1;
    end

  wire [7:0] local_status = (head_q.kind == Q_READBACK) ? ST_NOT_FROZEN : head_q.status;

  // the frame packet's last word, flagged for the tail report
  assign tx_last = mstate == M_FRAME && pkt_last && !frame_lost;

  always_comb begin
    tx_valid = 1'b0;
    tx_data  = '0;
    unique case (mstate)
      M_RESPONSE: begin
        tx_valid = 1'b1;
        unique case (mword)
          2'd0:    tx_data = {SYNC_IMAGE, PKT_RESPONSE, 20'd2};
          2'd1:    tx_data = {head_q.status, head_q.kind_type, 4'h0, head_q.addr};
          default: tx_data = head_q.data;
        endcase
      end
      M_LOCAL: begin
        tx_valid = 1'b1;
        tx_data  = (mword == 2'd0) ? {SYNC_IMAGE, PKT_READBACK, 20'd1}
                                   : {24'h0, local_status};
      end
      M_RB_HEADER: begin
        tx_valid = 1'b1;
        tx_data  = {SYNC_IMAGE, PKT_READBACK, rb_length};
      end
      M_RB_BODY: begin
        tx_valid = rbk_valid || rb_lost;
        tx_data  = rb_lost ? 32'h0 : rbk_data;
      end
      M_FRAME: begin
        tx_valid = pkt_valid || frame_lost;
        tx_data  = frame_lost ? 32'h0 : pkt_data;
      end
      default: ;
    endcase
  end

  // unexpected reply words are dropped while no readback is outstanding
  assign rbk_ready = (mstate == M_RB_BODY) ? (tx_ready && !rb_lost) : !rb_busy;
  // Between packets an empty frame FIFO with pkt_ready high asks the frame
  // store for the next frame. The last word of a frame packet is copied to
  // the pin engine but taken from the FIFO only once it has left the pins,
  // because that take releases the frame's buffer in the store.
  always_comb
    unique case (mstate)
      M_FRAME:      pkt_ready = tx_ready && !frame_lost && !pkt_last;
      M_FRAME_TAIL: pkt_ready = tx_idle;
      M_IDLE:       pkt_ready = !pkt_valid;
      default:      pkt_ready = 1'b0;
    endcase

  wire tx_take = tx_valid && tx_ready;

  assign rq_pop = (mstate == M_RESPONSE && mword == 2'd2 && tx_take) ||
                  (mstate == M_LOCAL && mword == 2'd1 && tx_take) ||
                  (mstate == M_RB_BODY && rb_left == 20'd1 && tx_take);

  assign rb_done = (mstate == M_RB_BODY && rb_left == 20'd1 && tx_take);

  always_ff @(posedge clk_bridge or posedge rst_bridge)
    if (rst_bridge) begin
      mstate <= M_IDLE;
      mword  <= '0;
    end else begin
      unique case (mstate)
        M_IDLE: begin
          mword <= '0;
          if (rq_any && rq_head.kind == Q_RESPONSE)                 mstate <= M_RESPONSE;
          else if (rq_any && rq_head.kind == Q_READBACK_LOCAL)      mstate <= M_LOCAL;
          else if (rq_any && rq_head.kind == Q_READBACK && rb_lost) mstate <= M_LOCAL;
          else if (rq_any && rq_head.kind == Q_READBACK && rbk_valid) mstate <= M_RB_HEADER;
          else if (pkt_valid)                                       mstate <= M_FRAME;
        end
        M_RESPONSE:
          if (tx_take) begin
            mword <= mword + 1'b1;
            if (mword == 2'd2) mstate <= M_IDLE;
          end
        M_LOCAL:
          if (tx_take) begin
            mword <= mword + 1'b1;
            if (mword == 2'd1) mstate <= M_IDLE;
          end
        M_RB_HEADER:
          if (tx_take) mstate <= M_RB_BODY;
        M_RB_BODY:
          if (tx_take && rb_left == 20'd1) mstate <= M_IDLE;
        M_FRAME:
          if (frame_lost ? (tx_take && frame_left == 20'd1) : (tx_take && pkt_last))
            mstate <= frame_lost ? M_IDLE : M_FRAME_TAIL;
          else if (frame_lost && !frame_sent)
            mstate <= M_IDLE;
        // a frame store reset empties the FIFO, and the packet was sent whole
        M_FRAME_TAIL:
          if (tx_idle || !pkt_valid) mstate <= M_IDLE;
        default: mstate <= M_IDLE;
      endcase
    end

  // readback words left, loaded as the header leaves
  always_ff @(posedge clk_bridge)
    if (mstate == M_RB_HEADER && tx_take)   rb_left <= rb_length;
    else if (mstate == M_RB_BODY && tx_take) rb_left <= rb_left - 1'b1;

  // A frame store reset empties the packet FIFO in mid-packet. Once the
  // header has left, the packet is padded with zeros to the length it
  // announced, so the host stays in step; before that it is simply dropped.
  always_ff @(posedge clk_bridge or posedge rst_bridge)
    if (rst_bridge) begin
      frame_sent <= 1'b0;
      frame_lost <= 1'b0;
    end else if (mstate != M_FRAME) begin
      frame_sent <= 1'b0;
      frame_lost <= 1'b0;
    end else begin
      if (tx_take)       frame_sent <= 1'b1;
      if (sram_in_reset) frame_lost <= 1'b1;
    end

  // Words left of the frame packet, loaded from its header. Its value
  // decides nothing before frame_sent is set, so it has no reset.
  always_ff @(posedge clk_bridge)
    if (mstate == M_FRAME && tx_take)
      frame_left <= frame_sent ? frame_left - 1'b1 : tx_data[19:0];

  // One readback is outstanding at a time. A frame store reset loses it, so
  // the reply is answered locally, or padded with zeros once its header left.
  always_ff @(posedge clk_bridge or posedge rst_bridge)
    if (rst_bridge) begin
      rb_busy <= 1'b0;
      rb_lost <= 1'b0;
    end else begin
      if (rbq_valid && rbq_ready) rb_busy <= 1'b1;
      else if (rb_done || (rq_pop && mstate == M_LOCAL && head_q.kind == Q_READBACK))
        rb_busy <= 1'b0;

      if (sram_in_reset && rb_busy) rb_lost <= 1'b1;
      else if (!rb_busy)            rb_lost <= 1'b0;
    end

endmodule
