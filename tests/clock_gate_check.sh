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
mkdir -p "$out"
source "$here/icarus.sh"

# ============================================================================
# Build and run
# ============================================================================

rtl_sources "$design" "${root:-$(dirname "$design")}"
kit_models
icarus_build clock_gate_tb
timeout 300 vvp -n "$out/clock_gate_tb.vvp" > "$out/run.log" 2>&1 || true
grep '^gate_check' "$out/run.log" || true
grep -q '^gate_check: PASS' "$out/run.log" || fail "see $out/run.log"
