# The detailed router of this OpenROAD takes a routed net that it finds in the database as
# its own, and checks and may rip up every one of them on each pass over the die, which costs
# as much as routing the design again. For an ECO the nets that keep their wires are therefore
# held as special nets while the router runs: each wire is detached from its net and its
# shapes stand in as special wiring, which the router sees as fixed. Afterwards the special
# wiring is deleted and every wire goes back to its net unchanged.
proc segment_box {layer width x0 y0 x1 y1 ext0 ext1} {
  set half [expr {$width / 2}]
  if {$y0 == $y1} {
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    set left_ext [expr {$x0 <= $x1 ? $ext0 : $ext1}]
    set right_ext [expr {$x0 <= $x1 ? $ext1 : $ext0}]
    return [list [expr {$left - $left_ext}] [expr {$y0 - $half}] [expr {$right + $right_ext}] [expr {$y0 + $half}]]
  }
  set bottom [expr {min($y0, $y1)}]
  set top [expr {max($y0, $y1)}]
  set bottom_ext [expr {$y0 <= $y1 ? $ext0 : $ext1}]
  set top_ext [expr {$y0 <= $y1 ? $ext1 : $ext0}]
  return [list [expr {$x0 - $half}] [expr {$bottom - $bottom_ext}] [expr {$x0 + $half}] [expr {$top + $top_ext}]]
}

# The shapes come from the DEF, because the wire decoder gives no patch rectangles in Tcl.
proc write_wire_shapes {block work_dir name} {
  set tech [$block getTech]
  set via_file [open $work_dir/vias.txt w]
  foreach via [concat [$tech getVias] [$block getVias]] {
    puts $via_file "[$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
  }
  close $via_file
  write_def $work_dir/$name.def
  exec python3 [file join $::root_dir flow wire_shapes.py] $work_dir/$name.def $work_dir/vias.txt $work_dir/$name.shapes
  file delete $work_dir/$name.def
  return $work_dir/$name.shapes
}

proc hold_wires {block touched work_dir} {
  set tech [$block getTech]
  set swires [dict create]
  set shapes [open [write_wire_shapes $block $work_dir held]]
  while {[gets $shapes line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    set name [lindex $fields 1]
    if {[dict exists $touched $name]} continue
    if {![dict exists $swires $name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "hold_wires: net $name of the DEF is not in the database"
      }
      dict set swires $name [list $net [odb::dbSWire_create $net ROUTED]]
    }
    lassign [dict get $swires $name] net swire
    switch -- [lindex $fields 0] {
      S {
        lassign [lrange $fields 2 end] layer_name x0 y0 ext0 x1 y1 ext1 taper
        set layer [$tech findLayer $layer_name]
        set width [$layer getWidth]
        set rule [$net getNonDefaultRule]
        if {!$taper && $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          set width [[$rule getLayerRule $layer] getWidth]
        }
        if {$ext0 < 0} {
          set ext0 [expr {$width / 2}]
        }
        if {$ext1 < 0} {
          set ext1 [expr {$width / 2}]
        }
        odb::dbSBox_create $swire $layer {*}[segment_box $layer $width $x0 $y0 $x1 $y1 $ext0 $ext1] NONE
      }
      V {
        lassign [lrange $fields 2 end] via_name x y
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
          set via [$block findVia $via_name]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      }
      R {
        lassign [lrange $fields 2 end] layer_name x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 NONE
      }
    }
  }
  close $shapes

  # The router reads the guides of every net, special or not, so the held nets lose theirs
  # until the wires are back.
  write_guides $work_dir/guides.txt

  # New cells have no pin access yet while the released ones keep theirs, and with such a
  # mixed catalog the router crashes as it writes its access points back. The whole catalog
  # is cleared, so the router works out the access of every cell again.
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < 16} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }

  set held {}
  dict for {name entry} $swires {
    set net [lindex $entry 0]
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    $net clearGuides
    lappend held [list $net $wire]
  }
  return $held
}

proc release_wires {block held work_dir} {
  if {![llength $held]} {
    return
  }
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
  foreach net [$block getNets] {
    $net clearGuides
  }
  read_guides $work_dir/guides.txt
}
