# Top global route
#
# The flow's stage repairs on global-route parasitics and then routes the
# changed nets again incrementally, which took 50 minutes on one thread at
# the top. The top routes globally once and leaves repair to the ECO on the
# routed database. Overflow stops the flow ahead of the detailed router.

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)

pin_access
set congestion_report $::env(REPORTS_DIR)/congestion.rpt
file delete -force $congestion_report
# The critical nets go first and keep off resistive layers. Without that,
# the router's congestion rounds left link wires on detours through the
# central channel on M2 and M3 (848 ps of slew at an engine's pin, -218 ps
# at SS); with it the worst slack read -29.7 ps. The congestion rounds end
# near 26 on most builds, and at 30 two builds were left with overflow over
# the inner engines, so the router gets 100.
utl::teeStringBegin
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -critical_nets_percentage 10 -resistance_aware \
  -congestion_report_file $congestion_report
set route_log [utl::teeStringEnd]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# No detailed route on overflow
# The router writes its congestion report only when some overflow is left,
# so the total comes from its final table.
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} \
        $route_log -> overflow]} {
  utl::error FLW 997 "no total overflow in the global router's final table"
}
if {$overflow > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  utl::error FLW 998 "global route left $overflow gcells of overflow ($congestion_report)"
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/4_cts.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
