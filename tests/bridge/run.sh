#!/bin/bash
# Ring bridge testbench run
set -u -o pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

name=${1:?usage: tests/bridge/run.sh NAME [PLUSARG...]}
shift
out=build/bridge
log=$out/$name.log
mkdir -p $out
rm -f $log

fail() {
  echo "bridge: $1" | tee -a $log
  echo "BRIDGE FAIL" | tee -a $log
  exit 1
}

# Check the simulator
for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null 2>&1 || fail "$tool is missing"
done

# Compile the bridge and its synchronizers with the bench
echo "bridge: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -Wall -Wno-timescale -o $out/$name.vvp tests/bridge/ring_bridge_tb.sv rtl/ring_bridge.sv rtl/sync_cell.sv \
  2>&1 | tee -a $log || fail "compilation failed"

# Run every case, stopping a hung simulation after two minutes
timeout 120 vvp -n $out/$name.vvp "$@" 2>&1 | tee -a $log
status=$?
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation exited with status $status"

# Pass only on a last verdict of BRIDGE PASS
verdict=$(grep -E "^BRIDGE (PASS|FAIL)$" $log | tail -n 1)
[ -n "$verdict" ] || fail "no verdict line in $log"
[ "$verdict" = "BRIDGE PASS" ]
