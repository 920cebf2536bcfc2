# Fill and decaps leave the rows ahead of an ECO, so that new and resized cells find sites.
# They come back exactly as they were wherever no changed cell sits, and the rest of their
# spans, with the sites that a moved cell left, is filled again, widest cell first.
# filler_placement can't serve here, because it places new fill over the returned cells.
proc fill_take_out {block} {
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        {*}[$inst getLocation] [$inst getPlacementStatus] [$inst getSourceType]]
    }
  }
  remove_fillers
  return $fillers
}

proc fill_return {block fillers changed freed prefix} {
  set db [ord::get_db]
  set spans $freed
  set returned 0
  foreach filler $fillers {
    lassign $filler name master orient x y status source
    set master_cell [$db findMaster $master]
    set x1 [expr {$x + [$master_cell getWidth]}]
    set y1 [expr {$y + [$master_cell getHeight]}]
    set blocked 0
    foreach inst $changed {
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      lappend spans [list $y $x $x1 $orient]
      continue
    }
    set inst [odb::dbInst_create $block $master_cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
    incr returned
  }

  # cells that stand in the rows of the spans
  set rows [dict create]
  foreach span $spans {
    dict set rows [lindex $span 0] {}
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict for {y cells} $rows {
      if {[$box yMin] <= $y && [$box yMax] > $y} {
        dict lappend rows $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  set fill_masters {}
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters [$db findMaster ${name}_ASAP7_75t_L]
  }
  set placed 0
  foreach span $spans {
    lassign $span y x0 x1 orient
    set intervals [list [list $x0 $x1]]
    foreach cell [dict get $rows $y] {
      lassign $cell cell_x0 cell_x1
      set next {}
      foreach interval $intervals {
        lassign $interval a b
        if {$cell_x1 <= $a || $cell_x0 >= $b} {
          lappend next $interval
          continue
        }
        if {$cell_x0 > $a} {
          lappend next [list $a $cell_x0]
        }
        if {$cell_x1 < $b} {
          lappend next [list $cell_x1 $b]
        }
      }
      set intervals $next
    }
    foreach interval $intervals {
      lassign $interval x end
      while {$x < $end} {
        set master ""
        foreach candidate $fill_masters {
          if {$x + [$candidate getWidth] <= $end} {
            set master $candidate
            break
          }
        }
        if {$master eq ""} {
          error "a gap of [expr {$end - $x}] dbu at $x $y fits no fill cell"
        }
        set inst [odb::dbInst_create $block $master $prefix$placed]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr placed
        set x [expr {$x + [$master getWidth]}]
        dict lappend rows $y [list [expr {$x - [$master getWidth]}] $x]
      }
    }
  }
  return [list $returned [expr {[llength $spans] - [llength $freed]}] $placed]
}
