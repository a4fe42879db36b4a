# ============================================================================
# icarus.sh : RTL sources, kit models and build for Icarus checks
# ============================================================================

# Sourced by a check that defines fail() and sets out and here

# Sets sources from the file list of design.json, relative to root
rtl_sources() {
  local design=$1 root=$2 file
  [ -s "$design" ] || fail "no $design"
  mapfile -t sources < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design" \
    | sed "s|^|$root/|")
  [ ${#sources[@]} -gt 0 ] || fail "no files in $design"
}

# Sets models to the kit's cell and SRAM models. The SRAM models instantiate
# a shared behavioural core.
kit_models() {
  local cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  local srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  local macro file
  models=()
  for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    models+=("$srams/$macro.v")
  done
  models+=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
  for file in "${sources[@]}"; do
    [ -s "$file" ] || fail "no source $file"
  done
  for file in "${models[@]}"; do
    [ -s "$file" ] || fail "no model $file"
  done
}

# Builds testbench top over the sources and models into out/top.vvp. The
# cell models' conditional paths draw one 'sorry' each, which is dropped.
icarus_build() {
  local top=$1
  rm -f "$out/$top.vvp"
  iverilog -g2012 -DFUNCTIONAL -s "$top" -o "$out/$top.vvp" \
    "$here/$top.sv" "${sources[@]}" "${models[@]}" 2>&1 \
    | grep -v 'ifnone with an edge-sensitive path' > "$out/build.log" || true
  [ -s "$out/$top.vvp" ] || { grep -v sorry "$out/build.log" | tail -n 20; fail "build, see $out/build.log"; }
}
