// Slot grid of the link clock, locked to the encode clock. We sample enc_ref,
// which rises in the middle of a link cycle (PLL A puts the link edges 4.17 ns
// before each reference edge), and count three link cycles per encode period
// from its rising edge. Only rising edges are used, because the falling edge
// of the 50% reference lands on a link edge. The phase is found after 17
// consecutive rises in the expected cycle, and a rise anywhere else restarts
// the count.
module slot_timer #(
  parameter int FOLD = 3
) (
  input  logic        clk_link,
  input  logic        rst_link,
  input  logic        enc_ref,
  output logic [1:0]  slot_phase,
  output logic        slot_first,
  output logic        phase_zero_next, phase_zero_far,
  output logic [31:0] slot_count,
  output logic        phase_found,
  output logic        phase_error
);

  // The link side always holds three cycles per encode period; at FOLD = 2
  // link_gearbox makes the datapath's own slot signals.
  if (FOLD != 2 && FOLD != 3) begin : g_fold_check
    $error("slot_timer: FOLD must be 2 or 3");
  end

  localparam int LAST_PHASE = 2;

  logic       ref_sync;
  logic       ref_prev;
  logic       ref_rise;
  logic [4:0] lock_count;

  cdc_sync u_ref (.clk(clk_link), .rst(rst_link), .d(enc_ref), .q(ref_sync));

  // The rise is seen two cycles after the enc_ref edge, in the last cycle
  // of the slot that starts at the encode edge.
  assign ref_rise = ref_sync && !ref_prev;

  // Phase 0 in the next cycle, resync included. A register loaded from it
  // equals slot_phase == 0 when it is set by rst_link, as slot_phase is
  // cleared. Only the gearbox uses it, so the FOLD = 3 build ties it off
  // and synthesizes exactly as without it.
  if (FOLD == 2) begin : g_phase_zero_next
    assign phase_zero_next = ref_rise || slot_phase == 2'(LAST_PHASE);
  end else begin : g_phase_zero_tied
    assign phase_zero_next = 1'b0;
  end

  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) begin
      ref_prev    <= 1'b0;
      slot_phase  <= '0;
      slot_first  <= 1'b0;
      slot_count  <= '0;
      lock_count  <= '0;
      phase_found <= 1'b0;
      phase_error <= 1'b0;
    end else begin
      ref_prev    <= ref_sync;
      phase_error <= 1'b0;

      // The counter wraps on its top bit, which differs from phase_zero_next
      // in the unused phase 3, so synthesis keeps the two functions apart.
      // Shared, the LUT sat between the slot timer and the gearbox's far
      // loads, and the counter's own loop took two long hops (-3.15 ns at
      // grade 7, run g7g).
      if (ref_rise || slot_phase[1]) begin
        slot_phase <= '0;
        slot_first <= 1'b1;
        slot_count <= slot_count + 1'b1;
      end else begin
        slot_phase <= slot_phase + 1'b1;
        slot_first <= 1'b0;
      end

      // lock check
      if (ref_rise) begin
        if (slot_phase != 2'(LAST_PHASE)) begin
          lock_count  <= '0;
          phase_error <= phase_found;
          phase_found <= 1'b0;
        end else if (lock_count != 5'd16) begin
          lock_count <= lock_count + 1'b1;
        end else begin
          phase_found <= 1'b1;
        end
      end
    end

  // Copy for the right-hand links' load steps, held mid-die, so that the
  // near LUT held beside PLL A feeds near loads only. It differs from
  // phase_zero_next only in phase 3, which never occurs, so synthesis
  // cannot merge the two or share either with the counter's clear.
  if (FOLD == 2) begin : g_phase_zero_far
    assign phase_zero_far = ref_rise || (slot_phase[1] && !(slot_phase[0] && ref_prev));
  end else begin : g_phase_zero_far_tied
    assign phase_zero_far = 1'b0;
  end

`ifndef SYNTHESIS
  always @(posedge clk_link)
    if (!rst_link && (slot_phase == 2'd3 || phase_zero_far != phase_zero_next))
      $error("slot_timer: phase 3 reached, far copy of phase_zero_next unequal");
`endif

endmodule
