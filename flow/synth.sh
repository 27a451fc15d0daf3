#!/usr/bin/env bash
# usage: flow/synth.sh BUILD ORFS_WORK "RTL FILES" "DONT_USE CELLS"
set -euo pipefail
build=$1
work=$(realpath -m "$2")
mkdir -p "$build/logs" "$build/reports"
rm -rf "$work"

make -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$work" \
  VERILOG_FILES="$3" DONT_USE_CELLS="$4" synth

results=$work/results/ihp-sg13g2/bixbyite_wfs/base
cp "$results/1_2_yosys.v" "$build/1_synth.v"
cp "$work/reports/ihp-sg13g2/bixbyite_wfs/base/synth_stat.txt" "$build/reports/1_synth_stat.txt"
cp "$work/logs/ihp-sg13g2/bixbyite_wfs/base/"*.log "$build/logs/"
cp "$results/1_synth.odb" "$build/1_synth.odb"
FLOW_BUILD="$build" FLOW_DONT_USE="$4" openroad -exit -no_init -log "$build/logs/1_3_buffers.log" flow/synth_buffers.tcl
UNIT_DB="$build/1_synth.odb" UNIT_REPORT="$build/reports/1_synth_units.txt" \
  openroad -exit -no_init flow/unit_cells.tcl
