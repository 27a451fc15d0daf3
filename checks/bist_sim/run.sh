#!/usr/bin/env bash
# usage: checks/bist_sim/run.sh NETLIST WORK_DIR JOBS "NAME +PLUSARG..."...
set -euo pipefail

netlist=$1
work=$2
limit=$3
shift 3
here=$(dirname "$0")
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "BIST SIM FAIL $*"
  exit 1
}

for file in "$netlist" "$cells/sg13g2_udp.v"; do
  [[ -f $file ]] || fail "missing $file"
done
command -v iverilog >/dev/null || fail "iverilog not found"
(( $# > 0 )) || fail "no case given"
rm -rf "$work"
mkdir -p "$work"

# BUILD
python3 "$here/fault_sites.py" "$netlist" "$work/bist_faults.svh" || fail "no fault sites"
"$here/../scan_shift_sim/cell_models.sh" "$work/cells.v" || fail "no cell models"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s bist_tb -I "$work" -o "$work/bist.vvp" \
  "$here/bist_tb.sv" "$netlist" "$work/cells.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "iverilog failed"; }
built=$(date +%s)
echo "build $((built - start)) s"

# RUN
# One simulation a case, at most JOBS at a time.
names=()
pids=()
for case in "$@"; do
  read -r name plusargs <<< "$case"
  [[ -n $name && ! -e $work/$name.log ]] || fail "bad or repeated case '$case'"
  while (( $(jobs -rp | wc -l) >= limit )); do
    wait -n || true
  done
  # shellcheck disable=SC2086
  vvp -n "$work/bist.vvp" $plusargs > "$work/$name.log" 2>&1 &
  names+=("$name")
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done
echo "simulation $(( $(date +%s) - built )) s on $limit jobs"

# VERDICT
failed=0
for name in "${names[@]}"; do
  log=$work/$name.log
  verdict=$(grep -E '^BIST SIM (PASS|FAIL)' "$log" | tail -1)
  [[ -n $verdict ]] || verdict="BIST SIM FAIL no verdict, see $log"
  printf '%-14s %s\n' "$name" "$(grep -E '^fault: ' "$log" | head -1)"
  grep -E '^(BIST done|BIST_FAIL reads|fault activated|FAIL )' "$log" | sed 's/^/               /'
  printf '%-14s %s\n' "$name" "$verdict"
  [[ $verdict == "BIST SIM PASS" ]] || failed=$((failed + 1))
done
if (( failed )); then
  echo "BIST SIM FAIL $failed of ${#names[@]} cases"
  exit 1
fi
echo "BIST SIM PASS ${#names[@]} cases"
