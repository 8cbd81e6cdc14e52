# Scan chain stitching by location
# Runs after global placement. The flops are ordered along a serpentine over
# the core and cut into SCAN_CHAINS chains of equal length, each from its
# scan_in port to its scan_out port. QN feeds the next SI, so every flop
# inverts the shifted data. Flops of different clocks never share a chain,
# since shift would then depend on two trees arriving together.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chain_count $::env(SCAN_CHAINS)
# Port index of the first chain
set first_chain 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
  set first_chain $::env(SCAN_FIRST_CHAIN)
}
set max_length $::env(SCAN_MAX_LENGTH)
set stripe [expr {round(5.4 * $dbu)}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
if {[info exists ::env(SCAN_SYNC_FIRST_STAGE)]} {
  set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)
} else {
  set sync_pattern {^$}
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  utl::error FLW 947 "No clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
}

# Scan flops in serpentine order, by clock
set groups [dict create]
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master_name]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $stripe}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend groups [clock_root [$inst findITerm CLK]] [list $inst $row $key]
  } elseif {[regexp {^DFF} $master_name]} {
    lappend plain [$inst getName]
  }
}
foreach name $plain {
  utl::warn FLW 941 "Flop $name is not a scan flop and stays off the chains."
}
set flop_count 0
dict for {clock members} $groups {
  incr flop_count [llength $members]
}
if {$flop_count == 0} {
  utl::error FLW 942 "No scan flops to stitch."
}

# Chains by clock
# Each smaller clock gets its share of the chains, and at least enough to
# stay within the length limit. The largest takes the rest.
set order [lsort -integer -decreasing -index 1 [lmap {clock members} $groups {list $clock [llength $members]}]]
set plan {}
set left $chain_count
foreach entry [lrange $order 1 end] {
  lassign $entry clock size
  set share [expr {max(($size + $max_length - 1) / $max_length, round(double($chain_count) * $size / $flop_count))}]
  lappend plan [list $clock $share]
  incr left -$share
}
set plan [linsert $plan 0 [list [lindex $order 0 0] $left]]

set chains {}
set length 0
foreach entry $plan {
  lassign $entry clock share
  set members [lsort -integer -index 2 [dict get $groups $clock]]
  set members [lsort -integer -index 1 $members]
  set size [llength $members]
  if {$share < 1} {
    utl::error FLW 948 "No chain left for the $size flops of $clock."
  }
  for {set chain 0} {$chain < $share} {incr chain} {
    set first [expr {$chain * $size / $share}]
    set last [expr {($chain + 1) * $size / $share - 1}]
    lappend chains [lrange $members $first $last]
    set length [expr {max($length, $last - $first + 1)}]
  }
  utl::info FLW 949 "$size flops of $clock in $share chains."
}
if {$length > $max_length} {
  utl::error FLW 943 "$flop_count flops need chains of $length, over $max_length."
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 944 "No port $name."
  }
  return $bterm
}

proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc place_near {inst bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Net that a chain starts from: the scan_in port behind its input buffer
proc chain_head {block index buffer_master} {
  set bterm [port_net $block "scan_in\[$index\]"]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    set output [$buffer findITerm Y]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_in_${index}_buffered"]
    }
    return [$output getNet]
  }
  if {[llength $loads] > 0} {
    utl::error FLW 945 "scan_in\[$index\] already drives logic."
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "scan_in_${index}_buffered"]
  [$buffer findITerm Y] connect $buffered
  place_near $buffer $bterm
  return $buffered
}

# Drive a scan_out port from the chain's last flop through a buffer
proc chain_tail {block index tail_net buffer_master} {
  set bterm [port_net $block "scan_out\[$index\]"]
  set net [$bterm getNet]
  set driver "NULL"
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [is_buffer $driver] && [llength [$net getITerms]] == 1} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $tail_net
    return
  }
  $bterm disconnect
  set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $tail_net
  [$buffer findITerm Y] connect $port_net
  place_near $buffer $bterm
}

# Stitch
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lmap entry [lindex $chains $chain] {lindex $entry 0}]

  # A chain never ends on a synchronizer's first stage.
  set end [expr {[llength $members] - 1}]
  if {[regexp $sync_pattern [[lindex $members $end] getName]]} {
    set members [lreplace $members $end-1 $end [lindex $members $end] [lindex $members $end-1]]
  }

  set port [expr {$first_chain + $chain}]
  set net [chain_head $block $port $buffer_master]
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $net
    }
  }
  chain_tail $block $port $net $buffer_master
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![regexp {^TIE(HI|LO)x} [[$inst getMaster] getName]]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set loaded 1
      } else {
        odb::dbNet_destroy $net
      }
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}

utl::info FLW 946 "Stitched $flop_count flops into $chain_count chains of at most $length."
