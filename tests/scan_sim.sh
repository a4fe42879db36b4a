#!/usr/bin/env bash
# ============================================================================
# scan_sim.sh : shift simulation of the scan-stitched netlist
# ============================================================================

set -euo pipefail

usage() {
  echo "usage: $0 --out DIR (--db PLACED.odb | --netlist FILE --chains FILE) [--core N] [--fabric N]" >&2
  exit 2
}

out=""
database=""
netlist=""
chains=""
core_chains=7
fabric_chains=1
while [ $# -gt 0 ]; do
  case "$1" in
    --out)     out=$2; shift 2 ;;
    --db)      database=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --chains)  chains=$2; shift 2 ;;
    --core)    core_chains=$2; shift 2 ;;
    --fabric)  fabric_chains=$2; shift 2 ;;
    *)         usage ;;
  esac
done
[ -n "$out" ] || usage

here=$(cd "$(dirname "$0")" && pwd)
fail() { echo "scan_sim: FAIL, $*"; exit 1; }

for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
stdcell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libs=$(ls $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib 2> /dev/null || true)
[ -s "$stdcell_lib" ] || fail "no cell library $stdcell_lib"
[ -n "$sram_libs" ] || fail "no SRAM libraries"
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

# ============================================================================
# Netlist and chain list
# ============================================================================

if [ -n "$database" ]; then
  [ -s "$database" ] || fail "no database $database"
  netlist=$out/woodruff_cem_scan.v
  chains=$out/chains.txt
  rm -f "$netlist" "$chains"
  SCAN_DB=$database SCAN_OUT=$out openroad -no_init -exit -threads 4 "$here/scan_netlist.tcl" \
    > "$out/scan_netlist.log" 2>&1 || { grep '^scan_netlist' "$out/scan_netlist.log"; fail "chain trace, see $out/scan_netlist.log"; }
  grep -E '^scan_netlist: (chain|[0-9]+ spare)' "$out/scan_netlist.log"
fi
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$chains" ] || fail "no chain list $chains"

on_core=$(awk '$2 == "clk_core"' "$chains" | wc -l)
on_fabric=$(awk '$2 == "clk_fabric"' "$chains" | wc -l)
[ "$on_core" -eq "$core_chains" ] || fail "$on_core chains on clk_core, $core_chains expected"
[ "$on_fabric" -eq "$fabric_chains" ] || fail "$on_fabric chains on clk_fabric, $fabric_chains expected"

# ============================================================================
# Cell models
# ============================================================================

# Cells from Liberty functions, SRAMs as empty boxes
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $stdcell_lib; write_verilog -noattr $out/cells.v" \
  || fail "cell models, see $out/cells.log"
yosys -q -p "$(for lib in $sram_libs; do echo "read_liberty -lib $lib;"; done) write_verilog -noattr -blackboxes $out/srams.v" \
  > "$out/srams.log" 2>&1 || fail "SRAM boxes, see $out/srams.log"

# ============================================================================
# Build and run
# ============================================================================

rm -rf "$out/obj"
verilator --binary --timing -j 8 --build-jobs 8 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module scan_shift_tb --Mdir "$out/obj" \
  "$here/scan_shift_tb.sv" "$here/scan_clock_gates.v" "$out/cells.v" "$out/srams.v" "$netlist" \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "build, see $out/build.log"; }

"$out/obj/Vscan_shift_tb" +chains="$chains" +verilator+rand+reset+2 +verilator+seed+5 \
  > "$out/run.log" 2>&1 || true
grep '^scan_shift' "$out/run.log" || true

total=$((core_chains + fabric_chains))
grep -q "^scan_shift: PASS, $total chains" "$out/run.log" || fail "see $out/run.log"
echo "scan_sim: PASS, $total chains"
