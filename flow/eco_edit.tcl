# Steps shared by the ECOs on a routed database. A script opens the released database, adds
# and connects its cells with the procedures below, then places them and routes what it touched.

proc eco_open {release_odb edit_dir} {
  global block db released fillers released_shapes added touched signal_layers clock_layers
  read_platform
  read_db $release_odb
  set block [ord::get_db_block]
  set db [ord::get_db]
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # released state
  set released [dict create]
  foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set wired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr wired
    }
  }
  puts "$::eco_tag: released database has [dict size $released] instances and $wired routed nets"

  global_route -start_incremental
  step_time global_route_start

  # fill leaves the rows until the new cells are placed
  set fillers [fill_take_out $block]
  set released_shapes [write_wire_shapes $block $edit_dir released]
  set added {}
  set touched [dict create]
}

# released nets
# The released gates are reused by net name. Each name is checked against the cell that
# drives it, so the script stops on any other database.
proc released_net {name driver} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the released database"
  }
  set found ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [[$iterm getInst] getName]
    }
  }
  if {$found ne $driver} {
    error "net $name is driven by '$found', not by $driver"
  }
  return $net
}

proc released_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the released database"
  }
  return $inst
}

proc add_cell {name master near} {
  if {[$::block findNet $name] ne "NULL"} {
    error "cell $name would share its name with a net"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  $inst setLocation {*}[[released_inst $near] getLocation]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A net and a cell of one name can't stand in the written netlist.
proc new_net {name} {
  if {[$::block findInst $name] ne "NULL"} {
    error "net $name would share its name with a cell"
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

proc output_net {inst name} {
  set net [new_net $name]
  connect $inst [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Y"}] $net
  return $net
}

# placement
# The router ran its M2 wires over the fill, and the scan flop has M2 pins, so a new cell must
# not stand under released M1, V1 or M2 wiring. That wiring near the new cells becomes
# placement blockages, 36 nm wider on each side, while the new cells are legalized.
proc eco_place {} {
  global block added released released_shapes fillers
  set windows {}
  foreach inst $added {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - 15000}] [expr {$y - 15000}] [expr {$x + 15000}] [expr {$y + 15000}]]
  }
  set tech [$block getTech]
  set wiring_blockages {}
  set shapes [open $released_shapes]
  while {[gets $shapes line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      S {
        lassign [lrange $fields 2 end] layer_name x0 y0 ext0 x1 y1 ext1
        if {$layer_name ni {M1 M2}} continue
        set layer [$tech findLayer $layer_name]
        set width [$layer getWidth]
        set box [segment_box $layer $width $x0 $y0 $x1 $y1 [expr {max($ext0, $width / 2)}] [expr {max($ext1, $width / 2)}]]
      }
      R {
        lassign [lrange $fields 2 end] layer_name x0 y0 x1 y1
        if {$layer_name ni {M1 M2}} continue
        set box [list $x0 $y0 $x1 $y1]
      }
      V {
        lassign [lrange $fields 2 end] via_name x y
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
          set via [$block findVia $via_name]
        }
        if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
        set via_box [$via getBBox]
        set box [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
      }
    }
    lassign $box x0 y0 x1 y1
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$x1 > $wx0 && $x0 < $wx1 && $y1 > $wy0 && $y0 < $wy1} {
        lappend wiring_blockages [odb::dbBlockage_create $block [expr {$x0 - 36}] [expr {$y0 - 36}] [expr {$x1 + 36}] [expr {$y1 + 36}]]
        break
      }
    }
  }
  close $shapes
  puts "$::eco_tag: [llength $wiring_blockages] placement blockages over released wiring near the new cells"

  # Every released cell is locked, so the legalizer moves only the new ones.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $wiring_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set filler_names [dict create]
  foreach filler $fillers {
    dict set filler_names [lindex $filler 0] 1
  }
  set moved 0
  dict for {name state} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {[dict exists $filler_names $name]} continue
      error "released instance $name is gone"
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "$moved released cells moved or changed"
  }
  foreach inst $added {
    puts [format "$::eco_tag: placed %-40s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      {*}[lmap coordinate [$inst getLocation] { expr {$coordinate / 1000.0} }]]
  }
  step_time placement
}

# fill returns as released wherever no new cell sits, then the touched nets alone are routed
proc eco_route {edit_dir fill_prefix} {
  global block added touched fillers
  lassign [fill_return $block $fillers $added {} $fill_prefix] returned given_way refilled
  global_connect
  check_placement -verbose
  puts "$::eco_tag: $returned fill cells returned as released, $given_way gave way to new cells, $refilled placed in the rest of their spans"
  step_time fill

  # routing of the touched nets only
  set rerouted 0
  dict for {name net} $touched {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "$::eco_tag: [dict size $touched] nets touched, $rerouted lose their wires"
  foreach name [lsort [dict keys $touched]] {
    puts "$::eco_tag: touched net $name"
  }
  global_route -end_incremental -congestion_report_file $edit_dir/congestion.rpt
  step_time global_route

  set held [hold_wires $block $touched $edit_dir]
  puts "$::eco_tag: [llength $held] routed nets held as special nets"
  step_time hold_wires

  detailed_route -output_drc $edit_dir/drc.rpt -output_maze $edit_dir/maze.log \
    -drc_report_iter_step 5 -verbose 1
  step_time detailed_route

  release_wires $block $held $edit_dir
  step_time release_wires

  set markers 0
  if {[file exists $edit_dir/drc.rpt]} {
    set report [open $edit_dir/drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  puts "$::eco_tag: $markers router violations"

  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "$::eco_tag: $unrouted signal nets without wires"
}

# repair rounds, each in a session of its own, until the rule check around the new cells is
# clean. A check over the whole extent of the touched scan enable and clock nets costs as much
# as routing the design again, so only nets of a few cells may widen the box.
proc eco_finish {edit_odb edit_dir {box_nets {}}} {
  global added touched root_dir start
  set file [open $edit_dir/touched.txt w]
  puts $file [join [lsort [dict keys $touched]] \n]
  close $file
  write_db $edit_odb

  # the check covers the new cells and the cells on the nets given, with 15 um around them
  set box_insts $added
  foreach net $box_nets {
    foreach iterm [$net getITerms] {
      lappend box_insts [$iterm getInst]
    }
  }
  set box {}
  foreach inst $box_insts {
    lassign [$inst getLocation] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  lassign $box x0 y0 x1 y1
  set ::env(REROUTE_BOX) [list [expr {$x0 - 15000}] [expr {$y0 - 15000}] [expr {$x1 + 15000}] [expr {$y1 + 15000}]]
  for {set round 2} {1} {incr round} {
    if {$round > 5} {
      error "markers on touched nets remain after [expr {$round - 2}] repair rounds"
    }
    set text ""
    foreach step {check route} {
      exec env REROUTE_ODB=$edit_odb REROUTE_TOUCHED=$edit_dir/touched.txt REROUTE_ROUND=$round REROUTE_STEP=$step \
        openroad -exit -threads [thread_count] [file join $root_dir flow eco_reroute.tcl] > $edit_dir/reroute_${round}_$step.log 2>@1
      set log [open $edit_dir/reroute_${round}_$step.log]
      append text [read $log]
      close $log
      if {[string match "*reroute: clean*" $text]} {
        break
      }
    }
    foreach line [split $text \n] {
      if {[string match "reroute:*" $line]} {
        puts "$::eco_tag: $line"
      }
    }
    if {[string match "*reroute: clean*" $text]} {
      break
    }
  }
  set file [open $edit_dir/touched.txt]
  set rerouted [llength [split [string trim [read $file]] \n]]
  close $file
  puts "$::eco_tag: $rerouted nets routed again in all"
  puts "$::eco_tag: [expr {[clock seconds] - $start}] s"
}
