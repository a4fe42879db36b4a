# ============================================================================
# rc_correlation_fault.tcl : estimate with data-path wire capacitance 25% high
# ============================================================================

# Names compared without their SPEF and Verilog escapes
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc clock_nets {} {
  set names {}
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[llength [get_property $pin clocks]]} {
        dict set names [plain_name [get_full_name $net]] 1
        break
      }
    }
  }
  return $names
}

# The estimate's SPEF leaves out the capacitance of its pin nodes, which the
# net total still counts. That shortfall is put back evenly on the net's pins,
# or the estimate would read back about 2% fast.
proc scale_spef {in_file out_file clocks scale} {
  set in [open $in_file]
  set out [open $out_file w]
  set scaled 0
  set kept 0
  set section ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
      if {[dict exists $clocks [plain_name $name]]} {
        set factor 1.0
        incr kept
      } else {
        set factor $scale
        incr scaled
      }
      set pins {}
      set listed 0.0
      set index 0
      set line [format "*D_NET %s %.6g" $name [expr {$total * $factor}]]
    } elseif {[regexp {^\*[PI] (\S+)} $line -> pin]} {
      lappend pins $pin
    } elseif {$section eq "*CAP" && [string index $line 0] eq "*"} {
      set share [expr {($total - $listed) / [llength $pins]}]
      if {$share > 0} {
        foreach pin $pins {
          puts $out [format "%d %s %.6g" [incr index] $pin [expr {$share * $factor}]]
        }
      }
    } elseif {$section eq "*CAP" && [regexp {^(\d+) (.+) (\S+)$} $line -> index nodes value]} {
      set listed [expr {$listed + $value}]
      set line [format "%d %s %.6g" $index $nodes [expr {$value * $factor}]]
    }
    if {[string index $line 0] eq "*"} {
      set section [lindex [split $line] 0]
    }
    puts $out $line
  }
  close $in
  close $out
  return [list $scaled $kept]
}

# ============================================================================
# Faulty estimate
# ============================================================================

# The check runs unchanged, with estimate_parasitics wrapped to read back a
# faulty copy of its own estimate. Only nets outside the clock network get
# the higher capacitance, so the launch clock arrivals do not move.

# A 25% rise moves the data-path delays by about 8%, so the mean error exceeds
# 3% on any layout whose own errors average within 3%. A 12% rise moves them by
# only about 4%, which an estimate that reads low can hide.
set fault_dir   $::env(RC_FAULT)
set fault_scale 1.25

rename estimate_parasitics estimate_unfaulted

proc estimate_parasitics {args} {
  global fault_dir fault_scale
  estimate_unfaulted {*}$args -spef_file $fault_dir/estimate.spef
  set clocks [clock_nets]
  foreach corner $::env(CORNERS) {
    lassign [scale_spef $fault_dir/estimate_$corner.spef $fault_dir/faulty_$corner.spef $clocks $fault_scale] scaled kept
    if {$scaled == 0 || $kept == 0} {
      error "estimate_$corner.spef: $scaled nets scaled, $kept of [dict size $clocks] clock nets found"
    }
    read_spef -corner $corner $fault_dir/faulty_$corner.spef
    puts "rc_correlation_fault: $corner, $scaled nets scaled by $fault_scale, $kept of [dict size $clocks] clock nets kept"
  }
}

source $::env(PROJECT_ROOT)/flow/rc_correlation.tcl
