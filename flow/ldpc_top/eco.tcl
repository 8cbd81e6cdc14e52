# Top ECO on the routed database, run with FLOW_VARIANT=eco

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]

# Extracted wires
# The platform's extraction rules hold one process corner, so the final
# report's single SPEF describes the wires at both corners. It is read once
# for each corner: read without -corner, the fast corner's hold came out
# 0.2 ps off the per-corner figure on a routed top, and 6 ps off sign-off's
# on another design. The placement estimate ahead of it stands only for the
# nets that repair adds or changes, which the SPEF does not hold. It comes
# after the fillers are removed, since the estimator refuses to repair with
# edits made after it (EST-0104).
set spef $::env(RESULTS_DIR)/../base/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 1001 "ECO: no extracted parasitics at $spef"
}
remove_fillers
set block [ord::get_db_block]

# The out_ stage's clock gate
# The out_ stage's gate stands in the spine and drives the first buffer of
# its branch along the central channel. As an ICGx2 it drove that wire
# (21 fF) with 174 ps of slew and 83 ps of delay at the slow corner, so the
# out_ stage launched 35 ps after the register that the output budget is
# measured from, and out_first missed setup by 45 ps on the routed top of
# commit cd3442b. With the gate as an ICGx8DC, a timing trial on that
# database read out_first at +2.7 ps (-9.1 ps as an ICGx4), with the other
# ports as before. The gate is resized ahead of repair, so that setup and
# hold repair see the new clock, and its nets are routed again. It is
# resized ahead of the placement estimate too, which refuses edits made
# after it (EST-0104).
set resized_gates {}
foreach {name master} {u_output_stage.g_gated.u_gate.u_icg ICGx8DC_ASAP7_75t_R} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1023 "ECO: no clock gate $name"
  }
  replace_cell $name $master
  lappend resized_gates $inst
}
utl::info FLW 1024 "ECO: [llength $resized_gates] clock gates resized."

# Netlist edits ahead of repair
# The edits below change connections. Their cells may move in legalization,
# their nets are routed again, and those nets are left out of the extracted
# parasitics, which describe their old wires: they keep the placement
# estimate until the route.
set ::edited_insts {}
set ::edited_nets [dict create]
proc note_edited {inst} {
  lappend ::edited_insts $inst
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc is_master {inst pattern} {
  return [regexp $pattern [[$inst getMaster] getName]]
}
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# A buffer whose output net has no load left is removed, and so on upstream.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_master [$driver getInst] {^BUFx}]} {
      return
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# out_first's gate
# out_first is the AND of out_data[128] and out_valid of the out_ stage
# (an OR3 of their inverted outputs). On the routed top of commit cd3442b
# the gate stood in the spine beside out_valid's register, 113 um west of
# out_data[128]'s register, so that path ran west to the gate and back east
# to the port at the die's east edge: two wires of 110 to 140 um (82 and
# 128 ps at the slow corner), and out_first missed its budget by 17.2 ps in
# sign-off after the second ECO. Every input must reach the east edge, so
# the gate moves beside the input source nearest to the port, which lies on
# the others' way there, and the buffer left between that source and the
# gate's old place is removed. The moved gate's inputs from the spine are
# buffered by the repair below.
proc trace_back {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list "NULL" $chain]
    }
    set inst [$driver getInst]
    if {![is_master $inst {^(BUF|INV)x}]} {
      return [list $inst $chain]
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list "NULL" $chain]
}
set port_net [[$block findBTerm out_first] getNet]
set port_xy [list [[[$block findBTerm out_first] getBBox] xMin] [[[$block findBTerm out_first] getBBox] yMin]]
set driver [driver_of $port_net]
if {$driver eq "NULL"} {
  utl::error FLW 1025 "ECO: out_first has no driver"
}
lassign [trace_back [[$driver getInst] findITerm A]] gate port_chain
if {![is_master [$driver getInst] ^BUFx] || $gate eq "NULL" || [is_master $gate {^(SDF|DFF|ICG)}]} {
  utl::error FLW 1026 "ECO: no gate found behind out_first's driver"
}
set sources {}
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    lassign [trace_back $iterm] source chain
    if {$source eq "NULL"} {
      utl::error FLW 1027 "ECO: input [[$iterm getMTerm] getName] of [$gate getName] has no source"
    }
    lappend sources [list $iterm $source $chain [distance [inst_xy $source] $port_xy]]
  }
}
set sources [lsort -integer -index 3 $sources]
lassign [lindex $sources 0] near_iterm near_source near_chain near_distance
set gate_distance [distance [inst_xy $gate] $port_xy]
if {$near_distance >= $gate_distance} {
  utl::warn FLW 1028 "ECO: [$gate getName] is already nearer to out_first than its inputs; it stays."
} else {
  # Buffers between the near source and the gate that stand more than
  # 20 um from the source and drive only the next one are removed.
  set removed {}
  foreach buffer $near_chain {
    set output [[$buffer findITerm Y] getNet]
    if {[is_master $buffer ^BUFx] && [llength [$output getITerms]] == 2
        && [distance [inst_xy $buffer] [inst_xy $near_source]] > 20000} {
      set input [[$buffer findITerm A] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $input
        }
      }
      lappend removed [$buffer getName]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  set from [inst_xy $gate]
  lassign [inst_xy $near_source] x y
  set box [$near_source getBBox]
  $gate setLocation [expr {[$box xMax] + 270}] [$box yMin]
  $gate setPlacementStatus PLACED
  note_edited $gate
  utl::info FLW 1029 [format "ECO: %s (%s) moved from (%.1f, %.1f) to beside %s at (%.1f, %.1f); buffers removed: %s." \
    [$gate getName] [[$gate getMaster] getName] [expr {[lindex $from 0] / 1000.0}] [expr {[lindex $from 1] / 1000.0}] \
    [$near_source getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[llength $removed] ? [join $removed {, }] : "none"}]]
}

# Scan chain ends
# The stitch ends each chain on a flop whose D reset makes constant, but
# such a flop may have no reset of its own: a data register whose enable
# reset holds low loads unknown data once reset is released, and scan_out
# of 7 of the top's 20 chains (the collector's a_data registers) was unknown
# from the first cycle after reset on the netlists. A chain whose last flop
# has no synchronous reset of its own (a Yosys $_SDFF or $_SDFFE register)
# ends instead on the last flop of the chain that has one and that reset
# clears at the first edge; the chain keeps its length.
set reset_ports [expr {[env_var_exists_and_non_empty SCAN_RESETS] ? $::env(SCAN_RESETS) : {rst_n 0}}]
set case_pins {}
foreach {port value} [concat $reset_ports {scan_en 0 test_mode 0}] {
  if {[$block findBTerm $port] ne "NULL"} {
    set_case_analysis $value [get_ports $port]
    lappend case_pins [get_ports $port]
  }
}
# Flops that reset clears, as the stitch finds them: with the resets held,
# a flop whose D is constant takes that value at the next edge, its outputs
# are held at it and the propagation runs again (through the reset
# synchronizers); at most four edges.
set ::cleared [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[is_master $inst {^(SDF|DFF|ASYNC_DFF)}]} {
    lappend flops $inst
  }
}
for {set pass 1} {$pass <= 4} {incr pass} {
  set found {}
  foreach inst $flops {
    if {[dict exists $::cleared [$inst getName]]} {
      continue
    }
    set value ""
    foreach {reset_pin forced} {RESETN 0 SETN 1} {
      if {[$inst findITerm $reset_pin] ne "NULL"
          && [sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/$reset_pin"]] eq "0"} {
        set value $forced
      }
    }
    if {$value eq ""} {
      set d [sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/D"]]
      if {$d in {0 1}} {
        set value $d
      }
    }
    if {$value ne ""} {
      lappend found [list $inst $value]
    }
  }
  if {![llength $found]} {
    break
  }
  foreach entry $found {
    lassign $entry inst value
    dict set ::cleared [$inst getName] $pass
    foreach {output level} [list Q $value QN [expr {1 - $value}]] {
      if {[$inst findITerm $output] ne "NULL"} {
        set pin [sta::find_pin "[$inst getName]/$output"]
        set_case_analysis $level $pin
        lappend case_pins $pin
      }
    }
  }
}
foreach pin $case_pins {
  unset_case_analysis $pin
}
utl::info FLW 1039 "ECO: [dict size $::cleared] of [llength $flops] flops cleared by reset within four edges."
proc own_reset {inst} {
  return [expr {[regexp {\$_SDFFE?_P[NP][01]P?_$} [$inst getName]] && [dict exists $::cleared [$inst getName]]}]
}
# The flop ahead of a flop on its chain, through hold buffers; NULL at the
# chain's scan_in buffer.
proc chain_previous {flop} {
  set net [[$flop findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[is_master $inst ^SDF]} {
      return $inst
    }
    if {![is_master $inst ^BUFx] || [string match scan_in_buffer_* [$inst getName]]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}
# The flop after a flop on its chain, through hold buffers
proc chain_next {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_master $inst ^SDF] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[is_master $inst ^BUFx] && ![string match scan_out_buffer_* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}
# Clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      if {[[$driver getInst] findITerm $pin] ne "NULL"} {
        set next [[[$driver getInst] findITerm $pin] getNet]
        break
      }
    }
    set net $next
  }
  return ""
}
proc borrow_flop {tail} {
  set port [clock_port $tail]
  set best "NULL"
  set best_distance 0
  foreach flop $::scan_flops {
    if {[dict exists $::tails [$flop getName]] || ![own_reset $flop] || [chain_next $flop] eq "NULL"
        || [clock_port $flop] ne $port} {
      continue
    }
    set d [distance [inst_xy $flop] [inst_xy $tail]]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $flop
      set best_distance $d
    }
  }
  return $best
}
set ::scan_flops [lsearch -all -inline -regexp [lmap f $flops {expr {[is_master $f ^SDF] ? $f : ""}}] {.}]
set first_chain [expr {[env_var_exists_and_non_empty SCAN_FIRST_CHAIN] ? $::env(SCAN_FIRST_CHAIN) : 0}]
# Every chain's last flop, found first, so that none is taken from its end
set ::tails [dict create]
for {set chain $first_chain} {$chain < $first_chain + $::env(SCAN_CHAINS)} {incr chain} {
  set out_buffer [$block findInst scan_out_buffer_$chain]
  if {$out_buffer ne "NULL"} {
    set net [[$out_buffer findITerm A] getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      if {[is_master [$driver getInst] ^SDF]} {
        dict set ::tails [[$driver getInst] getName] 1
        break
      }
      if {![is_master [$driver getInst] ^BUFx]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}
set moved_tails {}
for {set chain $first_chain} {$chain < $first_chain + $::env(SCAN_CHAINS)} {incr chain} {
  set out_buffer [$block findInst scan_out_buffer_$chain]
  if {$out_buffer eq "NULL"} {
    utl::error FLW 1030 "ECO: no scan_out_buffer_$chain"
  }
  set tail_net [[$out_buffer findITerm A] getNet]
  set tail "NULL"
  set net $tail_net
  while {$net ne "NULL" && $tail eq "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[is_master [$driver getInst] ^SDF]} {
      set tail [$driver getInst]
    } elseif {[is_master [$driver getInst] ^BUFx]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  if {$tail eq "NULL"} {
    utl::error FLW 1031 "ECO: no last flop found for scan chain $chain"
  }
  if {[own_reset $tail]} {
    continue
  }
  # Walk back to the nearest flop with its own reset; `next` is the flop
  # after it on the chain.
  set next $tail
  set candidate [chain_previous $tail]
  set steps 1
  while {$candidate ne "NULL" && ![own_reset $candidate] && $steps < 400} {
    set next $candidate
    set candidate [chain_previous $candidate]
    incr steps
  }
  if {$candidate eq "NULL" || $steps >= 400} {
    # None on the chain: the nearest such flop of the same clock is taken
    # from another chain, as the stitch does; that chain is one shorter.
    set candidate [borrow_flop $tail]
    if {$candidate eq "NULL"} {
      utl::warn FLW 1032 "ECO: scan chain $chain has no flop with its own reset, and none is left to take; its end stays [$tail getName]."
      continue
    }
    set next [chain_next $candidate]
    set steps "taken from another chain"
  } else {
    set steps "$steps back"
  }
  dict set ::tails [$candidate getName] 1
  set candidate_in [[$candidate findITerm SI] getNet]
  set candidate_out [[$candidate findITerm QN] getNet]
  set next_si [$next findITerm SI]
  set old_next_net [$next_si getNet]
  # next takes candidate's place; candidate follows the old tail.
  $next_si disconnect
  $next_si connect $candidate_in
  [$candidate findITerm SI] disconnect
  [$candidate findITerm SI] connect $tail_net
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $candidate_out
  if {$old_next_net ne $candidate_out} {
    remove_unloaded $old_next_net
  }
  foreach inst [list $candidate $next $tail $out_buffer] {
    note_edited $inst
  }
  lappend moved_tails "$chain: [$tail getName] -> [$candidate getName] ($steps)"
}
utl::info FLW 1033 "ECO: [llength $moved_tails] scan chains end on a flop with its own reset now."
foreach line $moved_tails {
  puts "  chain $line"
}

# Nets of the edited cells, for the parasitics and the route
set ::edited_insts [lsort -unique $::edited_insts]
foreach inst $::edited_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set ::edited_nets [$net getName] 1
    }
  }
}
set spef_read $spef
if {[dict size $::edited_nets]} {
  set listing $::env(RESULTS_DIR)/eco_edited_nets.txt
  set handle [open $listing w]
  puts $handle [join [dict keys $::edited_nets] \n]
  close $handle
  set spef_read $::env(RESULTS_DIR)/eco_base.spef
  puts [exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/flow/ldpc_top/spef_filter.py $spef $spef_read $listing]
}
utl::info FLW 1034 "ECO: [llength $::edited_insts] cells edited, [dict size $::edited_nets] nets left to the placement estimate."

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_read
}

# Slew at the engines' pins
# The engine's views carry no max_transition, so the library's 320 ps
# limit reached no engine pin: sign-off read 441 ps at u_engine_6/cfg_valid
# after the second ECO, and flat timing lost 100 ps on that link path to the
# first gate inside the engine, which the view's input checks (scalars,
# written without an input slew) do not see. The limit is set on the
# design, so that the repair below holds every engine pin to it too.
set_max_transition 320 [current_design]

# Hold at the engines' outputs
# The engine's view holds one clock-to-output arc a pin, written from its
# latest path: 369 ps from clk to res_data[95] at the slow corner, where
# flat timing across the hierarchy read the earliest at 290 ps. On the
# second ECO the top's hold at the link stages read 57.7 to 64.2 ps better
# on the view than flat at the slow corner (190 endpoints, flat -11.3 ps at
# worst) and 33.3 to 37.3 ps at the fast one (35 endpoints, -3.5 ps). For
# the repair, the engines' arcs take an early derate in place of the SDC's
# 0.95: with arcs of 370 ps (slow) and 225 ps (fast) those gaps call for
# 0.776 and 0.784 at most, and 0.76 leaves 5 ps (ECO_ENGINE_EARLY_DERATE).
set engine_cells [get_cells -filter "ref_name == ldpc_engine" *]
if {[llength $engine_cells] != 8} {
  utl::error FLW 1036 "ECO: [llength $engine_cells] engines found, not 8"
}
set engine_early [expr {[env_var_exists_and_non_empty ECO_ENGINE_EARLY_DERATE] ? $::env(ECO_ENGINE_EARLY_DERATE) : 0.76}]
set_timing_derate -early -cell_delay $engine_early $engine_cells
utl::info FLW 1035 "ECO: engine arcs at an early derate of $engine_early for the repair."

# Setup at the engines' inputs
# The view's input checks are scalars, written with no input slew and, by
# the engine timed alone, against a later capture clock than the engine's
# earliest: cfg_valid's setup check reads -29.4 ps in the view and -8.3 ps
# from the engine alone. On the second ECO flat setup at engine pins read
# 56 to 59 ps worse than the view where the pin's slew was 130 to 155 ps,
# 66 to 71 ps at 195 to 250 ps, and up to 131 ps at 675 ps (28 endpoints,
# all on the configuration lines from u_link_7). With the slew held under
# 224 ps above, the repair times the engines' input checks with 70 ps more
# setup uncertainty (ECO_ENGINE_SETUP_EXTRA), set on the engines' clock
# pins; hold keeps the SDC's 8 ps there.
set engine_clock_pins [get_pins -of_objects $engine_cells -filter "name == clk"]
if {[llength $engine_clock_pins] != 8} {
  utl::error FLW 1037 "ECO: [llength $engine_clock_pins] engine clock pins found, not 8"
}
set engine_setup_extra [expr {[env_var_exists_and_non_empty ECO_ENGINE_SETUP_EXTRA] ? $::env(ECO_ENGINE_SETUP_EXTRA) : 70}]
set_clock_uncertainty -setup [expr {30 + $engine_setup_extra}] $engine_clock_pins
set_clock_uncertainty -hold 8 $engine_clock_pins
utl::info FLW 1038 "ECO: engine input checks with $engine_setup_extra ps more setup uncertainty for the repair."

set block [ord::get_db_block]

proc eco_report {label} {
  puts "ECO $label:"
  foreach corner $::env(CORNERS) {
    puts "Corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  puts "setup violations [sta::endpoint_violation_count max]"
  puts "hold violations [sta::endpoint_violation_count min]"
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
}
eco_report "before"

# Snapshot
set before_master [dict create]
set before_location [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_location [$inst getName] [$inst getLocation]
}
set before_pins [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set before_pins [$net getName] [lsort $pins]
}

# Cells held as built
# The clock tree's buffers and gates, the engines and the cells that drive
# output ports keep their size: the tree was balanced against the engines'
# insertion delay, and the output stage was sized for the port loads. The
# link drivers were held too until the ECO of the cd3442b top, where repair
# upsized link_drive_7_823 (BUFx6f, 64 fF of link wire) on the path from
# u_link_7's table into u_engine_7, the hold set it back, and that path
# missed setup by 37 ps after the route; they are now free. Held cells are
# not made dont_touch, since the resizer then stops on the first net that it
# wants to buffer ahead of such a cell (RSZ-3006); any that repair resized
# get their own master back after it.
set held [dict create]
foreach inst [$block getInsts] {
  set keep [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]
        && ([$net getSigType] eq "CLOCK" || [llength [$net getBTerms]])} {
      set keep 1
    }
  }
  if {$keep} {
    dict set held [$inst getName] $inst
  }
}
utl::info FLW 1002 "ECO: [dict size $held] clock, engine and output cells held."

# Registers keep their size as well, because a resized register's clock pin
# moves and its clock wire would have to be routed again.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells {*/DFF* */SDF* */ICG* */DHL* */DLL* */ASYNC*}]

# Slew and capacitance
# The detailed route takes up every net again, so every wire changes after
# the repair, and the new nets are only estimated here. The ECO of the
# cd3442b top repaired to 320 ps and read 91 pins over it after the route,
# the worst at 445 ps (39% over). Repair aims 30% under the limit.
set slew_margin [expr {[env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 30}]
repair_design -slew_margin $slew_margin -verbose

# Setup
# Only sizing and buffering: cloning and buffer removal would change many
# more nets for a few ps on the routed database.
# The same ECO read +2.7 ps after repair and -37.2 ps after the route, so
# setup is repaired to a margin (ECO_SETUP_MARGIN, in ps).
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 20}]
if {[sta::worst_slack_cmd max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -verbose
}

# Hold
# Flat timing read hold inside an engine 4 to 6 ps worse than the engine
# alone, so hold is repaired to a margin (ECO_HOLD_MARGIN, in ps).
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 5}]
repair_timing -hold -hold_margin $hold_margin -verbose

# Endpoints left by hold repair
# repair_timing -hold can leave a few endpoints below zero (RSZ-0064). Each
# gets a slow buffer ahead of its pin.
set delay_cell [expr {[env_var_exists_and_non_empty ECO_DELAY_CELL] ? $::env(ECO_DELAY_CELL) : "BUFx2_ASAP7_75t_R"}]
set mended 0
set skipped {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set net [get_nets -quiet -of_objects $pin]
  if {[$pin is_top_level_port] || $net eq "" || [[sta::sta_to_db_net $net] isDoNotTouch]} {
    lappend skipped [get_full_name $pin]
    continue
  }
  set name eco_hold_[incr mended]
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
}
utl::info FLW 1003 "ECO: $mended hold endpoints mended with $delay_cell."
if {[llength $skipped]} {
  utl::warn FLW 1004 "ECO: [llength $skipped] hold endpoints below zero on ports or held nets: [lrange $skipped 0 9]"
}

# Held cells back to their own masters
set restored {}
dict for {name inst} $held {
  set master [dict get $before_master $name]
  if {$master ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend restored $name
  }
}
if {[llength $restored]} {
  utl::warn FLW 1005 "ECO: [llength $restored] held cells resized by repair set back: [lrange $restored 0 9]"
}
eco_report "after repair, before legalization"

# Only new and resized cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && $inst ni $resized_gates && $inst ni $::edited_insts} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[expr {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Supply vias on slivers
# Where an M7 strap of the central channel ends on an M8 strap, pdngen drew
# V7 arrays on overlaps of 12 and 20 nm, whose 32 nm cuts stick out of both
# metals (V7.AUX.1, 307 vias on the build of commit 1f66b41). Every supply
# via whose cut is not inside its own metal is removed; the straps keep
# their other vias.
proc box_inside {inner boxes} {
  lassign $inner a0 b0 a1 b1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$a0 >= $x0 && $b0 >= $y0 && $a1 <= $x1 && $b1 <= $y1} {
      return 1
    }
  }
  return 0
}
set sliver_vias {}
foreach via [$block getVias] {
  set metal [dict create]
  set cuts {}
  foreach box [$via getBoxes] {
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$box getTechLayer] getType] eq "CUT"} {
      lappend cuts $rect
    } else {
      dict lappend metal [[$box getTechLayer] getName] $rect
    }
  }
  if {[dict size $metal] != 2} {
    continue
  }
  foreach cut $cuts {
    set covered 1
    dict for {layer rects} $metal {
      if {![box_inside $cut $rects]} {
        set covered 0
      }
    }
    if {!$covered} {
      lappend sliver_vias [$via getName]
      break
    }
  }
}
set sliver_boxes {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getName] in $sliver_vias} {
        lappend sliver_boxes $box
      }
    }
  }
}
foreach box $sliver_boxes {
  odb::dbSBox_destroy $box
}
utl::info FLW 1018 "ECO: [llength $sliver_boxes] supply vias removed whose cuts stick out of their metal ([join $sliver_vias {, }])."

# South edge pins clear of the M7 straps
# The top's M7 straps run to the die's edge, and the pin placer set some of
# the south edge's M7 pins within the 72 nm that wide M7 needs, or across a
# strap (34 spacing and short markers left by the route stage). Each such
# pin moves to the nearest free M7 track 80 nm clear of every strap, and its
# net is routed again.
set m7 [[ord::get_db_tech] findLayer M7]
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box yMin] == 0} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
proc clear_of_straps {x0 x1 straps} {
  foreach strap $straps {
    lassign $strap a b
    if {$x1 + 80 > $a && $x0 - 80 < $b} {
      return 0
    }
  }
  return 1
}
set edge_pins {}
set taken [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7 && [$box yMin] == 0} {
        lappend edge_pins [list $bterm $bpin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict set taken [expr {([$box xMin] + [$box xMax]) / 2}] 1
      }
    }
  }
}
set pin_nets {}
foreach pin $edge_pins {
  lassign $pin bterm bpin x0 y0 x1 y1
  if {[clear_of_straps $x0 $x1 $straps]} {
    continue
  }
  set width [expr {$x1 - $x0}]
  set centre [expr {($x0 + $x1) / 2}]
  set target ""
  for {set step 1} {$step < 100 && $target eq ""} {incr step} {
    foreach sign {1 -1} {
      set candidate [expr {$centre + $sign * $step * 64}]
      if {![dict exists $taken $candidate]
          && [clear_of_straps [expr {$candidate - $width / 2}] [expr {$candidate + $width / 2}] $straps]} {
        set target $candidate
        break
      }
    }
  }
  if {$target eq ""} {
    utl::error FLW 1016 "ECO: no free M7 track near pin [$bterm getName]"
  }
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m7 [expr {$target - $width / 2}] $y0 [expr {$target + $width / 2}] $y1
  $bpin setPlacementStatus $status
  dict unset taken $centre
  dict set taken $target 1
  lappend pin_nets [$bterm getNet]
}
utl::info FLW 1017 "ECO: [llength $pin_nets] south edge pins moved clear of the M7 straps."

# Nets whose pins changed, or whose cells were added, resized or moved
set added 0
set changed_insts 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_master $name]} {
    incr added
  } elseif {[dict get $before_master $name] eq [[$inst getMaster] getName]
            && [dict get $before_location $name] eq [$inst getLocation]} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [lsort $pins]} {
    dict set touched $name $net
  }
}
foreach net $pin_nets {
  dict set touched [$net getName] $net
}
foreach name [dict keys $::edited_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
# The resized gates' nets are routed again, and only they may be clock nets.
set gate_nets {}
foreach inst $resized_gates {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend gate_nets [$net getName]
      dict set touched [$net getName] $net
    }
  }
}
set clock_nets {}
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK" && $name ni $gate_nets} {
    lappend clock_nets $name
  }
}
if {[llength $clock_nets]} {
  utl::error FLW 1006 "ECO: [llength $clock_nets] clock nets touched: [lrange $clock_nets 0 9]"
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 1007 "ECO: $added cells added, [expr {$changed_insts - $added}] resized or moved; [dict size $touched] nets to route again ($destroyed wires removed)."
if {$changed_insts == 0} {
  utl::error FLW 1008 "ECO: the repair changed nothing."
}

# Global route of every net
# The incremental global route did not end on this top. On the top of
# commit 1f66b41 its maze rounds ran 52 minutes with the flow's 25% reserve
# (and 24 with -allow_congestion and 5 rounds); the moved south-edge pins'
# gcells have no M7 capacity left under the reserve. At full capacity the
# first ECO of the cd3442b top routed its 817 nets in about 5 minutes, but
# the second, with 1,517 nets, ran 20 minutes, and with the maze rounds
# capped at one another 15, without an end, each time in FastRoute's maze
# routing (stack samples); the cause was not found. The detailed route takes up
# every net again in any case (13,910 markers after its first pass on the
# first ECO), so the ECO routes every net globally as the global-route stage
# does, with the same settings, which took 12.5 minutes on this top.
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -critical_nets_percentage 10 -resistance_aware

# ECO_STOP_BEFORE_ROUTE=1 ends the run here with the repaired database, for
# trials beside a running detailed route.
if {[env_var_equals ECO_STOP_BEFORE_ROUTE 1]} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
  file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_0_eco_unrouted.sdc
  utl::info FLW 1009 "ECO: stopped ahead of the detailed route (ECO_STOP_BEFORE_ROUTE)."
  exit
}

# Detailed route of the touched nets
set droute_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend droute_args -db_process_node $::env(dbProcessNode)
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  lappend droute_args {*}$::env(DETAILED_ROUTE_ARGS)
}
# The router can stop on a pin without an access point on a net that the
# ECO did not touch (DRT-1231). The signal wires of that pin's instance are
# taken up and the route runs again, at most five times. Its clock wire
# stays unless the pin is the clock pin.
proc route_touched {block droute_args} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$droute_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt > 5 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      utl::error FLW 1010 "ECO: detailed route failed: $message"
    }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 1011 "ECO: no instance $inst_name for the pin without access point"
    }
    set pin_term [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
    set removed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}
          || ([$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $pin_term)} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
    utl::warn FLW 1012 "ECO: $pin_name had no access point; $removed wires of $inst_name are routed again (attempt $attempt)."
  }
}
# On this top the router takes up every net again, not only the touched
# ones: on the build of commit cd3442b its track assignment took all nets
# and its first pass left 13,593 markers (11,089 in the route stage's first
# pass), so each call is a whole detailed route of about 70 minutes on 12
# threads. The database is written after it, ahead of the rounds below.
route_touched $block $droute_args
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb

# Markers left by the route
# The signal nets that the report names are taken up and routed again, at
# most ECO_ROUTE_ROUNDS times (none by default, since each round is a whole
# detailed route here). Markers left are listed and the flow goes on, as the
# top's own route stage does with its capped passes.
set route_rounds [expr {[env_var_exists_and_non_empty ECO_ROUTE_ROUNDS] ? $::env(ECO_ROUTE_ROUNDS) : 0}]
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
for {set round 1} {$round <= $route_rounds} {incr round} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set markers [regexp -all {violation type:} $text]
  if {$markers == 0} {
    break
  }
  set names [dict create]
  foreach {line sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach {token name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set names $name $net
      }
    }
  }
  if {[dict size $names] == 0} {
    break
  }
  dict for {name net} $names {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 1013 "ECO: $markers routing markers; [dict size $names] nets routed again (round $round)."
  route_touched $block $droute_args
}
set handle [open $drc_report]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
if {$markers > 0} {
  utl::warn FLW 1014 "ECO: $markers routing markers left ($drc_report)."
}

# Antennas on the rerouted nets
# The route stage left none on this top; a round here is another whole
# detailed route, so one is allowed.
for {set round 1} {$round <= 1 && [check_antennas]} {incr round} {
  repair_antennas
  route_touched $block $droute_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

if {![design_is_routed]} {
  utl::error FLW 1015 "ECO: nets left unrouted."
}

# Fill goes in after the route, as in the flow's own route stage.
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The final report and GDS steps read the base variant's constraints.
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
