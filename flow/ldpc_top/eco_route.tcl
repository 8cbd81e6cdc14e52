# Top ECO, marker repair on the ECO's routed database (FLOW_VARIANT=eco)
#
# The ECO's detailed route stops at its pass limit; on the third ECO of the
# cd3442b top it left 12 markers (shorts and spacing on M2 to M5 around
# eight signal nets) after its last two passes stood at 12. Running the ECO
# again would repeat the same route, so this stage starts from the ECO's
# routed database (6_0_eco_routed.odb), takes up the signal nets that the
# marker report names and routes them again, then puts the fill back and
# writes 6_1_fill.odb for the flow's final report and GDS.

utl::set_metrics_stage "eco_route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_routed.odb 6_1_fill.sdc
set block [ord::get_db_block]

# The ECO's marker report is read; this stage's routes write their own.
set eco_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set drc_report $::env(REPORTS_DIR)/eco_route_repair_drc.rpt
set rounds [expr {[env_var_exists_and_non_empty ECO_MARKER_ROUNDS] ? $::env(ECO_MARKER_ROUNDS) : 2}]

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

if {![file exists $eco_report]} {
  utl::error FLW 1040 "ECO route: no marker report at $eco_report"
}
set markers [marker_count $eco_report]
utl::info FLW 1041 "ECO route: $markers markers in the ECO's route."

set droute_args [list -output_drc $drc_report -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend droute_args -db_process_node $::env(dbProcessNode)
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  lappend droute_args {*}$::env(DETAILED_ROUTE_ARGS)
}

remove_fillers
set report $eco_report
for {set round 1} {$round <= $rounds && $markers > 0} {incr round} {
  set names [marker_nets $block $report]
  if {[dict size $names] == 0} {
    utl::warn FLW 1042 "ECO route: the markers name no signal net; they stay."
    break
  }
  dict for {name net} $names {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 1043 "ECO route: round $round, [dict size $names] nets taken up: [join [dict keys $names] {, }]"
  detailed_route {*}$droute_args
  set report $drc_report
  set markers [marker_count $drc_report]
  utl::info FLW 1044 "ECO route: $markers markers after round $round."
}
if {$markers > 0} {
  utl::warn FLW 1045 "ECO route: $markers routing markers left ($drc_report)."
}

if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$droute_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 1046 "ECO route: nets left unrouted."
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
