#!/bin/bash
# SDIO timing check of the converter SPI model: run_sdio.sh [fall|rise|early]
# rise and early are bad inputs, and pass only when the model flags them.
set -euo pipefail
cd "$(dirname "$0")/../../../.."
source tests/unit/host/lib/vtest.sh
launch=${1:-fall}
log=build/utest-ctl/spi-sdio/$launch.log
vbuild spi-sdio tb_spi_sdio tests/tb/spi_model.sv tests/unit/host/spi_model/tb_spi_sdio.sv

case $launch in
  fall)
    vrun "$log" +launch=fall ;;
  rise|early)
    [ $launch = rise ] && message="SDIO changed [0-9]+ ps after SCLK rose" \
                       || message="SDIO changed [0-9]+ ps before SCLK rose"
    rc=0
    "$VBIN" +launch=$launch > "$log" 2>&1 || rc=$?
    grep -E "^(CHECK FAIL|RESULT)" "$log" || true
    [ $rc -eq 0 ] || vtest_fail "simulator exit $rc, log $log"
    flagged=$(grep -cE "spi_model: $message" "$log" || true)
    others=$(grep "spi_model: " "$log" | grep -cvE "spi_model: $message" || true)
    grep -qE "^RESULT FAIL .*launch=$launch$" "$log" || vtest_fail "bad input $launch not failed, log $log"
    [ "$flagged" -gt 0 ] || vtest_fail "bad input $launch failed without the SDIO message, log $log"
    [ "$others" -eq 0 ] || vtest_fail "bad input $launch raised $others other model errors, log $log"
    echo "RESULT PASS checks=1 bad input $launch flagged $flagged times" ;;
  *)
    vtest_fail "unknown launch $launch" ;;
esac
