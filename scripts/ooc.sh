#!/bin/bash
# Place and route of one unit alone: ooc.sh UNIT SEED OUTDIR (OOC_GRADE=7 for grade 7, default 8)
# Units: beamformer, chain, envelope, link, framestore, bridge, regs, sequencer.
set -euo pipefail
cd "$(dirname "$0")/.."
unit=$1
seed=$2
out=$3
PYTHON=${PYTHON:-python3}
mkdir -p "$out"

common="rtl/common/rx_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/pulse_cdc.sv rtl/common/count_cdc.sv
  rtl/common/cfg_cdc.sv rtl/common/dc_fifo.sv rtl/common/hs_cdc.sv rtl/common/sdp_ram.sv"
host="rtl/host/host_pkg.sv $(ls rtl/host/*.sv | grep -v _pkg.sv)"
link="rtl/common/rx_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv
  rtl/link/link_ram.sv rtl/link/link_fifo.sv rtl/link/slot_timer.sv rtl/link/link_align.sv rtl/link/link_rx.sv"
place=(--out-of-context)
prepare=""
finish=""
case "$unit" in
  beamformer)
    top=beamformer
    files="syn/ecp5_blackbox.sv $(cat tests/unit/beamformer/smoke/sources.txt)"
    place+=(--freq 160) ;;
  chain)
    top=rx_chain
    files="syn/ecp5_blackbox.sv rtl/common/rx_pkg.sv rtl/common/sdp_ram.sv $(ls rtl/chain/*.sv)"
    place+=(--freq 160) ;;
  envelope)
    top=chain_envelope
    files="rtl/common/rx_pkg.sv rtl/chain/chain_envelope.sv"
    place+=(--freq 160) ;;
  link)
    # DELAYF and IDDRX2F must sit at their pads, so the link is placed on
    # converter A's pins with PLL A instead of out of context.
    top=link_timing_top
    files="syn/ecp5_blackbox.sv $link tests/unit/link/smoke/link_timing_top.sv"
    place=(--lpf tests/unit/link/smoke/link_timing_top.lpf --freq 160) ;;
  framestore)
    top=framestore_ooc
    files="$common rtl/sram/store_fifo.sv rtl/sram/acq_pack.sv rtl/sram/frame_store.sv rtl/sram/sram_ctrl.sv
      rtl/sram/framestore_ooc.sv"
    place+=(--pre-pack scripts/ooc/framestore.py) ;;
  bridge|regs|sequencer)
    # Without pads the pin flops and tristates cannot be placed, so they are
    # timed as ordinary logic here.
    top=$unit
    files="syn/ecp5_blackbox.sv $common $host"
    prepare="tribuf -formal;"
    finish="setattr -unset syn_useioff;"
    place+=(--pre-pack scripts/ooc/$unit.py) ;;
  *)
    echo "ooc: unknown unit $unit (beamformer, chain, envelope, link, framestore, bridge, regs, sequencer)"
    exit 2 ;;
esac

# LUT mapping with the whole design's delay target (scripts/synth.sh), so a
# unit's depth is the depth it gets in the device. synth_ecp5's own mapping
# put up to nine LUT levels in front of the link's branch flags.
files=$(echo $files)
yosys -q -l "$out/synth.log" -p "
  read_slang --allow-use-before-declare --empty-blackboxes -G FOLD=3 -Irtl/chain --top $top $files;
  $prepare
  synth_ecp5 -nowidelut -top $top -run :map_luts;
  techmap -map +/lattice/latches_map.v;
  abc9 -W 300 -D 2500;
  clean;
  synth_ecp5 -nowidelut -top $top -run map_cells:;
  $finish
  write_json $out/$top.json;
  tee -q -o $out/stat.txt stat"

start=$(date +%s)
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed "${OOC_GRADE:-8}" --placer static --seed "$seed" "${place[@]}" \
  --json "$out/$top.json" --report "$out/report.json" --detailed-timing-report -l "$out/pnr.log" -q || status=$?
echo "ooc: $unit seed $seed, nextpnr exit $status, $(( $(date +%s) - start )) s"
$PYTHON scripts/timing_report.py "$out/report.json" > "$out/timing.txt" || true
sed -n '1,/^$/p' "$out/timing.txt"

# The link's clocks come from its PLL at 120 MHz, so its 160 MHz aim is read
# from the achieved figures.
if [ "$unit" = link ]; then
  $PYTHON - "$out/report.json" <<'PYTHON' || status=1
import json, sys
fmax = json.load(open(sys.argv[1]))["fmax"]
low = {name: f["achieved"] for name, f in fmax.items() if f["achieved"] < 160}
print("link: every clock at or above 160 MHz" if not low else f"link: below 160 MHz: {low}")
sys.exit(1 if low else 0)
PYTHON
fi
exit $status
