# Supply via pads

# The rules M4.W.3 to M7.W.3 forbid a wire as wide as an even multiple of
# its layer's least width. The grid generator sizes a via's pad to the pin
# below it, so the register files' 96 nm supply pins get 96 nm pads on M4.
# Such a via is drawn again with that pad one least width narrower, which
# keeps it inside the pin. A pad that its cuts fill is left: in a stack,
# the wider pads of the layers' other vias cover it.
proc pdn_pads_odd {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set least [dict create M4 24 M5 24 M6 32 M7 32]
  set redrawn [dict create]

  # Draw each via with an even pad again
  foreach via [$block getVias] {
    set cuts {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set boxes {}
    set even 0
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer ne "NULL" && [dict exists $least [$layer getName]]} {
        set unit [expr {[dict get $least [$layer getName]] * $dbu / 1000}]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set across [expr {$horizontal ? [$box getDY] : [$box getDX]}]
        if {$across % (2 * $unit) == 0} {
          lassign $shape layer x0 y0 x1 y1
          set half [expr {$unit / 2}]
          if {$horizontal} {
            set narrow [list $layer $x0 [expr {$y0 + $half}] $x1 [expr {$y1 - $half}]]
          } else {
            set narrow [list $layer [expr {$x0 + $half}] $y0 [expr {$x1 - $half}] $y1]
          }
          lassign $narrow - nx0 ny0 nx1 ny1
          set inside 1
          foreach cut $cuts {
            lassign $cut cx0 cy0 cx1 cy1
            if {$cx0 < $nx0 || $cy0 < $ny0 || $cx1 > $nx1 || $cy1 > $ny1} {
              set inside 0
            }
          }
          set size "[$layer getName] pad of [expr {$across / double($dbu)}] um"
          if {$inside} {
            set shape $narrow
            set even 1
            utl::info FLW 965 "[$via getName]: $size drawn [expr {($across - $unit) / double($dbu)}] um wide"
          } else {
            utl::info FLW 966 "[$via getName]: $size left, since its cuts fill it"
          }
        }
      }
      lappend boxes $shape
    }
    if {!$even} {
      continue
    }
    set odd [odb::dbVia_create $block "[$via getName]_odd"]
    foreach shape $boxes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne "NULL"} {
        odb::dbBox_create $odd $layer $x0 $y0 $x1 $y1
      }
    }
    dict set redrawn [$via getName] $odd
  }

  # Put the new vias in place of the old ones
  set placed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![dict exists $redrawn [$via getName]]} {
          continue
        }
        lassign [$sbox getViaXY] x y
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire [dict get $redrawn [$via getName]] $x $y $type
        incr placed
      }
    }
  }
  utl::info FLW 967 "[dict size $redrawn] supply vias drawn with odd pads, $placed placed"
}

pdn_pads_odd
