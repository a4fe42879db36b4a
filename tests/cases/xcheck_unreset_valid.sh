#!/usr/bin/env bash
# ============================================================================
# xcheck_unreset_valid.sh : RTL copy whose output valid has no reset
# ============================================================================

set -euo pipefail

copy=$1
source=${2:-rtl}
mkdir -p "$copy"
rm -rf "$copy/rtl"
cp -r "$source" "$copy/rtl"

# The pipeline's valid register loses its reset value
sed -i '/if (!rst_n) begin/,/end else begin/{/^ *valid *<= 1.b0;/d}' "$copy/rtl/cem_pipeline.sv"
if cmp -s "$source/cem_pipeline.sv" "$copy/rtl/cem_pipeline.sv"; then
  echo "xcheck_unreset_valid: the reset of valid was not found" >&2
  exit 1
fi
diff "$source/cem_pipeline.sv" "$copy/rtl/cem_pipeline.sv" || true
