#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
database=$root/build/flow/5_place.odb
build=$root/build/verif2/scan/run
fault=""
seed=1
jobs=4

fail() {
  echo "$1"
  echo "CHECK FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --database)
      [ $# -ge 2 ] || fail "--database needs a path"
      database=$2
      shift 2
      ;;
    --fault)
      [ $# -ge 2 ] || fail "--fault needs the name of a script in tests/scan/faults"
      fault=$here/faults/$2.tcl
      [ -f "$fault" ] || fail "no fault $fault"
      build=$root/build/verif2/scan/fault_$2
      shift 2
      ;;
    --seed)
      [ $# -ge 2 ] || fail "--seed needs a number"
      seed=$2
      shift 2
      ;;
    --jobs)
      [ $# -ge 2 ] || fail "--jobs needs a number"
      jobs=$2
      shift 2
      ;;
    *) fail "unknown option $1" ;;
  esac
done

for tool in openroad yosys verilator python3; do
  command -v $tool > /dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ] || fail "no ASAP7 liberty under \$FLOW_HOME/platforms/asap7/lib/NLDM"
[ -f "$database" ] || fail "no database $database"

rm -rf "$build"
mkdir -p "$build"
start=$(date +%s)
echo "INFO  database $database ($(date -r "$database" '+%F %T'))"

# gate netlist
SCAN_DATABASE=$database SCAN_FAULT=$fault SCAN_BUILD=$build \
  openroad -threads 1 -no_init -no_splash -exit "$here/write_netlist.tcl" > "$build/openroad.log" 2>&1 \
  || fail "openroad failed, see $build/openroad.log"
grep "^fault:" "$build/openroad.log"

# chains traced in the netlist
python3 "$here/netlist.py" "$build/netlist.v" --out "$build" || fail "netlist trace failed"
longest=$(awk 'BEGIN { n = 0 } $3 > n { n = $3 } END { print n }' "$build/chains.txt")
[ "$longest" -gt 0 ] || fail "no chain could be traced"
cycles=$((2 * longest + 64))

# Every cell becomes its liberty function, because the kit's Verilog models
# took 20 minutes in Icarus for the same run.
SCAN_ROOT=$root SCAN_BUILD=$build yosys -q -l "$build/yosys.log" -c "$here/flatten.tcl" > /dev/null 2>&1 \
  || fail "yosys failed, see $build/yosys.log"

verilator --binary --timing -j "$jobs" --build-jobs "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_tb -Mdir "$build/obj" -CFLAGS -O0 --output-split 10000 \
  "$here/scan_tb.v" "$build/flat.v" "$here/icg_model.v" \
  "$root"/sim/fakeram*.v \
  > "$build/verilator.log" 2>&1 || fail "verilator failed, see $build/verilator.log"

# Flops start from random values, not from zero.
echo "INFO  shifting $cycles cycles, three times"
(cd "$build" && ./obj/Vscan_tb +cycles=$cycles +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed) \
  > "$build/simulation.log" 2>&1 || fail "simulation failed, see $build/simulation.log"

python3 "$here/check.py" "$build"
verdict=$?
echo "INFO  run time $(($(date +%s) - start)) s, files in $build"
if [ $verdict -ne 0 ]; then
  echo "CHECK FAIL"
  exit 1
fi
echo "CHECK PASS"
