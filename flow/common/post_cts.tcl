# After the clock tree: SRAM clocks, constraints and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own at its clock pin. The buffer is fed
# from the ancestor of the nearest register leaf, on the tree that grew from
# the SRAM's own clock net without a clock gate in between, that brings the
# pin closest to that leaf's arrival. A pin hung straight on the leaf came
# 180 ps after the flops through up to 135 um of wire, and hold repair then
# added 2,400 buffers at the SRAM inputs.
proc tree_leaves {block root_name} {
  set leaves {}
  set queue [list [$block findNet $root_name]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master_name]} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lassign [$driver getAvgXY] found x y
            if {$found} {
              dict set leaves [$net getName] [list $x $y]
            }
          }
        }
      } elseif {[regexp {^(BUF|INV)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $leaves
}

# Constraints again, now that the tree is built
# The port budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
estimate_parasitics -placement

set sram_clock_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name original_net
  set leaf_drivers [tree_leaves $block $original_net]
  if {[dict size $leaf_drivers] == 0} {
    utl::error FLW 952 "No register tree leaf grows from $original_net for $inst_name."
  }
  set clock_pin [[$block findInst $inst_name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {net_name location} $leaf_drivers {
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net_name
      set best_distance $distance
    }
  }
  set leaf_net [$block findNet $best]
  set target ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set target [get_property [get_pins $sink] arrival_max_rise]
      break
    }
  }

  incr index
  set buffer [odb::dbInst_create $block $sram_clock_master "sram_clock_buffer_$index"]
  set sram_net [odb::dbNet_create $block "sram_clock_$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  set macro [$block findInst $inst_name]
  if {[$macro getOrient] eq "MY"} {
    set buffer_x $pin_x
  } else {
    set buffer_x [expr {$pin_x - [$sram_clock_master getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {$pin_y - [$sram_clock_master getHeight]}]
  $buffer setPlacementStatus PLACED

  # Walk up from the leaf and keep the feed with the closest arrival.
  set feed $leaf_net
  set best_feed ""
  set best_error 0
  while {$feed ne "NULL" && [llength [$feed getBTerms]] == 0} {
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set arrival [get_property [get_pins $inst_name/clk] arrival_max_rise]
    set error [expr {abs($arrival - $target)}]
    if {$best_feed eq "" || $error < $best_error} {
      set best_feed $feed
      set best_error $error
      set best_arrival $arrival
    }
    [$buffer findITerm A] disconnect
    set driver "NULL"
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }
  [$buffer findITerm A] connect $best_feed
  utl::info FLW 953 [format "SRAM %s clocked from %s at %.0f ps, its nearest leaf at %.0f ps." \
    $inst_name [$best_feed getName] $best_arrival $target]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
