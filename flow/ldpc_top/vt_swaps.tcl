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
#
# Setup is mended in sessions at the slow corner only; hold is mended in
# every session, after the setup walk, at either corner. The ECO's detailed
# route lays the clock wires again, and on the 0.35 build of the mended top
# the output stage's gated clock then arrived late on a 41 fF wire from
# its clock gate, so that flat hold read -6.0 ps at the fast corner on scan
# and data inputs of out_data, and the setup swaps took hold at the slow
# corner from +0.8 ps to -6.3 ps (runs/make_signoff.rst). Each endpoint
# whose hold slack lies below the margin is taken in turn, from the worst;
# the top's SLVT and LVT cells on its data path, from the endpoint back to
# the launch register (the launch register itself last, the capturing
# register never), are swapped one at a time to their RVT twins, the
# slowest threshold, until the endpoint's hold slack reaches the margin.
# Cells swapped earlier are left as they are. A hold swap can take a setup
# endpoint below the margin: the last round of slow sessions mends those
# by the setup walk, and the flow's final report, the flat timing check and
# sign-off judge both corners on the result.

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

proc rvt_twin {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base]} {
    set twin ${base}R
    if {[llength [get_lib_cells -quiet */$twin]]} {
      return $twin
    }
  }
  return ""
}

proc hold_slack {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    stop "vt_swaps: no hold path to [get_full_name $pin]"
  }
  return [[lindex $ends 0] slack]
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
puts "vt_swaps: $mode $corner, [dict size $swaps] earlier swaps, setup WNS [ps [sta::worst_slack_cmd max]] ps TNS [ps [sta::total_negative_slack_cmd max]] ps, hold WNS [ps [sta::worst_slack_cmd min]] ps"

set tried [dict create]
for {set round 0} {$round < 200 && $corner eq "slow"} {incr round} {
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

# Hold, at either corner: every endpoint below the margin, worst first
if {1} {
  set margin_time [sta::time_ui_sta $margin]
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [$path_end pin]
  }
  set mended 0
  set left {}
  foreach pin $ends {
    set slack [hold_slack $pin]
    if {$slack >= $margin_time} {
      continue
    }
    set path [[lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0] path]
    set capture [get_full_name [[lindex [$path pins] 0] instance]]
    set launch ""
    set candidates {}
    foreach path_pin [$path pins] {
      if {[get_property $path_pin is_register_clock]} {
        set launch [get_full_name [$path_pin instance]]
        break
      }
      set name [get_full_name [$path_pin instance]]
      if {$name ne $capture && [string first / $name] < 0 && $name ni $candidates} {
        lappend candidates $name
      }
    }
    # The launch register goes last.
    if {$launch ne "" && [set at [lsearch -exact $candidates $launch]] >= 0} {
      set candidates [concat [lreplace $candidates $at $at] [list $launch]]
    }
    set count 0
    foreach name $candidates {
      if {[dict exists $swaps $name]} {
        continue
      }
      set old [get_property [get_cells $name] ref_name]
      set new [rvt_twin $old]
      if {$new eq ""} {
        continue
      }
      swap $name $old $new
      dict set swaps $name [list $old $new]
      incr count
      set slack [hold_slack $pin]
      if {$slack >= $margin_time} {
        break
      }
    }
    if {$count} {
      incr mended
    }
    if {$slack < $margin_time} {
      lappend left "[get_full_name $pin] [ps $slack]"
    }
    puts "vt_swaps: hold [get_full_name $pin], $count cells to RVT, now [ps $slack] ps"
  }
  puts "vt_swaps: $mode $corner, hold mended at $mended endpoints, [llength $left] below the margin: [join [lrange $left 0 9] {, }]"
}

set file [open $out w]
dict for {name masters} $swaps {
  puts $file "$name $masters"
}
close $file
puts "vt_swaps: $mode $corner, [dict size $swaps] swaps in $out, setup WNS [ps [sta::worst_slack_cmd max]] ps TNS [ps [sta::total_negative_slack_cmd max]] ps, hold WNS [ps [sta::worst_slack_cmd min]] ps"
