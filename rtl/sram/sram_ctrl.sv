// Controller for the 1M x 36 pipelined no-bus-latency SRAM. It takes one
// command a cycle, passes address and controls through one fabric stage into
// the I/O registers on clk_sram, sends write data two cycles after the
// address from I/O registers on clk_sram_cap, and returns read data with its
// tag READ_LATENCY cycles after the command. A reset request deselects the
// SRAM for two cycles before the frame store is reset, and neither the pin
// registers nor the stage before them are ever reset.
module sram_ctrl #(
  parameter int TAG_W = 2,
  parameter bit PADS  = 1'b1    // ECP5 I/O register primitives, 0 for out-of-context runs
) (
  input  logic             clk_sram,
  input  logic             clk_sram_fwd,
  input  logic             clk_sram_cap,
  input  logic             rst_sram,
  output logic             rst_store,
  output logic             rst_store_pkt,
  output logic             rst_store_rbk,

  input  logic             cmd_valid,
  input  logic             cmd_write,
  input  logic [19:0]      cmd_addr,
  input  logic [35:0]      cmd_wdata,
  input  logic [TAG_W-1:0] cmd_tag,

  output logic             rd_valid,
  output logic [TAG_W-1:0] rd_tag,
  output logic [35:0]      rd_data,

  output logic             sram_clk,
  output logic             sram_ce_n,
  output logic             sram_we_n,
  output logic [19:0]      sram_a,
  output logic [35:0]      sram_dq_o,
  output logic [35:0]      sram_dq_t,   // 1 releases the pin
  input  logic [35:0]      sram_dq_i
);

  // Command to read data valid, in clk_sram cycles. Address stage at c+1,
  // address pins at c+2, SRAM output register at its edge c+3, capture on
  // clk_sram_cap after c+5, moved to clk_sram at c+6.
  localparam int READ_LATENCY = 6;

  // reset request
  logic       reset_request;
  logic [2:0] request_seen;

  cdc_sync u_request (.clk(clk_sram), .rst(1'b0), .d(rst_sram), .q(reset_request));

  // The store reset follows two deselected edges and needs no asynchronous
  // assertion, because every pin register ignores it.
  always_ff @(posedge clk_sram) request_seen <= {request_seen[1:0], reset_request};

  // Copies of rst_store for the frame store's two output FIFOs and for the
  // command accept here, each placed by its loads. Both FIFOs use the reset
  // in their full flags and the accept uses it as data, and at grade 7 one
  // register for all of them missed clk_sram by up to 0.65 ns. rst_store
  // itself is kept as well, because synthesis otherwise merges it into a
  // copy and the copy's loads move back onto the store's reset net.
  logic rst_store_accept;

  (* keep *)
  always_ff @(posedge clk_sram) rst_store <= request_seen[2];

  (* keep *)
  always_ff @(posedge clk_sram) rst_store_pkt <= request_seen[2];

  (* keep *)
  always_ff @(posedge clk_sram) rst_store_rbk <= request_seen[2];

  (* keep *)
  always_ff @(posedge clk_sram) rst_store_accept <= request_seen[2];

  logic accept;
  assign accept = cmd_valid && !reset_request && request_seen == 3'b000 && !rst_store_accept;

  // Address and control stage. The address bits on bank 8 sit a die height
  // away from the store, so every address and control bit takes one fabric
  // register on its way to the pin, and the write data and read tags are one
  // cycle longer to match. The stage starts deselected from configuration.
  /* verilator lint_off PROCASSINIT */
  logic        ce_n_d = 1'b1;
  logic        we_n_d = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic [19:0] addr_d;

  always_ff @(posedge clk_sram) begin
    ce_n_d <= !accept;
    we_n_d <= !(accept && cmd_write);
    addr_d <= cmd_addr;
  end

  // write data pipeline, no reset, so a write in flight is completed
  logic        write_1, write_2;
  logic [35:0] wdata_1, wdata_2, wdata_3, wdata_neg;
  logic [35:0] write_3, release_neg;

  always_ff @(posedge clk_sram) begin
    write_1 <= accept && cmd_write;
    write_2 <= write_1;
    wdata_1 <= cmd_wdata;
    wdata_2 <= wdata_1;
    wdata_3 <= wdata_2;
  end

  // clk_sram_cap follows clk_sram by 0.47 ns, so the data crosses on the
  // falling edge to leave half a cycle each way.
  always_ff @(negedge clk_sram) wdata_neg <= wdata_3;

  // Two bus-release registers per DQ pin, kept apart from each other so that
  // both can sit beside the pad: a single register fanning out to all 36
  // pads took up to 7.1 ns against the 4.2 ns from the falling edge to
  // clk_sram_cap, and the half cycle into the falling edge allows no long
  // route either. The long route is taken in the full cycle before.
  for (genvar i = 0; i < 36; i++) begin : g_release
    (* keep *)
    always_ff @(posedge clk_sram) write_3[i] <= write_2;

    (* keep *)
    always_ff @(negedge clk_sram) release_neg[i] <= !write_3[i];
  end

  // read tags
  logic [READ_LATENCY-2:0] read_pipe;
  logic [TAG_W-1:0]        tag_pipe [READ_LATENCY];

  // rd_valid is the last stage of the read pipe, gated by the store reset of
  // the same cycle, which is request_seen[2] a cycle earlier. The store takes
  // it straight from a register, because a rst_store term here reached the
  // readback counters across the store.
  always_ff @(posedge clk_sram) begin
    read_pipe   <= {read_pipe[READ_LATENCY-3:0], accept && !cmd_write};
    rd_valid    <= read_pipe[READ_LATENCY-2] && !request_seen[2];
    tag_pipe[0] <= cmd_tag;
    for (int i = 1; i < READ_LATENCY; i++) tag_pipe[i] <= tag_pipe[i-1];
  end

  // read data, clk_sram_cap to clk_sram
  logic [35:0] capture;

  always_ff @(posedge clk_sram) rd_data <= capture;

  assign rd_tag = tag_pipe[READ_LATENCY-1];

  // pin registers
  generate
    if (PADS) begin : g_pads
      ODDRX1F u_clk (.SCLK(clk_sram_fwd), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));

      // set at configuration, so the SRAM starts deselected
      OFS1P3BX u_ce (.SCLK(clk_sram), .SP(1'b1), .PD(1'b0), .D(ce_n_d), .Q(sram_ce_n));
      OFS1P3BX u_we (.SCLK(clk_sram), .SP(1'b1), .PD(1'b0), .D(we_n_d), .Q(sram_we_n));

      for (genvar i = 0; i < 20; i++) begin : g_addr
        OFS1P3DX u_a (.SCLK(clk_sram), .SP(1'b1), .CD(1'b0), .D(addr_d[i]), .Q(sram_a[i]));
      end

      for (genvar i = 0; i < 36; i++) begin : g_dq
        OFS1P3DX u_o (.SCLK(clk_sram_cap), .SP(1'b1), .CD(1'b0), .D(wdata_neg[i]), .Q(sram_dq_o[i]));
        OFS1P3BX u_t (.SCLK(clk_sram_cap), .SP(1'b1), .PD(1'b0), .D(release_neg[i]), .Q(sram_dq_t[i]));
        IFS1P3DX u_i (.SCLK(clk_sram_cap), .SP(1'b1), .CD(1'b0), .D(sram_dq_i[i]), .Q(capture[i]));
      end
    end else begin : g_fabric
      // Configuration values stand in for the set-type pin registers, which
      // are never reset.
      /* verilator lint_off PROCASSINIT */
      logic        ce_n_q = 1'b1;
      logic        we_n_q = 1'b1;
      logic [19:0] addr_q;
      logic [35:0] dq_o_q;
      logic [35:0] dq_t_q = '1;
      logic [35:0] dq_i_q;
      /* verilator lint_on PROCASSINIT */

      always_ff @(posedge clk_sram) begin
        ce_n_q <= ce_n_d;
        we_n_q <= we_n_d;
        addr_q <= addr_d;
      end

      always_ff @(posedge clk_sram_cap) begin
        dq_o_q <= wdata_neg;
        dq_t_q <= release_neg;
        dq_i_q <= sram_dq_i;
      end

      assign sram_clk  = clk_sram_fwd;
      assign sram_ce_n = ce_n_q;
      assign sram_we_n = we_n_q;
      assign sram_a    = addr_q;
      assign sram_dq_o = dq_o_q;
      assign sram_dq_t = dq_t_q;
      assign capture   = dq_i_q;
    end
  endgenerate

endmodule
