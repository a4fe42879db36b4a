# ============================================================================
# constraints.tcl : one mode's constraints with numeric port budgets
# ============================================================================

source $::env(PROJECT_ROOT)/flow/load.tcl

set corner $::env(HANDOFF_CORNER)
set ::env(CORNERS) $corner
load_views
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_$mode.sdc

close [file tempfile written .sdc]
write_sdc -no_timestamp -digits 4 $written

# ============================================================================
# Port budgets against the clock ports
# ============================================================================

# A delay against a reference pin counts from that register's clock arrival,
# the late one for -max and the early one for -min, as OpenSTA times it. The
# arrival is added to an input delay and taken from an output delay, so that
# each budget stands against its clock port and the file reads no helper.
set in [open $written]
set out [open $::env(HANDOFF_OUT) w]
puts $out "# $::env(DESIGN_NAME) $mode mode at the $corner corner, port delays from the clock ports"
set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{(.*)\}\] (\[get_ports .*)$}
set resolved 0
while {[gets $in line] >= 0} {
  if {[regexp $pattern $line -> command kind delay options pin ports]} {
    if {![regexp { -(min|max)( |$)} $options -> side]} {
      error "constraints: no -min or -max in: $line"
    }
    set edge [expr {[regexp { -clock_fall( |$)} $options] ? "fall" : "rise"}]
    set arrival [get_property [get_pins $pin] arrival_${side}_$edge]
    set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
    set line [format "%s %.4f %s %s" $command $delay $options $ports]
    incr resolved
  }
  puts $out $line
}
close $in
close $out
file delete $written
puts "constraints: $resolved port delays resolved at $corner"
