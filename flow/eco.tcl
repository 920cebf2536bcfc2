source [file join [file dirname [info script]] common.tcl]
source $root_dir/flow/reports.tcl
source $root_dir/flow/fill.tcl
source $root_dir/flow/hold_wires.tcl
set route_odb [setting ROUTE_ODB build/route/route.odb]
set eco_odb [setting ECO_ODB build/eco/eco.odb]
set eco_dir [file dirname $eco_odb]
file mkdir $eco_dir
set start [clock seconds]
set step_start $start

# The stage runs in three sessions: extraction of the routed database, repair, and extraction
# of the result. The extractor leaves its RC network in the database and rewrites the wires
# it reads, which cost three M2 shapes in the GDS, so no session that extracts writes a
# database.
set eco_step [setting ECO_STEP repair]
set corners {ss ff}
read_platform
if {$eco_step eq "after"} {
  read_db $eco_odb
} else {
  read_db $route_odb
}
set ::clock_tree_built 1
read_sdc $synth_sdc
set_rc
set block [ord::get_db_block]

# Uncertainties default to the sign-off's. A trial may pass tighter ones to see the stage
# repair a design that meets the sign-off's.
set setup_uncertainty [setting ECO_SETUP_UNCERTAINTY 30]
set hold_uncertainty [setting ECO_HOLD_UNCERTAINTY 10]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# The register files have a typical timing view only, so their inputs get 5 ps of hold
# margin on top of the uncertainty. A clock uncertainty on their clock pins adds it to
# those checks alone.
set macro_hold_margin [setting ECO_MACRO_HOLD_MARGIN 5]
set macros [get_cells -filter "ref_name =~ fakeregfile_*"]
set macro_clock_pins [get_pins -of_objects $macros -filter "name == rclk || name == wclk"]
set macro_input_pins [get_pins -of_objects $macros -filter "direction == input && name != rclk && name != wclk"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] $macro_clock_pins

# parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
proc extract {name} {
  set spef $::eco_dir/$name.spef
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc count_violators {checks} {
  sta::redirect_string_begin
  report_check_types {*}$checks -violators
  set text [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)} $text]
}

proc worst_macro_hold {scene} {
  set ends [find_timing_paths -path_delay min -to $::macro_input_pins -scenes $scene -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no hold path reaches a register file input at $scene"
  }
  return [get_property [lindex $ends 0] slack]
}

# Figures of one state of the design, one row per corner. Macro hold includes the margin.
proc figures {state} {
  set mix [cell_mix]
  set rows {}
  foreach scene $::corners {
    lappend rows [list $state $scene [scene_slack $scene max] [scene_tns $scene max] \
      [scene_slack $scene min] [scene_tns $scene min] [worst_macro_hold $scene] \
      [count_violators -max_slew] [count_violators -max_capacitance] [count_violators -max_fanout] \
      [dict get $mix cells] [expr {100.0 * [dict get $mix hold_area] / [dict get $mix area]}] \
      [dict get $mix slvt_cells]]
  }
  return $rows
}

proc print_figures {rows} {
  puts [format "%-7s %-4s %9s %10s %9s %10s %11s %5s %5s %6s %7s %7s %6s" state scene \
    "WNS ps" "TNS ps" "hold ps" "hold TNS" "macro hold" slew cap fanout cells "hold %" SLVT]
  foreach row $rows {
    puts [format "%-7s %-4s %9.1f %10.1f %9.1f %10.1f %11.1f %5d %5d %6d %7d %7.2f %6d" {*}$row]
  }
}

if {$eco_step eq "after"} {
  set saved [open $eco_dir/before.txt]
  set before [read $saved]
  close $saved
  if {[file exists $eco_dir/unchanged]} {
    set after [lmap row $before { lreplace $row 0 0 after }]
  } else {
    extract after
    set after [figures after]
  }
  print_figures [concat $before $after]
  puts "eco: [expr {[clock seconds] - $start}] s"
  exit
}

if {$eco_step eq "before"} {
  extract before
  set before [figures before]
  print_figures $before
  set saved [open $eco_dir/before.txt w]
  puts $saved $before
  close $saved
  file delete $eco_dir/unchanged
  exit
}

foreach corner $corners {
  read_spef -corner $corner $eco_dir/before.spef
}

# instances as routed
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

# Fill and decaps leave the rows, so that new and resized cells find room. The router saw
# them, so they return before detailed routing, and exactly as they were where no cell moved.
set fillers [fill_take_out $block]
set routed [placement_snapshot]
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired [$net getName]
  }
}
# hold: threshold-voltage swaps where setup has room
# A cell on a short path moves one step slower (SLVT to LVT, LVT to RVT). The three flavours
# share one layout, so a swap leaves the routing as it is. A swap is kept only while setup
# at SS stays at or above the lower of zero and its value before the swaps. The swaps come
# before incremental global routing starts, which takes the wires off every net of a cell
# that changes master.
set hold_margin [setting ECO_HOLD_MARGIN 1]
set swap_setup_room [setting ECO_SWAP_SETUP_ROOM 40]
set setup_floor [expr {min(0.0, [scene_slack ss max])}]

proc slower_master {master} {
  foreach {faster slower} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$faster $master]} {
      return [string range $master 0 end-[string length $faster]]$slower
    }
  }
  return ""
}

proc worst_hold_end {scene} {
  set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set pins [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
  return [list $slack $pins]
}

set swaps {}
set refused {}
foreach scene $corners {
  while {1} {
    set end [worst_hold_end $scene]
    if {$end eq "" || [lindex $end 0] >= $hold_margin} {
      break
    }

    # the cell on the path with the most setup slack at its output
    set best ""
    set best_room $swap_setup_room
    foreach pin_name [lindex $end 1] {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {$name in $refused || [slower_master [get_property $cell ref_name]] eq ""} continue
      set room [get_property $pin slack_max]
      if {$room > $best_room} {
        set best $cell
        set best_room $room
      }
    }
    if {$best eq ""} {
      break
    }

    set name [get_full_name $best]
    set master [get_property $best ref_name]
    replace_cell $name [slower_master $master]
    if {[scene_slack ss max] < $setup_floor} {
      replace_cell $name $master
      lappend refused $name
      continue
    }
    lappend swaps [list $name $master [slower_master $master]]
  }
}
puts "eco: [llength $swaps] threshold-voltage swaps for hold"
foreach swap $swaps {
  puts [format "eco swap: %s %s -> %s" {*}$swap]
}
step_time swap_hold

global_route -start_incremental
step_time global_route_start

# slew, capacitance and fanout
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design -slew_margin 10
step_time repair_design

# setup: sizing and threshold voltage first, SLVT allowed within its cap
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 0 -max_utilization 75
step_time repair_setup

# hold: HB delay cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_utilization 75
step_time repair_hold

# changed instances
# A swap between flavours keeps the layout, so it changes no placement or routing.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $routed $name] master x y
  if {[footprint $master] ne [footprint [[$inst getMaster] getName]] || [list $x $y] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set removed 0
dict for {name state} $routed {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# A net that lost its wires in the repairs needs routing, whatever its cells.
set unwired 0
foreach name $wired {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    incr unwired
  }
}
puts "eco: $unwired nets lost their wires"

if {[llength $changed] == 0 && $removed == 0 && $unwired == 0 && [llength $swaps] == 0} {
  puts "eco: no change"
  file copy -force $route_odb $eco_odb
  file copy -force $eco_dir/before.spef $eco_dir/after.spef

  # a copy keeps its source's time, which make would take for an out-of-date stage
  file mtime $eco_odb [clock seconds]
  file mtime $eco_dir/after.spef [clock seconds]
  close [open $eco_dir/unchanged w]
} elseif {[llength $changed] == 0 && $removed == 0 && $unwired == 0} {
  puts "eco: threshold-voltage swaps only, placement and routing unchanged"
  fill_return $block $fillers {} {} ECO_FILL_
  global_connect
  check_placement -verbose
  write_db $eco_odb
} else {
  puts "eco: [llength $changed] instances added or changed, $removed removed"

  # Only new and resized cells move: the rest are locked for the legalizer.
  set locked {}
  set changed_names [lmap inst $changed { $inst getName }]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed_names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  step_time detailed_placement

  # Only the nets on changed cells lose their wires, and the others are held while the
  # detailed router runs. ECO_REROUTE_ALL=1 is the fallback that removes every signal wire
  # and routes the whole design again from the guides.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  puts "eco: [dict size $nets] nets on changed cells"
  set reroute_all [setting ECO_REROUTE_ALL 0]
  if {$reroute_all} {
    puts "eco: fallback, every signal wire removed"
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  } else {
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
  step_time global_route

  # sites that a moved cell left
  set freed {}
  foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $routed $name]} continue
    lassign [dict get $routed $name] master x y
    if {[list $x $y] ne [$inst getLocation]} {
      set width [[[ord::get_db] findMaster $master] getWidth]
      lappend freed [list $y $x [expr {$x + $width}] [$inst getOrient]]
    }
  }
  lassign [fill_return $block $fillers $changed $freed ECO_FILL_] returned given_way refilled
  puts "eco: $returned fill cells returned, $given_way gave way, $refilled placed in the free spans"
  global_connect
  check_placement -verbose
  step_time fill

  set held {}
  if {!$reroute_all} {
    set held [hold_wires $block $nets $eco_dir]
    puts "eco: [llength $held] routed nets held as special nets"
  }
  detailed_route -output_drc $eco_dir/drc.rpt -output_maze $eco_dir/maze.log \
    -drc_report_iter_step 5 -verbose 1
  release_wires $block $held $eco_dir
  step_time detailed_route

  set markers 0
  if {[file exists $eco_dir/drc.rpt]} {
    set report [open $eco_dir/drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  puts "eco: $markers router violations"
  write_db $eco_odb
}

puts "eco: [expr {[clock seconds] - $start}] s"
