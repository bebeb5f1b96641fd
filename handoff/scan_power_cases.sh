#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -eq 1 ] || { echo "usage: $0 WORK_FOLDER"; exit 2; }
work=$1
cases=$root/tests/cases
limits=$root/signoff/varazze_awg.limits.toml
small=$cases/handoff_ir_small
failed=0
rm -rf "$work"
mkdir -p "$work"

# A good case must pass and a bad case must fail with its own message.
accepted() {
  name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "PASS  $name accepted"
  else
    echo "FAIL  $name refused, see $work/$name.log"
    failed=1
  fi
}

turned_down() {
  name=$1
  expected=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -qF -- "$expected" "$work/$name.log"; then
    printf 'PASS  %s turned down: %s\n' "$name" "$(grep -F -m1 -- "$expected" "$work/$name.log")"
  else
    echo "FAIL  $name not turned down with \"$expected\" (exit $status), see $work/$name.log"
    failed=1
  fi
}

scan_check() {
  python3 "$root/handoff/scan_check.py" "$@"
}

# chain tracer on databases read from the small netlists
for name in small mixed; do
  SCAN_CASE_NETLIST=$cases/handoff_scan_$name.v SCAN_CASE_DB=$work/handoff_scan_$name.odb \
    openroad -exit -no_init -no_splash -threads 1 "$root/handoff/scan_case_db.tcl" > "$work/handoff_scan_${name}_db.log" 2>&1 \
    || { echo "FAIL  database of handoff_scan_$name.v not written, see $work/handoff_scan_${name}_db.log"; failed=1; }
done
trace() {
  HANDOFF_DB=$1 SCAN_CHAINS=$2 openroad -exit -no_init -no_splash -threads 1 "$root/handoff/scan_chains.tcl" \
    && grep -v "^#" "$2" > "$2.body" && grep -v "^#" "$cases/handoff_scan_small.chains" | diff "$2.body" -
}
accepted handoff_scan_small_trace trace "$work/handoff_scan_small.odb" "$work/handoff_scan_small.chains"
turned_down handoff_scan_mixed_trace "chain 1 has flops of the domains" trace "$work/handoff_scan_mixed.odb" \
  "$work/handoff_scan_mixed.chains"

# scan protocol against small netlists
accepted handoff_scan_small scan_check --protocol "$cases/handoff_scan_small.json" \
  --netlist "$cases/handoff_scan_small.v" --chains "$cases/handoff_scan_small.chains"
turned_down handoff_scan_mixed "domain apb+dac (protocol dac)" scan_check \
  --protocol "$cases/handoff_scan_small.json" --netlist "$cases/handoff_scan_mixed.v"
turned_down handoff_scan_long "3 flops (protocol 4)" scan_check \
  --protocol "$cases/handoff_scan_long.json" --netlist "$cases/handoff_scan_small.v"
turned_down handoff_scan_unbalanced "FAIL  dac chains within 10% (2 to 3 flops)" scan_check \
  --protocol "$cases/handoff_scan_small.json" --netlist "$cases/handoff_scan_unbalanced.v"
turned_down handoff_scan_swapped "flop 2 is u_dac.band_q[2]" scan_check \
  --protocol "$cases/handoff_scan_small.json" --netlist "$cases/handoff_scan_small.v" \
  --chains "$cases/handoff_scan_swapped.chains"
turned_down handoff_scan_unreadable "no comma after pin A" scan_check \
  --protocol "$cases/handoff_scan_small.json" --netlist "$cases/handoff_scan_unreadable.v"
turned_down handoff_scan_early "protocol 18 and 19" scan_check \
  --protocol "$cases/handoff_scan_early.json" --netlist "$cases/handoff_scan_small.v" --rtl "$root/rtl"

# power and IR views of a small sign-off output
views=$work/handoff_ir_small
accepted handoff_ir_small_power python3 "$root/handoff/power_report.py" --signoff "$small" --limits "$limits" \
  --database small.odb --out "$views/power/varazze_awg.power.rpt"
accepted handoff_ir_small_reports python3 "$root/handoff/ir_report.py" --signoff "$small" \
  --outline "$small/outline.txt" --config "$small/config.toml" --limits "$limits" --database small.odb --out "$views/ir"
accepted handoff_ir_small_maps python3 "$root/handoff/ir_map.py" --signoff "$small" \
  --outline "$small/outline.txt" --config "$small/config.toml" --limits "$limits" --database small.odb --out "$views/ir"
accepted handoff_ir_small_check python3 "$root/handoff/ir_check.py" --signoff "$small" --views "$views" \
  --config "$small/config.toml" --database small.odb
turned_down handoff_ir_moved "marks 1 of 2 feed points, not (10, 9)" python3 "$root/handoff/ir_check.py" \
  --signoff "$small" --views "$views" --config "$cases/handoff_ir_moved.toml" --database small.odb
turned_down handoff_ir_not_judged "the sign-off run judged (none listed)" python3 "$root/handoff/ir_check.py" \
  --signoff "$small" --views "$views" --config "$small/config.toml" --database "$small/outline.txt" --judged
turned_down handoff_ir_unreadable "VDD.voltage.csv:4 cannot be read" python3 "$root/handoff/ir_report.py" \
  --signoff "$cases/handoff_ir_unreadable" --outline "$small/outline.txt" --config "$small/config.toml" \
  --limits "$limits" --database small.odb --out "$work/handoff_ir_unreadable"
turned_down handoff_ir_other_drop "the solver's log gives 12.00 mV" python3 "$root/handoff/ir_report.py" \
  --signoff "$cases/handoff_ir_other_drop" --outline "$small/outline.txt" --config "$small/config.toml" \
  --limits "$limits" --database small.odb --out "$work/handoff_ir_other_drop"
turned_down handoff_ir_power_other "sign-off reports 4.500 mW" python3 "$root/handoff/power_report.py" \
  --signoff "$cases/handoff_ir_power_other" --limits "$limits" --database small.odb \
  --out "$work/handoff_ir_power_other/varazze_awg.power.rpt"

if [ $failed -ne 0 ]; then
  echo "CHECK FAIL"
  exit 1
fi
echo "CHECK PASS"
