// Apodization and sum of one beam. Every group multiplier takes one channel a
// cycle with its weight from a LUT RAM bank beside it. Bank 0 holds zone 0
// and is refilled from the apodization table whenever no line runs. Banks 1
// and 2 alternate for zones 1 to 31, and the next zone is filled early in the
// current one. The products go through a pipelined adder tree, are summed over
// the slot and rounded by 17 bits. The tag comes in a cycle early, so each
// group registers its own copy of the bank read address beside its bank.
module bf_sum
  import rx_pkg::*;
  import bf_pkg::*;
#(
  parameter  int FOLD = 3,
  localparam int NG   = num_groups(FOLD)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        idle,
  input  logic                        flush,

  input  logic                        tbl_we,
  input  logic [9:0]                  tbl_addr,
  input  logic [APOD_W-1:0]           tbl_data,

  input  logic [NG-1:0][SAMPLE_W-1:0] data,
  input  bf_tag_t                     tag_ahead,

  output logic                        out_valid,
  output logic                        out_first,
  output logic                        out_last,
  output logic                        out_clamp,
  output logic signed [BEAM_W-1:0]    out_beam
);

  localparam int LEVELS = $clog2(NG);
  localparam int TREE_W = PROD_W + LEVELS;

  // last tag stage, cleared like the tag pipe before it
  localparam int TAG_DATA_W = $bits(bf_tag_t) - 1;

  bf_tag_t               tag;
  logic                  tag_live;
  logic [TAG_DATA_W-1:0] tag_data;

  always_ff @(posedge clk or posedge rst)
    if (rst)        tag_live <= 1'b0;
    else if (flush) tag_live <= 1'b0;
    else            tag_live <= tag_ahead.valid;

  always_ff @(posedge clk) tag_data <= tag_ahead[TAG_DATA_W-1:0];

  assign tag = {tag_live, tag_data};

  // apodization table
  logic [9:0]        twaddr_q;
  logic [APOD_W-1:0] twdata_q;
  logic              twe_q;

  // kept, so the beams' copies are not merged into one register
  (* keep *)
  always_ff @(posedge clk) begin
    twaddr_q <= tbl_addr;
    twdata_q <= tbl_data;
    twe_q    <= tbl_we;
  end

  // Zone fill: 32 weights in 32 cycles. In a line it starts at k = 128z + 4
  // and loads zone z + 1, and between lines it loops over zone 0. Passes
  // follow each other with no gap cycle, which takes back the cycle that the
  // group copies of the bank write add to a table write's way into bank 0.
  logic       fill_run;
  logic [4:0] fill_ch, fill_zone;
  logic [1:0] fill_bank;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill_run  <= 1'b0;
      fill_ch   <= '0;
      fill_zone <= '0;
      fill_bank <= '0;
    end else if (tag.valid && tag.fill && tag.pos == '0) begin
      fill_run  <= 1'b1;
      fill_ch   <= '0;
      fill_zone <= tag.zone + 5'd1;
      fill_bank <= tag.zone[0] ? 2'd1 : 2'd2;
    end else if (fill_run) begin
      fill_ch <= fill_ch + 5'd1;
      if (fill_ch == 5'd31) begin
        fill_run  <= idle;
        fill_zone <= '0;
        fill_bank <= '0;
      end
    end else if (idle) begin
      fill_run  <= 1'b1;
      fill_ch   <= '0;
      fill_zone <= '0;
      fill_bank <= '0;
    end

  logic [9:0]        apod_raddr;
  logic [APOD_W-1:0] apod_rdata;
  logic [1:0]        fill_live;
  logic [4:0]        fill_ch_1, fill_ch_2;
  logic [1:0]        fill_bank_1, fill_bank_2;

  /* verilator lint_off PINCONNECTEMPTY */
  bf_ram #(.WIDTH(APOD_W), .DEPTH(1024), .A_READ(1'b0)) u_apod (
    .clk, .a_we(twe_q), .a_addr(twaddr_q), .a_wdata(twdata_q), .a_rdata(),
    .b_addr(apod_raddr), .b_rdata(apod_rdata));
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    apod_raddr  <= {fill_zone, fill_ch};
    fill_ch_1   <= fill_ch;
    fill_ch_2   <= fill_ch_1;
    fill_bank_1 <= fill_bank;
    fill_bank_2 <= fill_bank_1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) fill_live <= '0;
    else     fill_live <= {fill_live[0], fill_run};

  // weight bank writes
  logic [NG-1:0]     wb_we;
  logic [3:0]        wb_addr;
  logic [APOD_W-1:0] wb_data;

  localparam channel_map_t GROUP_OF = group_table(FOLD);
  localparam channel_map_t POS_OF   = pos_table(FOLD);

  always_ff @(posedge clk) begin
    for (int g = 0; g < NG; g++)
      wb_we[g] <= fill_live[1] && GROUP_OF[5*fill_ch_2 +: 5] == 5'(g);
    wb_addr <= {fill_bank_2, POS_OF[5*fill_ch_2 +: POS_W]};
    wb_data <= apod_rdata;
  end

  // multipliers
  logic signed [PROD_W-1:0]    product [NG];

  for (genvar g = 0; g < NG; g++) begin : g_group
    logic [APOD_W-1:0]  weights [16];
    logic               bank_we;
    logic [3:0]         bank_addr;
    logic [APOD_W-1:0]  bank_data;
    logic [3:0]         bank_raddr;
    // 12 x 17 bits fit 28, so the upper product bits are sign copies
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] full;
    /* verilator lint_on UNUSEDSIGNAL */

    // Each group takes its own copy of the bank write, kept so the copies
    // are not merged back into one register that reaches every LUT RAM.
    (* keep *)
    always_ff @(posedge clk) begin
      bank_we    <= wb_we[g];
      bank_addr  <= wb_addr;
      bank_data  <= wb_data;
    end

    // The read address copy has a reset only so that synthesis keeps it.
    // Without one, memory_dff takes the register into the read port, and the
    // address registers rebuilt from it are merged into one for all groups.
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) bank_raddr <= '0;
      else     bank_raddr <= {tag_ahead.bank, tag_ahead.pos};

    always_ff @(posedge clk)
      if (bank_we) weights[bank_addr] <= bank_data;

    bf_mult u_mult (
      .clk, .a(18'(signed'(data[g]))), .b({2'b00, weights[bank_raddr]}), .p(full));

    assign product[g] = full[PROD_W-1:0];
  end

  // adder tree, slot sum and rounding
  logic signed [TREE_W-1:0] tree;
  // fill, zone and bank are used before the multipliers only
  /* verilator lint_off UNUSEDSIGNAL */
  bf_tag_t                  tag_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  bf_adder_tree #(.N(NG), .IN_W(PROD_W), .OUT_W(TREE_W)) u_tree (
    .clk, .in_data(product), .out_data(tree));

  bf_tag_pipe #(.STAGES(3 + LEVELS)) u_sum_tags (.clk, .rst, .flush, .d(tag), .q(tag_sum));

  logic signed [SUM_W-1:0] acc;
  logic                    acc_clamp, acc_first, acc_last, acc_done;
  // bit 0 of half is dropped by the final shift
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0]      half;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (tag_sum.pos == '0) begin
      acc       <= SUM_W'(tree);
      acc_clamp <= tag_sum.clamp;
    end else begin
      acc       <= acc + SUM_W'(tree);
      acc_clamp <= acc_clamp | tag_sum.clamp;
    end
    acc_first <= tag_sum.first;
    acc_last  <= tag_sum.last;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) acc_done <= 1'b0;
    else     acc_done <= tag_sum.valid && tag_sum.pos == POS_W'(FOLD - 1) && !flush;

  // rnd_17: (acc + 2^16) >>> 17
  assign half = 18'(signed'(acc[SUM_W-1:16])) + 18'sd1;

  always_ff @(posedge clk) begin
    out_first <= acc_first;
    out_last  <= acc_last;
    out_clamp <= acc_clamp;
    out_beam  <= half[17:1];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) out_valid <= 1'b0;
    else     out_valid <= acc_done && !flush;

endmodule
