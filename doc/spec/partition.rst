Unit partition
--------------

The top level ``rx_top`` instantiates the units below. Every signal between
units is listed here, so each unit can be written and tested alone. Fields of
``cfg_t``, ``table_write_t`` and ``acq_word_t`` are defined in ``rx_pkg``.
Each destination domain receives its own copy of ``cfg_t`` through
``cfg_cdc``. Every unit takes the parameter ``FOLD`` (cycles per slot).

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Inputs
     - Outputs
   * - ``clock_reset``
     - all
     - ``enc_clk``, ``usb_clk``, ``rst_n``
     - every clock and reset
   * - ``slot_timer``
     - clk_link
     - ``enc_ref``
     - ``slot_phase``, ``slot_first``, ``phase_zero_next``, ``phase_zero_far``, ``slot_count``
   * - ``link_rx`` x4
     - clk_word, clk_link
     - pins ``dco``, ``fco``, ``data[7:0]``; ``slot_first``, ``slot_phase``, ``line_start``, ``enable``, ``train_start``
     - ``sample[7:0][11:0]``, ``live``, ``train_done``, events
   * - ``link_gearbox``
     - clk_link to clk_dp
     - samples, ``live``, slot signals (grade 7 only)
     - the same in clk_dp
   * - ``sequencer``
     - clk_dp
     - pins ``line_sync``, ``frame_sync``; slot signals, cfg, ``pipe_busy``, ``live[3:0]``
     - ``line_start``, ``line_tx``, frame events, ``scanning``
   * - ``beamformer``
     - clk_dp
     - slot signals, ``sample[31:0][11:0]``, ``line_start``, cfg, table writes
     - ``beam_valid``, ``beam_first``, ``beam_last``, ``beam[3:0]``, ``busy``
   * - ``rx_chain`` x4
     - clk_dp
     - ``in_valid``, ``in_first``, ``in_last``, ``in_data``, cfg, table writes
     - I/Q and pixel streams, ``busy``
   * - ``acq_pack``
     - clk_dp to clk_sram
     - four I/Q and pixel streams, ``line_tx``, frame events
     - ``acq_word_t`` stream in clk_sram
   * - ``frame_store``
     - clk_sram
     - ``acq_word_t`` stream, cfg, readback requests
     - SRAM commands, frame and readback packet streams into clk_bridge
   * - ``sram_ctrl``
     - clk_sram
     - SRAM commands
     - SRAM pins, read data
   * - ``bridge``
     - clk_bridge
     - bridge pins, packet streams
     - register requests, table writes
   * - ``table_loader``
     - clk_bridge to clk_dp
     - table writes
     - ``tbl_we``, ``table_write_t``
   * - ``regs``
     - clk_ctrl
     - register requests, status
     - ``cfg_t``, SPI pins, ``adc_pdwn``

Stream conventions
^^^^^^^^^^^^^^^^^^

A stream has ``valid`` and ``data`` and, where the receiver can stall,
``ready``. A word moves in a cycle where both are high. Streams inside the
datapath (``beam_*``, I/Q, pixels) carry at most one word per slot and never
stall. Every stream that crosses a clock does so through ``dc_fifo`` or
``hs_cdc``.

The link outputs hold ``sample`` and ``live`` for a whole slot and change them
in the cycle where ``slot_first`` is high. The sample a link presents in slot
s is the conversion of encode edge ``s - CONV_LATENCY - LINK_LATENCY_SLOTS``
for every link, so the 32 channels are aligned. ``line_start`` is high in the
``slot_first`` cycle of the slot in which sample 0 of the line is presented.

The beamformer produces one output per slot, ``beam_valid`` for one cycle,
``beam_first`` with k = 0 and ``beam_last`` with k = N - 1. Each ``rx_chain``
produces ``iq_valid`` with ``iq_index`` (point m) and ``iq_i``, ``iq_q``, and
``pix_valid`` with ``pix_index`` and ``pix``. ``busy`` of every unit is high
from the line start it sees until its last output of the line has left it.
