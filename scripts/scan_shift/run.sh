#!/usr/bin/env bash
# Scan shift simulation of a netlist
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 DATABASE.odb|NETLIST.v BUILD_FOLDER" >&2
  exit 2
fi
design="$(realpath "$1")"
out="$(mkdir -p "$2" && realpath "$2")"
here="$(cd "$(dirname "$0")" && pwd)"
platform="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}"
start=$SECONDS

# Trace the chains and write the netlist. A broken chain is still simulated, so that the
# simulation shows where the shift fails.
echo "scan_shift: tracing chains in $design"
trace=0
env SCAN_DESIGN="$design" SCAN_BUILD="$out" PLATFORM_DIR="$platform" \
  openroad -threads 4 -no_init -no_splash -exit "$here/trace.tcl" 2>&1 | tee "$out/trace.log" || trace=$?
if [[ ! -s "$out/netlist.v" || ! -s "$out/chains.svh" ]]; then
  echo "scan_shift: FAIL, the trace wrote no netlist"
  exit 1
fi

# Build functional cell models from the slow-corner Liberty of each flavor. Yosys leaves
# out the clock gates, whose latch is a state table, and the macros become empty modules.
echo "scan_shift: building cell models from Liberty"
libraries=("$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*)
macros=("$platform"/lib/NLDM/{fakeram7_256x256,fakeram_256x128,fakeram_256x64,fakeram7_256x32,fakeram7_64x256}.lib)
script="$out/cells.ys"
: > "$script"
for library in "${libraries[@]}"; do
  echo "read_liberty -ignore_miss_func $library" >> "$script"
done
echo "read_liberty -lib ${macros[*]}" >> "$script"
echo "write_verilog -noattr $out/cells.v" >> "$script"
echo "write_verilog -noattr -blackboxes $out/macros.v" >> "$script"
TMPDIR=/tmp yosys -q -l "$out/cells.log" -s "$script" > /dev/null

# Give every clock gate in the netlist the same latch model
: > "$out/clock_gates.v"
for gate in $(grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$out/netlist.v" | sort -u); do
  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  scan_shift_clock_gate u_model (.*);\nendmodule\n' \
    "$gate" >> "$out/clock_gates.v"
done
echo "scan_shift: $(grep -c '^module' "$out/clock_gates.v") clock gate types"

# Compile and run
echo "scan_shift: compiling with Icarus"
iverilog -g2012 -o "$out/shift.vvp" -s fmp_scan_shift_tb -I "$out" \
  "$out/netlist.v" "$out/cells.v" "$out/macros.v" "$out/physical.v" \
  "$here/clock_gate.v" "$out/clock_gates.v" "$here/fmp_scan_shift_tb.sv"
echo "scan_shift: simulating"
simulation=0
vvp -n "$out/shift.vvp" | tee "$out/shift.log" || simulation=$?
if ! grep -q "^shift: all 16 chains shift" "$out/shift.log"; then
  simulation=1
fi

# Verdict
echo "scan_shift: $((SECONDS - start)) s"
if [[ $trace -ne 0 || $simulation -ne 0 ]]; then
  echo "scan_shift: FAIL (trace status $trace, simulation status $simulation)"
  exit 1
fi
echo "scan_shift: pass, every chain shifts in $(basename "$design")"
