# Engine placement

# Engines are numbered by column from west to east and north before south,
# so 0, 1, 6 and 7 stand in the outer columns and 2 to 5 next to the spine.
# The master's logic band is its south edge and its pins its east edge, so
# these orientations turn every band to the central channel and every pin
# edge to the spine.
set positions {
  0 {outer west north R0}
  1 {outer west south MX}
  2 {inner west north R0}
  3 {inner west south MX}
  4 {inner east north MY}
  5 {inner east south R180}
  6 {outer east north MY}
  7 {outer east south R180}
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_engine"} {
    if {![regexp {engine\D*(\d+)} [$inst getName] -> number]} {
      utl::error FLW 921 "cannot tell the engine number of [$inst getName]"
    }
    dict set engines $number $inst
  }
}
if {[dict size $engines] != 8} {
  utl::error FLW 922 "expected 8 ldpc_engine instances, found [dict size $engines]"
}

set master [[dict get $engines 0] getMaster]
set engine_width [expr {[$master getWidth] / double($dbu)}]
set engine_height [expr {[$master getHeight] / double($dbu)}]

# Sizes: 12 um channels, equal edge margins, the spine takes the rest.
set channel 12.0
set margin [expr {($die_height - 2 * $engine_height - $channel) / 2}]
set spine [expr {$die_width - 2 * $margin - 4 * $engine_width - 2 * $channel}]
if {$margin < 2.0 || $spine < 60.0} {
  utl::error FLW 923 "engines of $engine_width x $engine_height do not fit the die (margin $margin, spine $spine)"
}
utl::info FLW 924 [format "engine %.3f x %.3f, margin %.3f, channel %.1f, spine %.3f" \
  $engine_width $engine_height $margin $channel $spine]

set center_x [expr {$die_width / 2}]
set x(inner,west) [expr {$center_x - $spine / 2 - $engine_width}]
set x(outer,west) [expr {$x(inner,west) - $channel - $engine_width}]
set x(inner,east) [expr {$center_x + $spine / 2}]
set x(outer,east) [expr {$x(inner,east) + $engine_width + $channel}]
set y(south) $margin
set y(north) [expr {$margin + $engine_height + $channel}]

dict for {number place} $positions {
  lassign $place column side row orientation
  set inst [dict get $engines $number]
  place_macro -macro_name [$inst getName] \
    -location [list $x($column,$side) $y($row)] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Link regions
# Each engine's link stages stand in the spine, level with the engine's pins,
# the outer engine's next to the spine's edge and the inner engine's beside
# them. The outer links then cross the inner engine's band on straight M6
# wires. Placed freely, they gathered in the central channel, and global
# routing overflowed there and on M7 over the inner engines' bands, where
# the nets climbed to the pin rows.
set pin_span 88.0
set region_width 16.0
set row_gap $::env(MACRO_ROWS_HALO_X)
set row [lindex [$block getRows] 0]
set site_x [[$row getSite] getWidth]
set site_y [[$row getSite] getHeight]
set core_x [[$block getCoreArea] xMin]
set core_y [[$block getCoreArea] yMin]
proc on_grid {microns pitch origin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$origin + int(round($microns * $dbu - $origin) / $pitch) * $pitch}]
}
set spine_edge(west) [expr {$x(inner,west) + $engine_width}]
set spine_edge(east) $x(inner,east)
dict for {number place} $positions {
  lassign $place column side row orientation
  set slot [expr {$column eq "outer" ? 0 : 1}]
  if {$side eq "west"} {
    set x0 [expr {$spine_edge(west) + $row_gap + $slot * $region_width}]
  } else {
    set x0 [expr {$spine_edge(east) - $row_gap - ($slot + 1) * $region_width}]
  }
  if {$row eq "north"} {
    set y0 $y(north)
  } else {
    set y0 [expr {$y(south) + $engine_height - $pin_span}]
  }
  # On the site grid, or the legalizer leaves edge cells a few nm outside.
  set region [odb::dbRegion_create $block "link_$number"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [on_grid $x0 $site_x $core_x] [on_grid $y0 $site_y $core_y] \
    [on_grid [expr {$x0 + $region_width}] $site_x $core_x] [on_grid [expr {$y0 + $pin_span}] $site_y $core_y]
  set group [odb::dbGroup_create $region "link_$number"]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_link_$number.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 925 "no cells of u_link_$number for its region"
  }
  utl::info FLW 926 [format "link %d: %d cells in %.1f to %.1f x %.1f to %.1f um" \
    $number $members $x0 [expr {$x0 + $region_width}] $y0 [expr {$y0 + $pin_span}]]
}

