# ============================================================================
# timing_model.tcl : Liberty view of the block in one mode and corner
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl

# Only this corner's libraries are loaded. With several corners in one
# session the fast view takes the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set ::env(CORNERS) $corner
load_views
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set mode    $::env(HANDOFF_MODE)
set library $::env(DESIGN_NAME)_${mode}_$corner

# The model is written under a draft name, since the session keeps the
# library that it wrote and would skip reading back the same name
close [file tempfile written .lib]
write_timing_model -library_name ${library}_draft -cell_name $::env(DESIGN_NAME) $written

# ============================================================================
# Header
# ============================================================================

set note $::env(HANDOFF_NOTE)
set in [open $written]
set text [read $in]
close $in
file delete $written
set header "library (${library}_draft) \{\n  comment                        : \"\";\n"
if {[string first $header $text] != 0} {
  error "timing_model: unexpected library header in the model of $library"
}
regsub {^sg13g2_stdcell_} [file rootname [file tail [lindex $::env([string toupper $corner]_LIB_FILES) 0]]] {} condition
set out [open $::env(HANDOFF_OUT) w]
puts $out "/*\n  $::env(DESIGN_NAME), $mode mode, $condition\n  $note\n*/"
puts -nonewline $out [string map [list $header "library ($library) \{\n  comment                        : \"$note\";\n"] $text]
close $out

# The finished file must read back under its own name
read_liberty $::env(HANDOFF_OUT)
if {[llength [get_lib_cells -quiet $library/$::env(DESIGN_NAME)]] != 1} {
  error "timing_model: $library does not read back"
}
puts "timing_model: $library [expr {[clock seconds] - $stage_start}] s"
