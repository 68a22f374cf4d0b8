# grid vias without enclosure
# pdngen drops a via wherever a strap crosses a stripe, also where a minimum-width stripe ends inside the
# crossing strap: the channel stripes on M5 between the snoop filter's macro columns (24 nm, as wide as the
# cut) end at the edge of an M6 strap, so the via there has no M5 beyond its cut on any side, against the
# deck's V5.M5.EN.1 (11 nm on two opposite sides; r18's sign-off marker at 70.48, 177.63). Such a via joins
# nothing that the stripe's other vias do not, and is removed. Returns the number removed; a via that is the
# only one of its stripe stops the stage instead.
proc remove_unenclosed_grid_vias {cut_name metal_name enclosure_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set cut_layer [$tech findLayer $cut_name]
  set metal_layer [$tech findLayer $metal_name]
  set enclosure [expr {round($enclosure_um * [$tech getDbUnitsPerMicron])}]
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set stripes {}
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias $box
        } elseif {[$box getTechLayer] eq $metal_layer} {
          lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set loose {}
    set held {}
    foreach box $vias {
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      lassign [$box getViaXY] ox oy
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne $cut_layer} continue
        set x0 [expr {$ox + [$shape xMin]}]; set y0 [expr {$oy + [$shape yMin]}]
        set x1 [expr {$ox + [$shape xMax]}]; set y1 [expr {$oy + [$shape yMax]}]
        set enclosed 0
        set stripe_of {}
        foreach stripe $stripes {
          lassign $stripe sx0 sy0 sx1 sy1
          if {$sx0 > $x0 || $sy0 > $y0 || $sx1 < $x1 || $sy1 < $y1} continue
          set stripe_of $stripe
          if {($sx0 <= $x0 - $enclosure && $sx1 >= $x1 + $enclosure) || ($sy0 <= $y0 - $enclosure && $sy1 >= $y1 + $enclosure)} {
            set enclosed 1
            break
          }
        }
        if {$enclosed} {
          dict set held $stripe_of 1
        } elseif {[llength $stripe_of]} {
          dict set loose $box $stripe_of
        }
      }
    }
    dict for {box stripe} $loose {
      if {![dict exists $held $stripe]} {
        error "[$net getName]: the only $cut_name via of the $metal_name stripe $stripe lacks enclosure"
      }
      puts "removed [$net getName] grid via [[expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}] getName] at [$box getViaXY]: no $metal_name enclosure of $enclosure_um um on two opposite sides"
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  return $removed
}
