#!/usr/bin/env bash
# ============================================================================
# clock_gate_check.sh : pipeline datapath clock gating in Icarus
# ============================================================================

set -euo pipefail

usage() {
  echo "usage: $0 --out DIR --design design.json [--root DIR]" >&2
  exit 2
}

out=""
design=""
root=""
while [ $# -gt 0 ]; do
  case "$1" in
    --out)    out=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --root)   root=$2; shift 2 ;;
    *)        usage ;;
  esac
done
[ -n "$out" ] && [ -n "$design" ] || usage

here=$(cd "$(dirname "$0")" && pwd)
fail() { echo "gate_check: FAIL, $*"; exit 1; }

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# ============================================================================
# Sources
# ============================================================================

[ -s "$design" ] || fail "no $design"
root=${root:-$(dirname "$design")}
mapfile -t sources < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design" \
  | sed "s|^|$root/|")
[ ${#sources[@]} -gt 0 ] || fail "no files in $design"
for file in "${sources[@]}"; do
  [ -s "$file" ] || fail "no source $file"
done

# The clock gates are kit cells, and the SRAM models share a behavioural core
models=()
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  models+=("$srams/$macro.v")
done
models+=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
for file in "${models[@]}"; do
  [ -s "$file" ] || fail "no model $file"
done

# ============================================================================
# Build and run
# ============================================================================

# The cell models' conditional paths draw one 'sorry' each, which is dropped
rm -f "$out/clock_gate.vvp"
iverilog -g2012 -DFUNCTIONAL -s clock_gate_tb -o "$out/clock_gate.vvp" \
  "$here/clock_gate_tb.sv" "${sources[@]}" "${models[@]}" 2>&1 \
  | grep -v 'ifnone with an edge-sensitive path' > "$out/build.log" || true
[ -s "$out/clock_gate.vvp" ] || { grep -v sorry "$out/build.log" | tail -n 20; fail "build, see $out/build.log"; }

timeout 300 vvp -n "$out/clock_gate.vvp" > "$out/run.log" 2>&1 || true
grep '^gate_check' "$out/run.log" || true
grep -q '^gate_check: PASS' "$out/run.log" || fail "see $out/run.log"
