# Top link route stage on the ECO's routed database (FLOW_VARIANT=link)
#
# The outer engines' input links run from drivers in the spine, level with
# their pins, across the inner engine's band to the pins 170 um away. The
# top's global route left many of them on detours: through the central
# channel on M2 (up to 173 um), or on M6 with jogs of 50 to 120 um on M3 in
# the side channel, and on the third ECO of the cd3442b top sign-off read
# 86 outer engine pins over the 320 ps slew limit (730 ps at
# u_engine_0/cfg_data[13], whose wire ran 169 um on M2 and 123 um on M3).
# The router weighs no resistance against its congestion cost, and the
# band's M6 has room: 15.6 tracks a um less the supply straps (0.672 um in
# every 8.64 um), against one pin every 0.192 um.
#
# This stage takes those wires up and routes them again with the global
# router held to M6 and M7. OpenROAD has no layer range for a chosen signal
# net; it keeps a non-leaf clock net (a CLOCK net without a register clock
# pin) within the clock layer range. The nets are marked CLOCK for their
# global route only, with the clock range set to M6-M7, and are signal nets
# again before the detailed route, which follows their guides. Clock nets
# keep their wires, so the clock range reaches no other net. The signal
# range is held to M6-M7 as well during that route, because the router
# sizes its two-dimensional route from the capacity of every layer in the
# signal range and only then assigns layers. With M2-M7 there, the 0.35
# build's links left 6,427 gcells of overflow on M6 and M7 at 4.6% of M6
# in use, and with M6-M7 there 50 (runs/make_signoff.rst). The other nets
# keep their wires, so this range reaches no other net either.
#
# Nets taken up:
# - every net that drives an input pin of an outer engine from a cell;
# - every other signal net with a pin over LINK_ROUTE_SLEW (ps, 0.8 of the
#   limit by default) at the slow corner on the ECO's extracted wires.
# The stage reads ../eco/6_final.odb (LINK_ROUTE_SOURCE names another
# variant) and writes 6_1_fill.odb and its SDC, for the flow's final report
# and GDS in this variant. LINK_ROUTE_OUTER=0 leaves out the outer engines'
# links, so that only the nets over the floor are taken up.

utl::set_metrics_stage "link_route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
set source [expr {[env_var_exists_and_non_empty LINK_ROUTE_SOURCE] ? $::env(LINK_ROUTE_SOURCE) : "eco"}]
load_design ../$source/6_final.odb ../$source/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set spef $::env(RESULTS_DIR)/../$source/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 1101 "link route: no extracted parasitics at $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set outer_engines {u_engine_0 u_engine_1 u_engine_6 u_engine_7}
if {[env_var_equals LINK_ROUTE_OUTER 0]} {
  set outer_engines {}
}
set slew_floor [expr {[env_var_exists_and_non_empty LINK_ROUTE_SLEW] ? $::env(LINK_ROUTE_SLEW) : 256}]
set min_layer [expr {[env_var_exists_and_non_empty LINK_ROUTE_MIN_LAYER] ? $::env(LINK_ROUTE_MIN_LAYER) : "M6"}]
set max_layer [expr {[env_var_exists_and_non_empty LINK_ROUTE_MAX_LAYER] ? $::env(LINK_ROUTE_MAX_LAYER) : "M7"}]
set slow_corner [lindex $::env(CORNERS) 0]
set fast_corner [lindex $::env(CORNERS) end]

# Nets
set nets [dict create]
set link_count 0
foreach name $outer_engines {
  set engine [$block findInst $name]
  if {$engine eq "NULL" || ![[$engine getMaster] isBlock]} {
    utl::error FLW 1102 "link route: no engine $name"
  }
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driven 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
        set driven 1
      }
    }
    if {$driven && [llength [$net getBTerms]] == 0 && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      incr link_count
    }
  }
}
if {$link_count == 0 && [llength $outer_engines]} {
  utl::error FLW 1103 "link route: no input links of the outer engines found"
}

# Other signal nets with a pin over the floor at the slow corner, on the
# extracted wires: the design-level limit is set to the floor for this
# search and set back to the specification's 320 ps after it.
set_max_transition $slew_floor [current_design]
set listing $::env(REPORTS_DIR)/link_route_slew_search.rpt
report_check_types -max_slew -violators > $listing
set_max_transition 320 [current_design]
set handle [open $listing]
set report [read $handle]
close $handle
set other_count 0
foreach line [split $report \n] {
  if {![regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    utl::error FLW 1104 "link route: no pin $pin_name from the slew search"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {POWER GROUND CLOCK} || [dict exists $nets [$db_net getName]]} {
    continue
  }
  dict set nets [$db_net getName] $db_net
  incr other_count
}
utl::info FLW 1105 "link route: $link_count input links of the outer engines and $other_count other nets over $slew_floor ps at $slow_corner."

proc link_report {label} {
  puts "Link route $label:"
  foreach corner $::env(CORNERS) {
    puts "Corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_capacitance -violators
}
link_report "before, on the ECO's extracted wires"

# Global route of the nets within the layer range
# Fill goes first, as in the ECO's route; it comes back after the route.
remove_fillers
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
# The global router routes every net that has no wire and counts the wires
# of the others as used tracks, so only these nets are routed.
set destroyed 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  $net setSigType CLOCK
}
utl::info FLW 1106 "link route: [dict size $nets] nets taken up ($destroyed wires removed), routed globally on $min_layer-$max_layer."
utl::teeStringBegin
set grt_args {}
if {[env_var_equals LINK_ROUTE_INFINITE_CAP 1]} {
  lappend grt_args -infinite_cap
}
set congestion_report $::env(REPORTS_DIR)/link_route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $congestion_report {*}$grt_args
set route_log [utl::teeStringEnd]
source $::env(FASTROUTE_TCL)
if {![regexp {Routed nets:\s+(\d+)} $route_log -> routed] || $routed < [dict size $nets]} {
  utl::error FLW 1116 "link route: the global router routed [expr {[info exists routed] ? $routed : "no"}] of [dict size $nets] nets"
}
# Without the capacity model (the second stage) the router's resource sums
# wrap round to negative numbers ("Total -1654005111 3027 -0.00% 0 / 0 / 0"
# on the 0.35 build), so the first three columns may carry a sign.
if {![regexp -line {^Total\s+-?\d+\s+-?\d+\s+-?[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
  utl::error FLW 1117 "link route: no total overflow in the global router's final table"
}
# Overflow
# Some repair buffers that the ECO placed in the central channel drive nets
# over the slew floor, and the channel's M6 and M7 are nearly full. On the
# 0.35 build 40 such nets crossed a gcell edge with no free track by one
# wire (50 edges), and no link did (runs/make_signoff.rst). The detailed
# router takes those up on the real tracks. Any other overflow, or a total
# that the congestion report does not account for, stops the stage.
set edge_overflow 0
if {$overflow > 0} {
  if {![file exists $congestion_report]} {
    utl::error FLW 1119 "link route: $overflow gcells of overflow and no congestion report"
  }
  set handle [open $congestion_report]
  set text [read $handle]
  close $handle
  foreach {entry name capacity usage x y} [regexp -all -inline \
      {srcs: net:(\S+)\s+comment: capacity:(\d+) usage:(\d+) overflow:\d+\s+bbox = \(([\d.]+), ([\d.]+)\)} $text] {
    if {![dict exists $nets $name] || $capacity != 0 || $usage != 1} {
      utl::error FLW 1120 "link route: overflow on $name at ($x, $y), capacity $capacity, usage $usage"
    }
    set net [dict get $nets $name]
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in $outer_engines} {
        utl::error FLW 1121 "link route: overflow on the link $name at ($x, $y)"
      }
    }
    incr edge_overflow
  }
  if {$edge_overflow != $overflow} {
    utl::error FLW 1118 "link route: the global route left $overflow gcells of overflow, $edge_overflow of them single nets on edges with no free track"
  }
  utl::warn FLW 1122 "link route: $overflow gcell edges with no free track carry one net each, left to the detailed router"
}

dict for {name net} $nets {
  $net setSigType SIGNAL
}

# Guides of the nets by layer: outside the gcells of their pins they should
# lie on the range's layers alone.
set guide_area [dict create]
set low_nets {}
set range_levels [list [[[ord::get_db_tech] findLayer $min_layer] getRoutingLevel] \
  [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]]
dict for {name net} $nets {
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    lappend pin_boxes [$iterm getBBox]
  }
  set low 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set area [expr {double([$box dx]) * [$box dy] / 1e6}]
    set previous [expr {[dict exists $guide_area [$layer getName]] ? [dict get $guide_area [$layer getName]] : 0.0}]
    dict set guide_area [$layer getName] [expr {$previous + $area}]
    if {[$layer getRoutingLevel] < [lindex $range_levels 0] && max([$box dx], [$box dy]) > 20000} {
      set low 1
    }
  }
  if {$low} {
    lappend low_nets $name
  }
}
puts "Guide area of the nets by layer (um2):"
foreach layer [lsort [dict keys $guide_area]] {
  puts [format "  %-4s %10.1f" $layer [dict get $guide_area $layer]]
}
if {[llength $low_nets]} {
  utl::warn FLW 1107 "link route: [llength $low_nets] nets keep a guide over 20 um below $min_layer: [lrange $low_nets 0 9]"
}

# Timing on the new routes, estimated
# The nets' extracted wires are gone: they take the placement estimate with
# the range's lower layer's resistance and capacitance, and the others keep
# the ECO's extraction.
set listing $::env(RESULTS_DIR)/link_route_nets.txt
set handle [open $listing w]
puts $handle [join [dict keys $nets] \n]
close $handle
set spef_read $::env(RESULTS_DIR)/link_route_base.spef
puts [exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/flow/ldpc_top/spef_filter.py $spef $spef_read $listing]
set_wire_rc -signal -layer $min_layer
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_read
}
link_report "after the global route, on the placement estimate for the nets"

if {[env_var_equals LINK_ROUTE_STOP_BEFORE_DETAIL 1]} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_link_unrouted.odb
  utl::info FLW 1108 "link route: stopped ahead of the detailed route (LINK_ROUTE_STOP_BEFORE_DETAIL)."
  exit
}

# Detailed route
set drc_report $::env(REPORTS_DIR)/link_route_drc.rpt
set droute_args [list -output_drc $drc_report -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend droute_args -db_process_node $::env(dbProcessNode)
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  lappend droute_args {*}$::env(DETAILED_ROUTE_ARGS)
}
detailed_route {*}$droute_args
orfs_write_db $::env(RESULTS_DIR)/6_0_link_routed.odb

# Markers left: the signal nets that the report names are taken up and
# routed again, at most LINK_ROUTE_ROUNDS times, as the ECO route stage does.
proc marker_count {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all {violation type:} $text]
}
proc marker_nets {block report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names [dict create]
  foreach {line sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach {token name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set names [$net getName] $net
      }
    }
  }
  return $names
}
set rounds [expr {[env_var_exists_and_non_empty LINK_ROUTE_ROUNDS] ? $::env(LINK_ROUTE_ROUNDS) : 2}]
set markers [marker_count $drc_report]
utl::info FLW 1109 "link route: $markers markers after the detailed route."
for {set round 1} {$round <= $rounds && $markers > 0} {incr round} {
  set names [marker_nets $block $drc_report]
  if {[dict size $names] == 0} {
    utl::warn FLW 1110 "link route: the markers name no signal net; they stay."
    break
  }
  dict for {name net} $names {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 1111 "link route: round $round, [dict size $names] nets taken up: [lrange [dict keys $names] 0 19]"
  detailed_route {*}$droute_args
  set markers [marker_count $drc_report]
  utl::info FLW 1112 "link route: $markers markers after round $round."
}
if {$markers > 0} {
  utl::warn FLW 1113 "link route: $markers routing markers left ($drc_report)."
}

if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$droute_args
}
check_antennas -report_file $::env(REPORTS_DIR)/link_route_antennas.log
if {![design_is_routed]} {
  utl::error FLW 1114 "link route: nets left unrouted."
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../$source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/../$source/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
