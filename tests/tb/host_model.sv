// Host and bridge chip on the USB FIFO pins
`timescale 1ps/1ps

module host_model #(
  parameter int  HALF_PERIOD = 5000,
  parameter int  CLOCK_TO_OUT = 1500,
  parameter int  FPGA_TO_HOST = 3000,
  parameter int  TIMEOUT = 2000000
) (
  output logic        usb_clk,
  inout  wire  [31:0] usb_data,
  output logic        usb_txe_n,
  output logic        usb_rxf_n,
  input  logic        usb_wr_n,
  input  logic        usb_rd_n,
  input  logic        usb_oe_n
);

  // stall settings, in percent per cycle
  int tx_stall_percent = 0;
  int tx_stall_max     = 4;
  int tx_pause_permille = 0;
  int tx_pause_cycles  = 2000;
  int rx_gap_percent   = 0;
  int errors           = 0;
  bit verbose          = 0;

  // clock offset from nominal, and words held back from the image
  real clock_ppm       = 0.0;
  bit  hold_rx         = 0;

  // statistics
  longint words_sent;
  longint words_received;
  longint cycles;

  logic [31:0] to_fpga [$];
  logic [31:0] from_fpga [$];

  logic [31:0] reply_words [$];
  int          reply_lengths [$];
  logic [31:0] frame_words [$];
  int          frame_lengths [$];

  logic        drive;
  logic [31:0] drive_data;

  assign usb_data = drive ? drive_data : 'z;

  // clock stops, armed for a word of a packet at the pins
  bit     stop_armed    = 0;
  int     stop_type     = 0;
  bit     stop_from_start = 0;
  int     stop_position = 0;
  int     stop_edges    = 0;
  longint stop_length   = 0;
  bit     stop_pending  = 0;
  int     stop_after    = 0;
  bit     clock_stopped = 0;
  int     clock_stops   = 0;
  time    clock_back_at = 0;

  // Edges follow a real-valued time base, so an offset of a few ppm shows as
  // an occasional picosecond step instead of being rounded away.
  initial begin
    real edge_at;
    usb_clk   = 1'b0;
    usb_txe_n = 1'b1;
    usb_rxf_n = 1'b1;
    drive     = 1'b0;
    drive_data = '0;
    edge_at   = 0.0;
    forever begin
      edge_at = edge_at + HALF_PERIOD / (1.0 + clock_ppm * 1.0e-6);
      #(longint'(edge_at) - longint'($time));
      usb_clk = ~usb_clk;

      // The stop is armed at the edge that moves its word, after this
      // process has made that edge, so only later rising edges count here.
      if (stop_pending) begin
        if (usb_clk) stop_after--;
        else if (stop_after <= 0) begin
          stop_pending  = 0;
          clock_stopped = 1;
          clock_stops++;
          $display("%t host_model: usb_clk stopped for %0d ns", $time, stop_length / 1000);
          resync();
          #(stop_length);
          edge_at       = real'($time);
          clock_stopped = 0;
          clock_back_at = $time + HALF_PERIOD;
        end
      end
    end
  end

  task automatic stop_clock_at(input int packet_type, input bit from_start, input int position,
                               input int edges, input longint length_ps);
    stop_type       = packet_type;
    stop_from_start = from_start;
    stop_position   = position;
    stop_edges      = edges;
    stop_length     = length_ps;
    stop_armed      = 1;
  endtask

  // Our outputs reach the host FPGA_TO_HOST after our clock edge (output
  // register, buffer and trace). The model PLL has no input buffer delay, so
  // the bridge clock leads usb_clk by the full 1.25 ns of PLL C's phase, and
  // without this delay the host would take each output one edge early.
  wire [31:0] data_at_host;
  wire        wr_n_at_host, rd_n_at_host, oe_n_at_host;

  assign #(FPGA_TO_HOST) data_at_host = usb_data;
  assign #(FPGA_TO_HOST) wr_n_at_host = usb_wr_n;
  assign #(FPGA_TO_HOST) rd_n_at_host = usb_rd_n;
  assign #(FPGA_TO_HOST) oe_n_at_host = usb_oe_n;

  // pins: transfers at the edge, outputs one clock-to-out later
  logic        oe_seen;
  logic        wr_seen;
  logic        refused;
  logic [31:0] refused_word;
  int          stall_left;
  bit          rx_gap;

  // a fixed usb_txe_n pattern from edge to edge, bit 0 first, instead of
  // the random stalls
  int         txe_pattern_length = 0;
  logic [15:0] txe_pattern;
  int         txe_phase;

  // packet framing at the pins, to time a clock stop to the word that moves
  int         pin_left = -1;
  int         pin_count;
  logic [3:0] pin_type;

  // offers: edges with usb_wr_n low, and those of them with usb_txe_n high
  longint     offers;
  longint     offers_refused;

  initial begin
    oe_seen    = 1'b0;
    wr_seen    = 1'b0;
    refused    = 1'b0;
    stall_left = 0;
    rx_gap     = 1'b0;
  end

  function automatic void pin_word(input logic [31:0] w);
    if (pin_left < 0) begin
      if (w[31:24] != 8'hA5) return;
      pin_type  = w[23:20];
      pin_left  = int'(w[19:0]);
      pin_count = 1;
    end else begin
      pin_left--;
      pin_count++;
    end
    if (stop_armed && pin_type == 4'(stop_type) &&
        (stop_from_start ? pin_count == stop_position : pin_left == stop_position)) begin
      stop_armed   = 0;
      stop_pending = 1;
      stop_after   = stop_edges;
      $display("%t host_model: word %0d of a type %0d packet moved, %0d words to come, usb_clk stops after %0d more edges",
               $time, pin_count, pin_type, pin_left, stop_edges);
    end
    if (pin_left == 0) pin_left = -1;
  endfunction

  always @(posedge usb_clk) begin
    automatic logic rd = !rd_n_at_host;
    automatic logic wr = !wr_n_at_host;
    automatic logic oe = !oe_n_at_host;

    cycles++;
    if (rd && !usb_rxf_n) begin
      void'(to_fpga.pop_front());
      words_sent++;
    end
    if (wr && !usb_txe_n) begin
      from_fpga.push_back(data_at_host);
      words_received++;
      pin_word(data_at_host);
    end
    if (wr) offers++;
    if (wr && usb_txe_n) offers_refused++;

    if (rd && !oe_seen) protocol_error("RD_N low without OE_N low at the previous edge");
    if (wr && (oe || oe_seen)) protocol_error("WR_N low while the bridge drives the bus");
    if (wr && rd) protocol_error("WR_N and RD_N low together");
    if (wr && wr_seen) protocol_error("WR_N low at two edges in a row");
    if (wr && refused && data_at_host !== refused_word)
      protocol_error($sformatf("WR_N offers %08h after %08h was refused", data_at_host, refused_word));
    if (wr) begin
      refused      = usb_txe_n;
      refused_word = data_at_host;
    end
    oe_seen  = oe;
    wr_seen  = wr;

    #(CLOCK_TO_OUT);
    drive      = oe;
    drive_data = (to_fpga.size() != 0) ? to_fpga[0] : $urandom();
    rx_gap     = ($urandom_range(99) < rx_gap_percent);
    usb_rxf_n  = (to_fpga.size() == 0) || rx_gap || hold_rx;

    if (stall_left > 0) stall_left--;
    else if ($urandom_range(999) < tx_pause_permille) stall_left = tx_pause_cycles;
    else if ($urandom_range(99) < tx_stall_percent) stall_left = $urandom_range(tx_stall_max, 1);
    if (txe_pattern_length > 0) begin
      usb_txe_n = txe_pattern[txe_phase];
      txe_phase = (txe_phase + 1) % txe_pattern_length;
    end else
      usb_txe_n = (stall_left > 0);
  end

  function automatic void set_txe_pattern(input string pattern);
    txe_pattern_length = pattern.len();
    txe_phase = 0;
    for (int i = 0; i < pattern.len(); i++) txe_pattern[i] = (pattern[i] == "1");
  endfunction

  function automatic void protocol_error(input string what);
    errors++;
    $display("%t host_model: protocol error: %s", $time, what);
  endfunction

  // packet framing of the received stream
  int          remaining;
  logic [3:0]  packet_type;
  logic [31:0] packet [$];

  initial remaining = -1;

  always @(posedge usb_clk) frame_moved_words();

  function automatic void frame_moved_words();
    while (from_fpga.size() != 0) begin
      automatic logic [31:0] w = from_fpga.pop_front();
      if (remaining < 0) begin
        if (w[31:24] != 8'hA5) begin
          protocol_error($sformatf("bad image sync in header %08h", w));
          continue;
        end
        packet_type = w[23:20];
        remaining   = int'(w[19:0]);
        packet.delete();
        packet.push_back(w);
      end else begin
        packet.push_back(w);
        remaining--;
      end
      if (remaining == 0) begin
        if (packet_type == 4'h1) begin
          foreach (packet[i]) frame_words.push_back(packet[i]);
          frame_lengths.push_back(packet.size());
        end else begin
          foreach (packet[i]) reply_words.push_back(packet[i]);
          reply_lengths.push_back(packet.size());
        end
        if (verbose) $display("%t host_model: packet type %0d, %0d words", $time, packet_type, packet.size());
        remaining = -1;
      end
    end
  endfunction

  // sending
  task automatic send(input logic [31:0] words [$]);
    foreach (words[i]) to_fpga.push_back(words[i]);
  endtask

  task automatic send_reg_write(input logic [15:0] addr, input logic [31:0] data);
    send('{32'h5A10_0002, 32'(addr), data});
  endtask

  task automatic send_reg_read(input logic [15:0] addr);
    send('{32'h5A20_0001, 32'(addr)});
  endtask

  task automatic send_table(input logic [7:0] select, input logic [31:0] start,
                            input logic [31:0] data [$]);
    to_fpga.push_back({8'h5A, 4'h3, 20'(data.size() + 2)});
    to_fpga.push_back(32'(select));
    to_fpga.push_back(start);
    foreach (data[i]) to_fpga.push_back(data[i]);
  endtask

  task automatic send_readback(input logic [31:0] first, input logic [31:0] count);
    send('{32'h5A40_0002, first, count});
  endtask

  // receiving
  int reply_timeout = TIMEOUT;

  task automatic get_reply(output logic [31:0] words [$]);
    int waited = 0;
    words.delete();
    while (reply_lengths.size() == 0) begin
      @(posedge usb_clk);
      if (++waited == reply_timeout) begin
        errors++;
        $display("%t host_model: no reply after %0d cycles", $time, reply_timeout);
        return;
      end
    end
    repeat (reply_lengths.pop_front()) words.push_back(reply_words.pop_front());
  endtask

  task automatic get_response(output logic [7:0] status, output logic [31:0] data);
    logic [31:0] words [$];
    get_reply(words);
    status = 8'hFF;
    data   = '0;
    if (words.size() != 3 || words[0] != 32'hA520_0002) begin
      errors++;
      $display("%t host_model: expected a response, got %0d words", $time, words.size());
      return;
    end
    status = words[1][31:24];
    data   = words[2];
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data,
                           output logic [7:0] status);
    logic [31:0] value;
    send_reg_write(addr, data);
    get_response(status, value);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [7:0] status,
                          output logic [31:0] data);
    send_reg_read(addr);
    get_response(status, data);
  endtask

  task automatic table_load(input logic [7:0] select, input logic [31:0] start,
                            input logic [31:0] data [$], output logic [7:0] status);
    logic [31:0] count;
    send_table(select, start, data);
    get_response(status, count);
  endtask

  // Loads n words of a hex file, one word a line.
  task automatic table_load_hex(input logic [7:0] select, input logic [31:0] start,
                                input string file, input int n, output logic [7:0] status);
    logic [31:0] image [16384];
    logic [31:0] data [$];
    $readmemh(file, image, 0, n - 1);
    for (int i = 0; i < n; i++) data.push_back(image[i]);
    table_load(select, start, data, status);
  endtask

  task automatic readback(input logic [31:0] first, input logic [31:0] count,
                          output logic [7:0] status, output logic [31:0] data [$]);
    logic [31:0] words [$];
    send_readback(first, count);
    get_reply(words);
    data.delete();
    status = 8'hFF;
    if (words.size() < 2 || words[0][31:20] != 12'hA53) begin
      errors++;
      $display("%t host_model: expected a readback packet, got %0d words", $time, words.size());
      return;
    end
    status = words[1][7:0];
    for (int i = 2; i < words.size(); i++) data.push_back(words[i]);
  endtask

  task automatic get_frame(output logic [31:0] words [$]);
    int waited = 0;
    words.delete();
    while (frame_lengths.size() == 0) begin
      @(posedge usb_clk);
      if (++waited == TIMEOUT) begin
        errors++;
        $display("%t host_model: no frame after %0d cycles", $time, TIMEOUT);
        return;
      end
    end
    repeat (frame_lengths.pop_front()) words.push_back(frame_words.pop_front());
  endtask

  // After a bridge reset the packet on the bus is cut off, and the host
  // looks for the next header.
  int packets_cut = 0;

  function automatic void resync();
    frame_moved_words();
    refused = 1'b0;
    if (remaining >= 0) begin
      packets_cut++;
      $display("%t host_model: packet type %0d cut off after %0d words", $time, packet_type, packet.size());
    end
    packet.delete();
    remaining = -1;
    pin_left  = -1;
  endfunction

  // words of the frame packet being received
  function automatic int frame_words_in();
    return (remaining >= 0 && packet_type == 4'h1) ? packet.size() : 0;
  endfunction

  // words of the reply packet being received
  function automatic int reply_words_in();
    return (remaining >= 0 && packet_type != 4'h1) ? packet.size() : 0;
  endfunction

  function automatic int replies_waiting();
    return reply_lengths.size();
  endfunction

  function automatic bit idle();
    return to_fpga.size() == 0 && from_fpga.size() == 0 && remaining < 0;
  endfunction

endmodule
