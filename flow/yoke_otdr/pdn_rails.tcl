# Rail via stacks against the SRAM grid's Metal5 straps.
#
# The SRAM grid's Metal5 straps run out past the macro's edge to finish their TopVia1 array on a
# TopMetal1 strap that stands across that edge. The rows beside the macro reach the same
# TopMetal1 strap through their own via stacks, whose Metal5 pads and TopVia1 cuts then land in
# or next to the SRAM strap, off its cut grid (TopVia1 width and space, Metal5 space in the kit's
# deck). rail_stack_conflicts lists those stacks; drop_rail_stacks resolves them.

proc pdn_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Shapes of a via: bottom and top routing layer names.
proc pdn_via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$via getName]]
}

# Metal5 straps of the SRAM grid: Metal5 stripes at least strap_width tall. Rail pads are under
# one micron.
proc pdn_sram_straps {strap_width} {
  set straps {}
  foreach net {VDD_AON VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} {
          continue
        }
        if {[pdn_um [expr {[$box yMax] - [$box yMin]}]] >= $strap_width - 0.001} {
          lappend straps [list $net $box]
        }
      }
    }
  }
  return $straps
}

# The Metal5 pad of a rail stack: the Metal5 stripe of the same net inside the via's width that
# spans the via's middle. A few TopVia1 rows on the right margin's straps stand without a stack
# below them; their own Metal5 enclosure is then the pad, and the via's outline stands for it.
proc pdn_rail_pad {net via} {
  set middle [expr {([$via yMin] + [$via yMax]) / 2}]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} {
        continue
      }
      if {[$box xMin] >= [$via xMin] && [$box xMax] <= [$via xMax] && [$box yMin] <= $middle
          && [$box yMax] >= $middle} {
        return $box
      }
    }
  }
  return $via
}

# Each rail stack's TopVia1 (a Metal5 to TopMetal1 via lower than an SRAM strap) whose Metal5 pad
# overlaps an SRAM strap, or comes within min_gap of one, as {net via strap_net strap gap}. gap is
# negative where they overlap.
proc rail_stack_conflicts {strap_width min_gap} {
  set straps [pdn_sram_straps $strap_width]
  set found {}
  foreach net {VDD_AON VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        lassign [pdn_via_layers $box] bottom top
        if {$bottom ne "Metal5" || $top ne "TopMetal1"} {
          continue
        }
        if {[pdn_um [expr {[$box yMax] - [$box yMin]}]] >= $strap_width - 0.001} {
          continue
        }
        set pad [pdn_rail_pad $net $box]
        foreach entry $straps {
          lassign $entry strap_net strap
          if {[$strap xMax] <= [$pad xMin] || [$strap xMin] >= [$pad xMax]} {
            continue
          }
          set gap [pdn_um [expr {max([$strap yMin] - [$pad yMax], [$pad yMin] - [$strap yMax])}]]
          if {$gap < $min_gap} {
            lappend found [list $net $box $strap_net $strap $gap]
          }
        }
      }
    }
  }
  return $found
}

# Where the stack overlaps an SRAM strap of its own net, the rail reaches TopMetal1 through that
# strap, so only the stack's TopVia1 goes. Where it comes close without touching, the whole stack
# goes (its vias and Metal5 pad), and the rail keeps the stacks on its other TopMetal1 straps. A
# stack across a strap of the other net is a short and stops the stage.
proc drop_rail_stacks {strap_width min_gap} {
  set vias 0
  set stacks 0
  set gone [dict create]
  foreach entry [rail_stack_conflicts $strap_width $min_gap] {
    lassign $entry net via strap_net strap gap
    set key [list $net [$via xMin] [$via yMin] [$via xMax] [$via yMax]]
    if {[dict exists $gone $key]} {
      continue                                            ;# already removed beside another strap
    }
    dict set gone $key 1
    if {$gap < 0 && $strap_net ne $net} {
      error "rail stack of $net at ([pdn_um [$via xMin]], [pdn_um [$via yMin]]) crosses a $strap_net strap"
    }
    if {$gap < 0} {
      odb::dbSBox_destroy $via
      incr vias
      continue
    }
    set x0 [$via xMin]
    set x1 [$via xMax]
    set middle [expr {([$via yMin] + [$via yMax]) / 2}]
    set doomed {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] > $middle || [$box yMax] < $middle} {
          continue
        }
        if {[$box isVia] || [[$box getTechLayer] getName] eq "Metal5"} {
          lappend doomed $box
        }
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
    incr stacks
  }
  return [list $vias $stacks]
}
