source [file join [file dirname [info script]] common.tcl]
source $root_dir/flow/reports.tcl
set cts_odb [setting CTS_ODB build/cts/cts.odb]
file mkdir [file dirname $cts_odb]
set start [clock seconds]
set step_start $start

# slow and fast corners together, for repair
set corners {ss ff}
read_platform

set stitch_odb [setting STITCH_ODB build/stitch/stitch.odb]
if {[file exists $stitch_odb]} {
  set input_odb $stitch_odb
} else {
  set input_odb $place_odb
}
puts "cts: reading $input_odb"
read_db $input_odb
read_sdc $synth_sdc
set_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# macro clock pins off the tree
# The tree builder would put the register files on a macro tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off the clock net here and joined to the
# register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$block findBTerm [$net getName]] eq "NULL"} {
      error "[$inst getName]/$pin is not on a clock port's net"
    }
    dict lappend macro_clock_pins [$inst getName] [list $pin [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_clock_pins] macros taken off the clock nets"

# tree
# Clock wires are estimated on M5 (set_rc). The tree is built of SLVT BUFx12 alone, because
# the LVT tree put the deepest gated flops 360 ps behind the port at SS.
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets
step_time clock_tree_synthesis

# clock tree walks
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

# 1 behind a clock gate, 0 on the port's own tree
proc behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    if {[[$driver getMaster] getName] ne $::clock_buffer} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc on_port_tree {inst port} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getName] eq $port && [$::block findBTerm $port] ne "NULL"} {
      return 1
    }
    set inst [driver_of $net]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::clock_buffer} {
      return 0
    }
  }
}

# macros on the register tree
# Each macro gets a buffer of its own, fed one level above the nearest ungated leaf buffer.
# Its 50 fF of clock pins make that buffer slower than a leaf, so the macro is clocked a little
# ahead of the flops around it, which helps both its read path and the hold of its inputs.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops} {
    lappend leaf_buffers $inst
  }
}

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set macro_index 0
dict for {name pins} $macro_clock_pins {
  set macro [$block findInst $name]
  set port [lindex $pins 0 1]
  lassign [[$macro findITerm rclk] getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {$pin_x - round(2.0 * $dbu) - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {$pin_x + round(2.0 * $dbu)}]
  }

  set nearest NULL
  set nearest_distance 0
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $pin_y)}]
    if {($nearest eq "NULL" || $distance < $nearest_distance) && [on_port_tree $leaf $port]} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "no leaf buffer of the $port tree for $name"
  }

  set feed [[$nearest findITerm A] getNet]
  set parent [driver_of $feed]
  if {$parent ne "NULL" && [[$parent getMaster] getName] eq $clock_buffer} {
    set feed [[$parent findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$macro_index]
  $buffer setLocation $buffer_x [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set clock_net [odb::dbNet_create $block clknet_macro_$macro_index]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach pin_net $pins {
    [$macro findITerm [lindex $pin_net 0]] connect $clock_net
  }
  incr macro_index
}
estimate_parasitics -placement
step_time macro_clocks

# ungated registers against the gated ones
# The tree builder delays the ungated registers' tree to meet the clock gates' subtrees, and
# overshot by about one buffer at SS. Buffers of its single-fanout chain are taken out while
# that brings the mean arrivals of the two groups closer.
proc worst_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  return [sta::time_sta_ui [$path arrival]]
}

proc group_means {} {
  global block
  set gated {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set gated [string map {\\ ""} [$inst getName]] [behind_gate $inst]
    }
  }
  set sums {0 0.0 1 0.0}
  set counts {0 0 1 0}
  foreach arrival [dict get [clock_arrivals clk] flop,[lindex $::corners 0]] {
    lassign $arrival time pin
    set group [dict get $gated [string range $pin 0 end-4]]
    dict set sums $group [expr {[dict get $sums $group] + $time}]
    dict incr counts $group
  }
  return [list [expr {[dict get $sums 1] / [dict get $counts 1]}] [expr {[dict get $sums 0] / [dict get $counts 0]}]]
}

# single-fanout buffers at the top of the ungated register tree, port first
proc delay_chain {} {
  global block
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![behind_gate $inst]} break
  }
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    set path [linsert $path 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  set chain {}
  foreach buffer $path {
    if {[llength [input_loads [[$buffer findITerm Y] getNet]]] != 1} break
    lappend chain $buffer
  }
  return $chain
}

foreach chain_buffer [delay_chain] {
  lassign [group_means] gated_mean ungated_mean
  set buffer_name [$chain_buffer getName]
  set buffer_delay [expr {[worst_arrival $buffer_name/Y] - [worst_arrival $buffer_name/A]}]
  puts [format "cts: mean arrival %.1f ps gated, %.1f ps ungated, %s %.1f ps" \
    $gated_mean $ungated_mean $buffer_name $buffer_delay]
  if {$ungated_mean - $gated_mean < $buffer_delay / 2} break

  set input [[$chain_buffer findITerm A] getNet]
  set output [[$chain_buffer findITerm Y] getNet]
  foreach load [input_loads $output] {
    $load connect $input
  }
  odb::dbInst_destroy $chain_buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
  puts "cts: removed $buffer_name"
}
step_time balance

global_connect
detailed_placement
estimate_parasitics -placement

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $synth_sdc
report_clock_tree clk
report_macro_clocks clk
report_clock_tree apb_clk
write_db [file dirname $cts_odb]/clock_tree.odb

# repair
# Slews are repaired 10% inside the limit. With none, the scan enable reached some clock
# gates' SE pins at 0.322 ns against 0.32 once extracted, though the estimates had passed.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design -slew_margin 10

# SLVT is left to setup repair, which swaps only cells on failing paths.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
repair_timing -setup -max_utilization 75

# Hold is repaired with a margin for the step from estimated to extracted parasitics. The HB
# delay cells, barred by the platform's list, give the most delay per area for that.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -max_utilization 75
detailed_placement
check_placement -verbose
estimate_parasitics -placement
step_time repair_timing

report_stage cts
write_db $cts_odb
step_time reports
puts "cts: [expr {[clock seconds] - $start}] s"
