# Top threshold ECO on the second link route's database (FLOW_VARIANT=vt)
#
# Reads ../link2/6_final.odb (VT_ECO_SOURCE names another variant) and the
# swap list that flow/ldpc_top/vt_swaps.tcl wrote from flat timing
# (VT_ECO_SWAPS), swaps each listed cell to its twin of another threshold,
# and writes 6_1_fill.odb and its SDC for the flow's final report and GDS
# in this variant. A twin has the same outline, pins and metal
# obstructions, so the routed wires, the fill and the power grid stand as
# they are; the stage stops if any listed cell is missing, is not the
# listed master, or if the twin's outline, pins or metal differ.

utl::set_metrics_stage "vt_eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
set source [expr {[env_var_exists_and_non_empty VT_ECO_SOURCE] ? $::env(VT_ECO_SOURCE) : "link2"}]
load_design ../$source/6_final.odb ../$source/6_final.sdc
set db [ord::get_db]
set block [ord::get_db_block]

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # The twins differ only in their threshold implant obstructions.
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

set list_file $::env(VT_ECO_SWAPS)
if {![file readable $list_file]} {
  utl::error FLW 1201 "vt eco: cannot read the swap list $list_file"
}
set file [open $list_file]
set count 0
set checked [dict create]
while {[gets $file line] >= 0} {
  if {[llength $line] != 3} {
    utl::error FLW 1202 "vt eco: cannot parse '$line' in $list_file"
  }
  lassign $line name old new
  # The database keeps the brackets of a bus register's name escaped.
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1203 "vt eco: no instance $name"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $old} {
    utl::error FLW 1204 "vt eco: $name is [$master getName], not $old"
  }
  set twin [$db findMaster $new]
  if {$twin eq "NULL"} {
    utl::error FLW 1205 "vt eco: no master $new"
  }
  if {![dict exists $checked "$old $new"]} {
    if {[$master getWidth] != [$twin getWidth] || [$master getHeight] != [$twin getHeight]
        || [pin_shapes $master] ne [pin_shapes $twin]} {
      utl::error FLW 1206 "vt eco: $new differs from $old in outline, pins or obstructions"
    }
    dict set checked "$old $new" 1
  }
  if {![$inst swapMaster $twin]} {
    utl::error FLW 1207 "vt eco: swapMaster failed on $name"
  }
  incr count
}
close $file
utl::info FLW 1208 "vt eco: $count cells swapped ([dict size $checked] master pairs) from $list_file"

# The routed wires end on the same pin shapes: the detailed route's check
# is left to the final report and sign-off.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../$source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/../$source/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
