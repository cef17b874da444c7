# Receive image: build and test entry points
SHELL  := /bin/bash
PYTHON ?= python3
export PYTHON
BUILD  ?= build
GRADE  ?= 8
SEED   ?= 1
UNIT   ?= beamformer
FOLD   := $(if $(filter 7,$(GRADE)),2,3)

.PHONY: test lint synth pack pnr pnr-seeds release ooc model full-frame full-pause link-sweep coverage fourstate crossings setup-paths netlist-smoke spread rebuild-all clean

# CI entry: lint, unit and top-level tests, synthesis and pack
test:
	$(PYTHON) tests/runner.py

lint:
	$(PYTHON) tests/runner.py --group lint

synth:
	scripts/synth.sh $(GRADE) $(BUILD)/synth-g$(GRADE)

pack: synth
	scripts/pack.sh $(GRADE) $(BUILD)/synth-g$(GRADE)

# Full-size runs, outside CI
pnr: synth
	scripts/pnr.sh $(GRADE) $(SEED) $(BUILD)/synth-g$(GRADE) $(BUILD)/pnr-g$(GRADE)-s$(SEED)

pnr-seeds: synth
	for s in 1 2 3 4; do scripts/pnr.sh $(GRADE) $$s $(BUILD)/synth-g$(GRADE) $(BUILD)/pnr-g$(GRADE)-s$$s & done; wait

# one unit placed alone, as its run records were made
ooc:
	scripts/ooc.sh $(UNIT) $(SEED) $(BUILD)/ooc-$(UNIT)$(if $(OOC_GRADE),-g$(OOC_GRADE))-s$(SEED)

full-frame:
	tests/top/run_top.sh full_frame $(BUILD)/top-full --fold $(FOLD) --limit-us 40000

# three product-size frames at 125 us a transmit with a 2 ms host pause
full-pause:
	tests/top/run_top.sh full_pause $(BUILD)/top-full-pause --fold $(FOLD) --period 5000 --host-pause 1 2000 --no-readback --limit-us 60000

# first link alignment against converter output delay
link-sweep:
	tests/top/link_sweep.sh $(BUILD)/link-sweep

# clock crossings of a routed run bounded by their routed delays
crossings:
	$(PYTHON) scripts/crossings.py --grade $(GRADE) $(BUILD)/pnr-g$(GRADE)-s$(SEED)/report.json
	$(PYTHON) scripts/timing_report.py $(BUILD)/pnr-g$(GRADE)-s$(SEED)/report.json

# every register input that misses setup in a routed run, by unit
setup-paths:
	$(PYTHON) scripts/setup_paths.py $(BUILD)/pnr-g$(GRADE)-s$(SEED)

# line coverage of the RTL by every top-level case at the grade's fold
coverage:
	scripts/coverage.sh $(BUILD)/coverage-f$(FOLD) --fold $(FOLD) --jobs 4 --min 90

# the synthesized netlist through the reset and register-read testbench
netlist-smoke: synth
	scripts/netlist_smoke.sh $(BUILD)/synth-g$(GRADE) $(BUILD)/netlist-smoke-g$(GRADE)

# X propagation from power-up through reset and a register read (Icarus)
fourstate:
	scripts/fourstate.sh $(BUILD)/fourstate $(FOLD)

# every release check in one run, summary in $(BUILD)/release-g$(GRADE)/summary.md
release:
	scripts/release.sh $(GRADE) $(BUILD)/release-g$(GRADE)

# timing spread of seeds 1 to 12, table in $(BUILD)/spread-g$(GRADE)/spread.md
spread:
	scripts/spread.sh $(GRADE) $(BUILD)/spread-g$(GRADE)

# Both releases, then both spreads. Each step runs even if one before it
# fails, and the target fails if any did.
rebuild-all:
	status=0; \
	$(MAKE) release GRADE=8 || status=1; \
	$(MAKE) release GRADE=7 || status=1; \
	$(MAKE) spread GRADE=8 || status=1; \
	$(MAKE) spread GRADE=7 || status=1; \
	exit $$status

include mk/model.mk

clean:
	rm -rf $(BUILD)/*
