# Threshold swaps for the top's flat setup misses (generator of the vt_eco stage)
#
# Flat timing across the hierarchy (routed top netlist and SPEF, each engine
# copy's netlist and SPEF) misses setup on a few configuration lines into
# the outer engines: synthesis merged the eight links' configuration pipes
# into u_link_7's, so one flop drives all eight engines through a tree of
# top buffers, and the engine's timing view does not see the hold buffers
# that the engine puts behind its input pins. The top's cells on those paths
# are swapped to their SLVT twins, which have the same outline and pins, so
# that the routed wires stand unchanged.
#
# One mode and one corner a session, like the flat timing check:
#   FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBERTY=... FLAT_ENGINE_NETLIST=...
#   FLAT_ENGINE_SPEF=... FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=...
#   VT_SWAPS_IN=previous.txt VT_SWAPS_OUT=swaps.txt sta -exit vt_swaps.tcl
# VT_SWAPS_IN (optional) holds the swaps of an earlier mode, which are made
# first; VT_SWAPS_OUT gets them and this mode's, one line a cell:
#   instance old_master new_master
# Only the data path counts: from the endpoint back to the launch register
# (its clock pin ends the walk), cells of the top only (no '/' in the name:
# the engines are hardened), LVT or RVT cells with an SLVT twin. The worst
# endpoint below VT_SWAP_MARGIN (ps, 5 by default) is taken in turn, every
# such cell on its path is swapped, and the walk ends when every endpoint
# below the margin has been taken once.

set ::env(FLAT_LOAD_ONLY) 1
source [file join [file dirname [file normalize [info script]]] .. .. scripts signoff_own flat_timing.tcl]

proc slvt_twin {master} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} {
    set twin ${base}SL
    if {[llength [get_lib_cells -quiet */$twin]]} {
      return $twin
    }
  }
  return ""
}

proc swap {name old new} {
  set inst [get_cells -quiet $name]
  if {![llength $inst]} {
    stop "vt_swaps: no cell $name"
  }
  set master [get_property $inst ref_name]
  if {$master ne $old} {
    stop "vt_swaps: $name is $master, not $old"
  }
  replace_cell $inst [lindex [get_lib_cells */$new] 0]
}

proc ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

set margin [setting VT_SWAP_MARGIN 5.0]
set out [setting VT_SWAPS_OUT]
set swaps [dict create]
set previous [setting VT_SWAPS_IN none]
if {$previous ne "none"} {
  set file [open [readable $previous]]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 3} {
      stop "vt_swaps: cannot parse '$line' in $previous"
    }
    lassign $line name old new
    swap $name $old $new
    dict set swaps $name [list $old $new]
  }
  close $file
}
puts "vt_swaps: $mode $corner, [dict size $swaps] earlier swaps, setup WNS [ps [sta::worst_slack_cmd max]] ps TNS [ps [sta::total_negative_slack_cmd max]] ps"

set tried [dict create]
for {set round 0} {$round < 200} {incr round} {
  set end ""
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    if {![dict exists $tried [get_full_name [$path_end pin]]]} {
      set end $path_end
      break
    }
  }
  if {$end eq ""} {
    break
  }
  dict set tried [get_full_name [$end pin]] 1
  set count 0
  foreach pin [[$end path] pins] {
    if {[get_property $pin is_register_clock]} {
      break
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[string first / $name] >= 0 || [dict exists $swaps $name]} {
      continue
    }
    set old [get_property $inst ref_name]
    set new [slvt_twin $old]
    if {$new eq ""} {
      continue
    }
    swap $name $old $new
    dict set swaps $name [list $old $new]
    incr count
  }
  puts "vt_swaps: [get_full_name [$end pin]] at [ps [$end slack]] ps, $count cells swapped, setup WNS [ps [sta::worst_slack_cmd max]] ps"
}

set file [open $out w]
dict for {name masters} $swaps {
  puts $file "$name $masters"
}
close $file
puts "vt_swaps: $mode $corner, [dict size $swaps] swaps in $out, setup WNS [ps [sta::worst_slack_cmd max]] ps TNS [ps [sta::total_negative_slack_cmd max]] ps, hold WNS [ps [sta::worst_slack_cmd min]] ps"
