source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] model_wrapper.tcl]
set views_dir [setting VIEWS_DIR build/views]
set view_corner [setting VIEW_CORNER ss]
set written $views_dir/${design_name}_$view_corner.lib.written
set measured $views_dir/${design_name}_$view_corner.paths.tcl
foreach file [list $written $measured] {
  if {![file readable $file]} {
    error "timing model: $file cannot be read, run flow/timing_model.tcl first"
  }
}
source $measured

# pin delays of the driving cells
# The chip's timer adds its own driver's delay at each pin, computed into the pin capacitance
# of the model. The margins and arcs measured on the flat block hold the driving cells of the
# constraints, so each loses that cell's delay as the timer computes it at the model's pin.
# Whatever the block's own wiring adds beyond that stays in the model.
suppress_msg 1212
foreach lib [corner_libs $view_corner] {
  read_liberty $lib
}
read_liberty $written
set cell [lindex [get_lib_cells */$design_name] 0]
set wrapper $views_dir/${design_name}_${view_corner}_pins.v
write_model_wrapper $cell $wrapper
read_verilog $wrapper
link_design ${design_name}_wrapper
set ::clock_tree_built 1
source constraints/clocks_func.sdc
source constraints/environment.sdc
source constraints/derates.sdc
set_input_delay 0 -clock clk [all_inputs -no_clocks]

proc pin_arrival {name side transition} {
  return [get_property [get_pins u_block/$name] arrival_${side}_$transition]
}

proc clock_drives {} {
  set drives {}
  foreach clock {clk apb_clk} {
    set fall_edge [expr {[get_property [get_clocks $clock] period] / 2.0}]
    foreach side {min max} {
      dict set drives $clock $side rise [pin_arrival $clock $side rise]
      dict set drives $clock $side fall [expr {[pin_arrival $clock $side fall] - $fall_edge}]
    }
  }
  return $drives
}

report_worst_slack -max
set derated_clocks [clock_drives]
set checks {}
dict for {name sides} $margins {
  set clock [dict get $input_clocks $name]
  foreach transition {rise fall} {
    if {[dict exists $sides setup $transition]} {
      set drive [pin_arrival $name max $transition]
      set early_clock [dict get $derated_clocks $clock min rise]
      dict set checks $name setup $transition \
        [expr {[dict get $sides setup $transition] - $drive + $early_clock}]
    }
    if {[dict exists $sides hold $transition]} {
      set drive [pin_arrival $name min $transition]
      set late_clock [dict get $derated_clocks $clock max rise]
      dict set checks $name hold $transition \
        [expr {[dict get $sides hold $transition] + $drive - $late_clock}]
    }
  }
}

unset_timing_derate
report_worst_slack -max
set clock_drives [clock_drives]

# model text
# Check values are replaced, and the clock's driving cell is taken out of the clock-to-output
# and clock tree arcs. Each clock-to-output group is followed by a copy for the shortest path,
# shifted by the difference of the two arrivals. The copy carries an sdf_cond only because the
# timer keeps one of two arcs that match in pins, role and conditions. Without a when condition
# both arcs apply, so the longer one sets setup and the shorter one hold.
proc shifted_values {line shift} {
  regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail
  set values [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}]
  return "$head[join $values ,]$tail"
}

# Arcs from the rising clock edge take its driving cell out of both output transitions, and the
# clock tree arcs take each edge's own.
proc clock_arcs {lines clock side edge extra} {
  set result {}
  set table ""
  foreach line $lines {
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
    if {$table in {cell_rise cell_fall} && [regexp {^\s*values\(} $line]} {
      set transition [string range $table 5 end]
      set clock_edge [expr {$edge eq "" ? $transition : $edge}]
      set shift [expr {-[dict get $::clock_drives $clock $side $clock_edge]}]
      if {$extra ne ""} {
        set shift [expr {$shift + [dict get $extra $transition]}]
      }
      set line [shifted_values $line $shift]
    }
    lappend result $line
  }
  return $result
}

proc model_group {pin lines} {
  set type ""
  set clock ""
  foreach line $lines {
    regexp {timing_type : (\w+);} $line -> type
    regexp {related_pin : "(\w+)";} $line -> clock
  }
  if {$type in {min_clock_tree_path max_clock_tree_path}} {
    return [clock_arcs $lines $pin [string range $type 0 2] "" ""]
  }
  if {$type eq "rising_edge"} {
    set longest [clock_arcs $lines $clock max rise ""]
    set shortest {}
    foreach line [clock_arcs $lines $clock min rise [dict get $::output_ranges $pin]] {
      lappend shortest $line
      if {[regexp {^(\s*)timing_type : rising_edge;$} $line -> indent]} {
        lappend shortest "${indent}sdf_cond : \"shortest_path\";"
      }
    }
    incr ::shortest_arcs
    return [concat $longest $shortest]
  }
  if {$type ni {setup_rising hold_rising}} {
    error "timing model: $pin has a $type arc"
  }

  set check [dict get {setup_rising setup hold_rising hold} $type]
  if {![dict exists $::input_clocks $pin]} {
    lappend ::kept_checks "$pin $type"
    return $lines
  }
  if {[dict get $::input_clocks $pin] ne $clock} {
    error "timing model: $pin has a $type arc to $clock but a budget against [dict get $::input_clocks $pin]"
  }
  set result {}
  set table ""
  foreach line $lines {
    regexp {^\s*(rise|fall)_constraint\(} $line -> table
    if {[regexp {^\s*values\(} $line]} {
      if {![dict exists $::checks $pin $check $table]} {
        error "timing model: no $check path from $pin ($table) to $clock"
      }
      set line [regsub {"[^"]*"} $line "\"[format %.5f [dict get $::checks $pin $check $table]]\""]
      incr ::replaced_checks
    }
    lappend result $line
  }
  return $result
}

set kept_checks {}
set replaced_checks 0
set shortest_arcs 0
set input [open $written]
set lines [split [string trimright [read $input]] \n]
close $input
set model $views_dir/${design_name}_$view_corner.lib
set output [open $model w]
puts $output "/* make views: timing model of the routed block at $view_corner, written by write_timing_model"
puts $output "   and completed by flow/timing_model_pins.tcl (derated checks, shortest clock-to-output arcs) */"
set pin ""
set group {}
set group_end ""
foreach line $lines {
  if {$group_end ne ""} {
    lappend group $line
    if {$line eq $group_end} {
      puts $output [join [model_group $pin $group] \n]
      set group {}
      set group_end ""
    }
    continue
  }
  regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
  if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
    set group [list $line]
    set group_end "$indent\}"
    continue
  }
  puts $output $line
}
close $output
if {$group_end ne ""} {
  error "timing model: $written ends inside a timing group"
}
file delete $written $wrapper
dict for {clock sides} $clock_drives {
  puts [format "timing model %s: %s driving cell %.2f to %.2f ps at the pin, taken out of the clock arcs" \
    $view_corner $clock [dict get $sides min rise] [dict get $sides max rise]]
}
puts "timing model $view_corner: $replaced_checks check values from the derated block,\
  $shortest_arcs shortest clock-to-output arcs, checks kept as written: [join $kept_checks {, }]"
