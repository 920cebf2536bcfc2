source [file join [file dirname [info script]] common.tcl]
set final_odb [setting FINAL_ODB build/final/l2_prefetch.odb]
set views_dir [setting VIEWS_DIR build/views]
set view_corner [setting VIEW_CORNER ss]
set corners [list $view_corner]
set spef $views_dir/${design_name}_$view_corner.spef
foreach file [list $final_odb $spef] {
  if {![file readable $file]} {
    error "timing model: $file cannot be read"
  }
}

read_platform
read_db $final_odb
read_spef $spef
set ::clock_tree_built 1

# constraints as in the flat block
# The pins keep the driving cells and input loads of the constraints, so that the paths see the
# same transitions as in the flat block. Outputs carry no load, as in write_timing_model, and
# every input delay becomes zero against its clock, without the reference register, so that a
# path's slack gives its margin.
rename ::set_load ::set_load_on_inputs
proc ::set_load {args} {
  set ports [get_ports -quiet -filter "direction == input" [lindex $args end]]
  if {[llength $ports]} {
    set_load_on_inputs {*}[lrange $args 0 end-1] $ports
  }
}
rename ::set_input_delay ::set_input_delay_at_pin
proc ::set_input_delay {args} {
  set clock ""
  set sides {}
  for {set index 0} {$index < [llength $args] - 1} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-clock"} {
      set clock [lindex $args [incr index]]
    } elseif {$word eq "-reference_pin"} {
      incr index
    } elseif {$word in {-max -min}} {
      lappend sides $word
    }
  }
  if {$clock eq ""} {
    error "timing model: set_input_delay $args has no clock"
  }
  set ports [get_ports [lindex $args end]]
  set_input_delay_at_pin 0 -clock $clock {*}$sides $ports
  foreach port $ports {
    dict set ::input_clocks [get_full_name $port] $clock
  }
}
set input_clocks {}
read_sdc constraints/func.sdc
rename ::set_input_delay {}
rename ::set_input_delay_at_pin ::set_input_delay
rename ::set_load {}
rename ::set_load_on_inputs ::set_load
report_worst_slack -max
report_worst_slack -min

# A path end lasts only until the next search, so each value is read at once.
proc worst_path {args} {
  set path_ends [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $path_ends]} {
    return ""
  }
  set path_end [lindex $path_ends 0]
  set points [get_property $path_end points]
  return [list [get_property $path_end slack] [get_property [lindex $points end] arrival]]
}

# check margins with on-chip variation
# The chip does not derate the model's checks, so they take the block's derates here. With zero
# uncertainty and zero input delay, the setup margin is the period less the worst slack and the
# hold margin the negative worst slack. Both still hold the delays of the driving cells.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set margins {}
dict for {name clock} $input_clocks {
  set port [get_ports $name]
  set period [get_property [get_clocks $clock] period]
  foreach transition {rise fall} {
    set setup [worst_path -${transition}_from $port -to [get_clocks $clock] -path_delay max]
    if {$setup ne ""} {
      dict set margins $name setup $transition [expr {$period - [lindex $setup 0]}]
    }
    set hold [worst_path -${transition}_from $port -to [get_clocks $clock] -path_delay min]
    if {$hold ne ""} {
      dict set margins $name hold $transition [expr {-[lindex $hold 0]}]
    }
  }
}

# nominal arcs
# write_timing_model sets the derates aside, and the chip's derates apply to the model's delay
# arcs. It writes only the longest clock-to-output path, so the shortest one of each output is
# found here as its distance from the longest.
unset_timing_derate
report_worst_slack -max
report_worst_slack -min

set output_ranges {}
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    set early [worst_path -to $port -path_delay min_$transition]
    set late [worst_path -to $port -path_delay max_$transition]
    if {$early eq "" || $late eq ""} {
      error "timing model: no clocked path to $name ($transition)"
    }
    dict set output_ranges $name $transition [expr {[lindex $early 1] - [lindex $late 1]}]
  }
}

# The pin capacitances of the model leave the input loads to the chip.
set_load 0 [all_inputs -no_clocks]
write_timing_model -scene $view_corner -library_name ${design_name}_$view_corner \
  -cell_name $design_name $views_dir/${design_name}_$view_corner.lib.written

set output [open $views_dir/${design_name}_$view_corner.paths.tcl w]
puts $output [list set input_clocks $input_clocks]
puts $output [list set margins $margins]
puts $output [list set output_ranges $output_ranges]
close $output
puts "timing model $view_corner: [dict size $margins] inputs with check margins,\
  [dict size $output_ranges] outputs with both clock-to-output paths"
