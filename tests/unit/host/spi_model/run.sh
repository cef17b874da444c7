#!/bin/bash
# Hold check of the converter SPI model: run.sh
set -euo pipefail
cd "$(dirname "$0")/../../../.."
source tests/unit/host/lib/vtest.sh
vbuild spi-model tb_spi_model tests/tb/spi_model.sv tests/unit/host/spi_model/tb_spi_model.sv
vrun build/utest-ctl/spi-model/run.log
