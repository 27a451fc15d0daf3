#!/usr/bin/env bash
# usage: checks/scan_capture_sim/run.sh NETLIST WORK_DIR PATTERNS JOBS [REFERENCE_NETLIST]
set -euo pipefail

netlist=$1
work=$2
patterns=$3
jobs=$4
design=${5:-$1}
here=$(dirname "$0")
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "SCAN CAPTURE FAIL $*"
  exit 1
}

for file in "$netlist" "$design" "$cells/sg13g2_udp.v"; do
  [[ -f $file ]] || fail "missing $file"
done
command -v iverilog >/dev/null || fail "iverilog not found"
(( patterns >= jobs && jobs >= 1 )) || fail "need at least one pattern a job"
rm -rf "$work"
mkdir -p "$work"

# CHAINS AND REFERENCE COPY
# Both come from the netlist as designed, which is the netlist under test
# unless a broken copy of it is being run.
python3 "$here/trace_chains.py" "$design" "$work/chains.txt" || fail "chains do not trace"
python3 "$here/reference_netlist.py" "$design" "$work/chains.txt" "$work/reference.v" || fail "no reference netlist"
plusargs=()
while read -r word chain word2 length; do
  plusargs+=("+length$chain=$length")
done < <(grep '^chain ' "$work/chains.txt")
(( ${#plusargs[@]} == 16 )) || fail "${#plusargs[@]} chains traced, not 16"

# BUILD
"$here/../scan_shift_sim/cell_models.sh" "$work/cells.v" || fail "no cell models"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s scan_capture_tb -o "$work/scan_capture.vvp" \
  "$here/scan_capture_tb.sv" "$here/reference_models.v" "$netlist" "$work/reference.v" \
  "$work/cells.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "iverilog failed"; }
built=$(date +%s)
echo "build $((built - start)) s"

# RUN
# The patterns are split between the jobs, each a simulation of its own that
# loads its first pattern and unloads its last.
pids=()
first=0
for (( job = 0; job < jobs; job++ )); do
  count=$(( (patterns * (job + 1)) / jobs - first ))
  vvp -n "$work/scan_capture.vvp" "${plusargs[@]}" +first=$first +patterns=$count > "$work/sim_$job.log" 2>&1 &
  pids+=($!)
  first=$((first + count))
done
crashed=0
for pid in "${pids[@]}"; do
  wait "$pid" || crashed=1
done
echo "simulation $(( $(date +%s) - built )) s on $jobs jobs"
(( crashed == 0 )) || fail "a simulation crashed, see $work/sim_*.log"

# VERDICT
for (( job = 0; job < jobs; job++ )); do
  grep -q '^SCAN CAPTURE \(PASS\|FAIL\)' "$work/sim_$job.log" || fail "job $job gave no verdict, see $work/sim_$job.log"
done
cat "$work"/sim_*.log | grep -E '^pattern [0-9]+:' | sort -n -k2
awk '
  FNR == NR && $1 ~ /^[0-9]+$/ { names[$1 " " $2] = $3; next }
  /^MISMATCH pattern .* chain / {
    split($0, field, /[ :]+/)
    print $0 "  " names[field[5] " " field[7]]
  }
  /^MISMATCH pattern .* output / { print }
  /^chain / { compared[$2] += $7; masked[$2] += $9; errors[$2] += $11; chain_length[$2] = $4 }
  /^outputs compared/ { outputs += $3; outputs_masked += $5; output_errors += $7 }
  /^patterns / { gsub(",", ""); patterns += $2; shifts += $5; captures += $8 }
  END {
    for (chain = 0; chain < 16; chain++) {
      printf "chain %2d length %5d bits compared %6d masked %5d mismatches %5d\n",
        chain, chain_length[chain], compared[chain], masked[chain], errors[chain]
      total += errors[chain] + (compared[chain] == 0)
    }
    printf "outputs compared %d masked %d mismatches %d\n", outputs, outputs_masked, output_errors
    printf "patterns %d, shift pulses %d, capture pulses %d\n", patterns, shifts, captures
    total += output_errors
    print (total == 0 ? "SCAN CAPTURE PASS" : "SCAN CAPTURE FAIL " total " mismatches")
  }' "$work/chains.txt" "$work"/sim_*.log | tee "$work/verdict.txt"
grep -q '^SCAN CAPTURE PASS$' "$work/verdict.txt"
