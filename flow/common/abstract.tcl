# Engine views for the top: Liberty for one corner, and the LEF
# Runs under the ORFS environment with CORNERS naming a single corner.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 961 "Write the views one corner a session, not for $corner."
}

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set block [ord::get_db_block]

# Timing model
# The views leave out the port driving cell, which write_timing_model
# would count into every arc.
set ::clock_tree_built 1
set engine_abstract_views 1
read_sdc $::env(ENGINE_SDC)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ldpc_engine_$corner -cell_name ldpc_engine \
  $::env(RESULTS_DIR)/ldpc_engine_$corner.lib

# Abstract
# The band's M6 obstructions only keep the engine's own router out, so the
# top sees the free tracks between the supply straps.
if {$corner eq "slow"} {
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m6} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $::env(RESULTS_DIR)/ldpc_engine_shapes.lef

  # M1 to M5 are closed over the whole engine but the pin strip. Their
  # wires as obstructions left the top's global router gaps that it
  # counted as capacity over the inner engines.
  exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/flow/common/abstract_obs.py \
    $::env(RESULTS_DIR)/ldpc_engine_shapes.lef $::env(RESULTS_DIR)/ldpc_engine.lef
}
