`verilator_config
// unused outputs of primitives and status ports left open at the top
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/*.sv"
// slot_count and the phase_zero copies feed the gearbox only in the folded build
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rx_top.sv" -match "*'slot_count'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rx_top.sv" -match "*'phase_zero_next'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rx_top.sv" -match "*'phase_zero_far'*"
// status kept for probing in simulation, not mapped to registers
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rx_top.sv" -match "*'phase_found'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rx_top.sv" -match "*'phase_error'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rx_top.sv" -match "*'link_returned'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rx_top.sv" -match "*'seq_frozen'*"
// acq_pack asserts on overflow in simulation; the FIFO depth is derived so it cannot happen
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rx_top.sv" -match "*'acq_overflow'*"
// the bridge counts readback words from the request
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rx_top.sv" -match "*'rbk_last'*"
// The SRAM reset is also taken synchronously as the drain request, and the
// store reset is released synchronously after the drain (frame store chapter).
lint_off -rule SYNCASYNCNET -file "*rtl/top/rx_top.sv" -match "*rst_sram*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/rx_top.sv" -match "*rst_store*"
// the folded build takes the datapath's slot signals from the gearbox
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rx_top.sv" -match "*'copy_first'*"
// the datapath reset also feeds the synchronous reset copies of the large units
lint_off -rule SYNCASYNCNET -file "*rtl/top/rx_top.sv" -match "*rst_dp*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/rx_top.sv" -match "*rst_link*"
// gated link samples go to the testbench's link monitor only
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rx_top.sv" -match "*'link_sample'*"
