# ============================================================================
# rail_feeds.tcl : the top's last supply rail under the keep-out joined to
#                  its straps
# ============================================================================

# Sourced by the fill stage at the top, on the last ECO round's routed
# database. East of the vertical channel, pdngen ends the top's M5 VSS
# straps at 196.853 um, 0.56 um below the keep-out's south edge, because a
# via stack on the VSS rail at 197.370 um would come within 0.022 um of the
# keep-out's M5 obstruction. That rail, the north rail of the last row
# under the keep-out, then reached the grid only along its own 18 nm M1
# and M2 from the full-height straps in the vertical channel, 35 um west of
# a clock leaf buffer on that row: the ECO top's sign-off run on r27's
# fourth layout read 37.2 mV (5.3%) of VSS drop there, against 2% allowed.
# The VDD straps reach their rail at 197.100 um.
#
# Each M5 strap of a supply net that ends less than two rows below the
# keep-out, with a rail of its net between its end and the keep-out, is
# extended over that rail and given a copy of the via stack of its own
# highest rail crossing. A stack whose metal comes within feed_clearance
# times its layer's minimum spacing of another net's wire on that layer
# (M2 to M5) is left out and named. The keep-out
# stays empty: the shapes end at the rail's via, under its south edge.

set feed_clearance 1.5
set feed_reach     1.08

proc feed_um {value} {
  global scale
  return [expr {$value / double($scale)}]
}

proc feed_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc feed_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc rail_feeds {} {
  global block scale feed_clearance feed_reach
  set die [$block getDieArea]
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set keepout [feed_box $box]
    }
  }
  if {$keepout eq ""} {
    error "rail_feeds: no placement blockage reaches the die's north-east corner"
  }
  lassign $keepout kx0 ky0 kx1 ky1
  set reach [expr {round($feed_reach * $scale)}]
  set signal_layers {M2 M3 M4 M5}

  # Other nets' wire shapes on M2 to M5 in the band under the keep-out
  set band [list $kx0 [expr {$ky0 - 2 * $reach}] $kx1 $ky0]
  set signal_shapes {}
  set path_iterator [odb::dbWirePathItr]
  set path          [odb::dbWirePath]
  set path_shape    [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set layer [[$path_shape cget -layer] getName]
        if {$layer ni $signal_layers} continue
        set shape [feed_box [$path_shape cget -shape]]
        if {[feed_overlap $shape $band]} {
          lappend signal_shapes [list [$net getName] $layer $shape]
        }
      }
    }
  }

  set added 0
  set skipped {}
  set cut_off 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      set straps {}
      set rails {}
      set vias {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias $box
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M5" && [$box getDY] > [$box getDX]} {
          lappend straps $box
        } elseif {$layer eq "M2" && [$box getDX] > [$box getDY]} {
          lappend rails $box
        }
      }
      foreach strap $straps {
        lassign [feed_box $strap] sx0 sy0 sx1 sy1
        if {$sx0 < $kx0 || $sx1 > $kx1 || $sy1 >= $ky0 || $sy1 < $ky0 - $reach} continue
        set x [expr {($sx0 + $sx1) / 2}]
        # The strap's own via stack at its highest rail crossing
        set top -1
        foreach via $vias {
          lassign [$via getViaXY] vx vy
          set definition [expr {[$via getBlockVia] ne "NULL" ? [$via getBlockVia] : [$via getTechVia]}]
          if {$vx == $x && $vy < $sy1 && $vy > $top && [[$definition getBottomLayer] getName] eq "M2"} {
            set top $vy
          }
        }
        if {$top < 0} continue
        set stack {}
        foreach via $vias {
          lassign [$via getViaXY] vx vy
          if {$vx == $x && $vy == $top} {
            lappend stack $via
          }
        }
        foreach rail $rails {
          lassign [feed_box $rail] rx0 ry0 rx1 ry1
          set y [expr {($ry0 + $ry1) / 2}]
          if {$y <= $sy1 || $y >= $ky0 || $rx0 > $x || $rx1 < $x} continue
          incr cut_off
          # The stack's metal shapes moved to the rail, layer by layer, and
          # the strap's extension
          set north $sy1
          set boxes {}
          foreach via $stack {
            set block_via [$via getBlockVia]
            if {$block_via eq "NULL"} {
              error "rail_feeds: the via stack at [feed_um $x] [feed_um $top] holds a via that pdngen did not generate"
            }
            foreach box [$block_via getBoxes] {
              set layer [[$box getTechLayer] getName]
              if {$layer ni $signal_layers} continue
              set moved [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
              lappend boxes [list $layer $moved]
              set north [expr {max($north, [lindex $moved 3])}]
            }
          }
          set extension [list $sx0 $sy1 $sx1 $north]
          lappend boxes [list M5 $extension]
          if {$north >= $ky0} {
            lappend skipped [format "%s at %.3f %.3f (reaches the keep-out)" [$net getName] [feed_um $x] [feed_um $y]]
            continue
          }
          set blocker ""
          foreach item $boxes {
            lassign $item layer box
            lassign $box bx0 by0 bx1 by1
            set clearance [expr {round($feed_clearance * [[[ord::get_db_tech] findLayer $layer] getSpacing])}]
            set window [list [expr {$bx0 - $clearance}] [expr {$by0 - $clearance}] \
                             [expr {$bx1 + $clearance}] [expr {$by1 + $clearance}]]
            foreach shape_item $signal_shapes {
              lassign $shape_item name shape_layer shape
              if {$shape_layer eq $layer && [feed_overlap $shape $window]} {
                set blocker "$name on $layer"
                break
              }
            }
            if {$blocker ne ""} break
          }
          if {$blocker ne ""} {
            lappend skipped [format "%s at %.3f %.3f (%s)" [$net getName] [feed_um $x] [feed_um $y] $blocker]
            continue
          }
          odb::dbSBox_create $swire [$strap getTechLayer] {*}$extension [$strap getWireShapeType]
          # Every via of the stack is pdngen's block via (checked above).
          foreach via $stack {
            odb::dbSBox_create $swire [$via getBlockVia] $x $y [$via getWireShapeType]
          }
          incr added
        }
      }
    }
  }
  puts "rail feeds: $added of $cut_off strap ends under the keep-out joined to the rail above them"
  foreach item $skipped {
    puts "rail feeds: left out $item"
  }
  if {$cut_off && !$added} {
    error "rail_feeds: no strap could be joined to the rails under the keep-out"
  }
}
rail_feeds
