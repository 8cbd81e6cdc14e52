# Flat timing across the hierarchy, one mode and one corner a session
# Run with sta, for example:
#   FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBERTY="..." FLAT_ENGINE_NETLIST=6_final.v \
#   FLAT_ENGINE_SPEF=6_final.spef FLAT_TOP_NETLIST=top.v FLAT_TOP_SPEF=top.spef sta -exit scripts/signoff_own/flat_timing.tcl
# Without FLAT_TOP_NETLIST the engine is timed alone with its own SDC.

proc stop {message} {
  puts "FAIL: $message"
  puts "flat_timing: FAIL (could not time)"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc readable {file} {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
  return $file
}

# Inputs
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set liberty_files [setting FLAT_LIBERTY]
set engine_netlist [readable [setting FLAT_ENGINE_NETLIST]]
set engine_spef [setting FLAT_ENGINE_SPEF none]
set top_netlist [setting FLAT_TOP_NETLIST none]
set top_spef [setting FLAT_TOP_SPEF none]
set estimate [setting FLAT_ESTIMATE 0]
set constraints [setting FLAT_CONSTRAINTS [file join [file dirname [file normalize [info script]]] .. .. constraints]]
set engine_count 8
if {$mode ni {func shift mbist}} {
  stop "FLAT_MODE is $mode, not func, shift or mbist"
}
if {$corner ni {slow fast}} {
  stop "FLAT_CORNER is $corner, not slow or fast"
}
set design [expr {$top_netlist eq "none" ? "ldpc_engine" : "ldpc_top"}]
set sdc [readable [file join $constraints ${design}_$mode.sdc]]
set process [dict get {slow SS fast FF} $corner]
foreach file $liberty_files {
  if {[regexp {_(SS|FF|TT)_} [file tail $file] -> found] && $found ne $process} {
    stop "[file tail $file] is not a $corner corner library"
  }
}

# Libraries and netlists
foreach file $liberty_files {
  if {[catch {read_liberty [readable $file]} message]} {
    stop "cannot read $file: $message"
  }
}
# The engine's netlist is read last, so that its module replaces any black
# box that the top's netlist declares for it.
if {$top_netlist ne "none"} {
  if {[catch {read_verilog [readable $top_netlist]} message]} {
    stop "cannot read $top_netlist: $message"
  }
}
if {[catch {read_verilog $engine_netlist} message]} {
  stop "cannot read $engine_netlist: $message"
}
if {[catch {link_design $design} message] || [catch {current_design} linked] || $linked eq ""} {
  stop "cannot link $design"
}

# Engine instances
set engines {}
if {$design eq "ldpc_top"} {
  foreach cell [get_cells -filter "ref_name == ldpc_engine" *] {
    lappend engines [get_full_name $cell]
  }
  set engines [lsort -dictionary $engines]
  if {[llength $engines] != $engine_count} {
    stop "ldpc_top holds [llength $engines] engines, not $engine_count"
  }
  set engine_cells [llength [get_cells -quiet [lindex $engines 0]/*]]
  if {$engine_cells == 0} {
    stop "[lindex $engines 0] holds no standard cells: the engine netlist did not replace the black box"
  }
}

# Parasitics
set annotated 0
if {$top_spef ne "none" && $design eq "ldpc_top"} {
  if {[catch {read_spef [readable $top_spef]} message]} {
    stop "cannot read $top_spef: $message"
  }
  incr annotated
}
if {$engine_spef ne "none"} {
  readable $engine_spef
  if {$design eq "ldpc_top"} {
    foreach engine $engines {
      if {[catch {read_spef -path $engine $engine_spef} message]} {
        stop "cannot read $engine_spef for $engine: $message"
      }
    }
  } elseif {[catch {read_spef $engine_spef} message]} {
    stop "cannot read $engine_spef: $message"
  }
  incr annotated
}
set levels [expr {$design eq "ldpc_top" ? 2 : 1}]
if {$annotated == 0} {
  set parasitics "ESTIMATE, no parasitics (ideal wires)"
} elseif {$annotated < $levels} {
  set parasitics "ESTIMATE, parasitics for one level only"
} elseif {$estimate} {
  set parasitics "ESTIMATE, parasitics from placement"
} else {
  set parasitics "extracted parasitics"
}

puts "Linked $design from [join [lsearch -all -inline -not [list $top_netlist $engine_netlist] none] {, }]"
puts "Parasitics: [join [lsearch -all -inline -not [list $top_spef $engine_spef] none] {, }] ($parasitics)"

# Constraints
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "cannot read $sdc: $message"
}
if {![llength [all_clocks]]} {
  stop "$sdc defines no clock"
}

# FLAT_LOAD_ONLY=1 stops here, with the design linked and constrained, for
# a script that sources this one (flow/ldpc_top/vt_swaps.tcl).
if {[setting FLAT_LOAD_ONLY 0]} {
  return
}

# Slack
# Slack is taken in ps, the time unit of the ASAP7 Liberty files.
set verdict PASS
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {![string is double -strict $worst] || $worst > 1e20} {
    stop "no constrained $check path in $design"
  }
  if {$worst < 0} {
    set verdict FAIL
  }
  lappend figures [format "%s WNS %.1f ps TNS %.1f ps" $check $worst $total]
  report_checks -path_delay $side -digits 1
}

puts [format "flat_timing: %s %s %s %s, %s, %s" $verdict $design $mode $corner [join $figures ", "] $parasitics]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
