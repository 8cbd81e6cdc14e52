# Link nets: one unrepeated wire from the spine

# The outer engines' pins face the side channel, so each of their nets runs
# some 150 um from the spine across the inner engine's band on M6. Repair
# split those nets halfway, and the legalizer put the repeaters on the
# nearest rows, in the central channel over the inner engine. The nets then
# ran diagonally over the band, on M7 and M6 at once, and global routing
# overflowed by 37,028 there and in the channel (runs/ldpc_top_route.rst).
# The plan counts such a net as one unrepeated wire from the spine
# (architecture, Floorplan). Runs after global placement, before any repair,
# on every engine:
# - a net from an engine's pin to a few cells (the link stages) is kept
#   from buffering, and its cells move level with the pin, with the buffers
#   and inverters behind or ahead of them. Those of no
#   region join the engine's link region (the global placer leaves some of
#   them over the engines, and buffers of its timing-driven mode too). The
#   placer had gathered the link stages near the central channel, so the
#   nets climbed over the first 30 um of the inner engine to their pins.
# - a net from an engine's pin straight to a port (the scan ports on
#   the south edge) gets a buffer at
#   the spine's edge level with the pin, in the engine's link region, and
#   the wire from that buffer to the pin is kept from buffering. Repair
#   buffers the rest of the net along the spine.
# The clock, and the resets and test controls that fan out to every
# engine, keep their trees.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set link_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$link_buffer eq "NULL"} {
  utl::error FLW 930 "no BUFx4f_ASAP7_75t_L master"
}

set inner {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_engine" && [regexp {u_engine_[2-5]$} [$inst getName]]} {
    lappend inner [$inst getBBox]
  }
}
if {[llength $inner] != 4} {
  utl::error FLW 931 "expected 4 inner engines, found [llength $inner]"
}
set spine_west 0
set spine_east [[$block getDieArea] xMax]
set middle [expr {[[$block getDieArea] xMax] / 2}]
foreach box $inner {
  if {[$box xMax] < $middle} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}

set kept 0
set joined 0
set moved 0
set visited [dict create]
set buffered 0
set left 0
foreach number {0 1 2 3 4 5 6 7} {
  set engine [$block findInst "u_engine_$number"]
  set region [$block findRegion "link_$number"]
  set group [$block findGroup "link_$number"]
  if {$engine eq "NULL" || $region eq "NULL" || $group eq "NULL"} {
    utl::error FLW 932 "no u_engine_$number or no link region link_$number"
  }
  set box [lindex [$region getBoundaries] 0]
  set target_x [expr {([$box xMin] + [$box xMax]) / 2 - [$link_buffer getWidth] / 2}]
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend others $other
      }
    }
    set ports [$net getBTerms]
    set pin_y [lindex [$iterm getAvgXY] 2]
    set y [expr {min(max($pin_y, [$box yMin] + 2 * $dbu), [$box yMax] - 2 * $dbu)}]
    if {[llength $ports] == 0 && [llength $others] >= 1 && [llength $others] <= 3} {
      # The cells on the net move level with the pin, and so do the
      # buffers and inverters of no region up to three cells behind or
      # ahead of them. Those of no region join the engine's link region.
      set front {}
      foreach other $others {
        lappend front [$other getInst]
      }
      for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next {}
        foreach inst $front {
          if {[dict exists $visited [$inst getName]]} {
            continue
          }
          dict set visited [$inst getName] 1
          set current [$inst getGroup]
          if {[[$inst getMaster] isBlock] || ($current ne "NULL" && $current ne $group)} {
            continue
          }
          if {$depth > 0 && ($current ne "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]])} {
            continue
          }
          $inst setLocation $target_x $y
          if {$current eq "NULL"} {
            $group addInst $inst
            incr joined
          }
          incr moved
          foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL" || $pin_net eq $net || [$pin_net getSigType] ne "SIGNAL"
                || [llength [$pin_net getBTerms]] > 0 || [llength [$pin_net getITerms]] > 4} {
              continue
            }
            foreach neighbour [$pin_net getITerms] {
              lappend next [$neighbour getInst]
            }
          }
        }
        set front $next
      }
      $net setDoNotTouch 1
      incr kept
      continue
    }
    if {[llength $ports] + [llength $others] != 1} {
      incr left
      continue
    }
    # Point-to-point to a port or a distant cell: buffer at the spine's edge.
    set name "link_buf_[incr buffered]"
    set buffer [odb::dbInst_create $block $link_buffer $name]
    $buffer setLocation $target_x $y
    $buffer setPlacementStatus PLACED
    $group addInst $buffer
    set wire [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $wire
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      [$buffer findITerm A] connect $wire
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $wire
    }
    $wire setDoNotTouch 1
  }
}
utl::info FLW 934 "Link nets: $kept kept from buffering ($moved cells level with their pins, $joined of them new to the link regions), $buffered buffered at the spine's edge, $left left to repair."
