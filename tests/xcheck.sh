#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state reset simulation in Icarus
# ============================================================================

set -euo pipefail

usage() {
  echo "usage: $0 --out DIR (--design design.json [--root DIR] | --netlist FILE)" >&2
  exit 2
}

out=""
design=""
root=""
netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --out)     out=$2; shift 2 ;;
    --design)  design=$2; shift 2 ;;
    --root)    root=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    *)         usage ;;
  esac
done
[ -n "$out" ] || usage
[ -n "$design" ] || [ -n "$netlist" ] || usage

here=$(cd "$(dirname "$0")" && pwd)
fail() { echo "xcheck: FAIL, $*"; exit 1; }

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$out"
source "$here/icarus.sh"

# ============================================================================
# Sources
# ============================================================================

if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || fail "no netlist $netlist"
  sources=("$netlist")
else
  rtl_sources "$design" "${root:-$(dirname "$design")}"
fi
kit_models

# ============================================================================
# Build and run
# ============================================================================

icarus_build xcheck_tb
vvp -n "$out/xcheck_tb.vvp" > "$out/run.log" 2>&1 || true
grep '^xcheck' "$out/run.log" || true
grep -q '^xcheck: PASS' "$out/run.log" || fail "see $out/run.log"
