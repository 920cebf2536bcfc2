source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow model_wrapper.tcl]

set model_step [setting MODEL_STEP flat]
set model_corner [setting MODEL_CORNER ss]
set model_mode [setting MODEL_MODE func]
set views_dir [setting VIEWS_DIR build/views]
set check_dir [setting MODEL_CHECK_DIR build/checks/model]
set spef [setting MODEL_SPEF $views_dir/${design_name}_$model_corner.spef]
set flat_file $check_dir/flat_${model_mode}_$model_corner.tcl
file mkdir $check_dir

set port_groups {
  west_inputs    input  {dmd_* fill_valid fill_mshr_id*}
  ready_outputs  output {dmd_ready fill_ready}
  mshr_occupancy input  {mshr_occupancy*}
  pf_ready       input  {pf_ready}
  pf_outputs     output {pf_valid pf_line_addr* pf_target}
  apb_inputs     input  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  apb_outputs    output {apb_prdata* apb_pready apb_pslverr}
}

proc stop {text} {
  puts "FAIL $text"
  exit 1
}

proc worst_slack {delay args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# worst setup and hold slack of each port group and of the whole design, in ps
proc port_slacks {} {
  set slacks {}
  foreach {group direction patterns} $::port_groups {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
      stop "$group: no $direction port matches $patterns"
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set slack [worst_slack $delay $option $ports]
      if {$slack eq ""} {
        stop "$group: no constrained $check path"
      }
      dict set slacks $group $check $slack
    }
  }
  foreach {check delay} {setup max hold min} {
    set slack [worst_slack $delay]
    if {$slack eq ""} {
      stop "design: no constrained $check path"
    }
    dict set slacks design $check $slack
  }
  return $slacks
}

# Prints one row a group and check, and counts the rows outside the limit.
proc compare {flat other label limit_rule} {
  set failures 0
  puts [format "%-15s %-5s %9s %9s %8s %7s" group check flat_ps $label diff_ps limit]
  dict for {group checks} $flat {
    foreach check {setup hold} {
      if {![dict exists $other $group $check]} {
        stop "$group $check: not measured on the $label side"
      }
      set reference [dict get $flat $group $check]
      set value [dict get $other $group $check]
      set difference [expr {$value - $reference}]
      set limit [{*}$limit_rule $reference]
      set result [expr {abs($difference) <= $limit ? "PASS" : "FAIL"}]
      if {$result eq "FAIL"} {
        incr failures
      }
      puts [format "%-15s %-5s %9.2f %9.2f %8.2f %7.2f  %s" $group $check $reference $value $difference $limit $result]
    }
  }
  return $failures
}

proc read_corner_libs {} {
  suppress_msg 1212
  foreach lib [corner_libs $::model_corner] {
    read_liberty $lib
  }
}

# flat block: final database and its SPEF, the constraints as sign-off reads them
if {$model_step eq "flat"} {
  set final_odb [setting FINAL_ODB build/final/l2_prefetch.odb]
  foreach file [list $final_odb $spef] {
    if {![file readable $file]} {
      stop "input: $file cannot be read"
    }
  }
  set corners [list $model_corner]
  read_platform
  read_db $final_odb
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/$model_mode.sdc
  read_spef $spef
  set flat [port_slacks]

  # Each clock's budgets count from one register's clock pin, which the wrapper lacks.
  set references {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    if {[dict exists $references $clock]} {
      stop "$clock: port budgets count from more than one register"
    }
    dict set references $clock [list [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  if {![dict exists $references clk] || ![dict exists $references apb_clk]} {
    stop "port budgets: no reference register for clk and apb_clk"
  }

  set output [open $flat_file w]
  puts $output [list set flat $flat]
  puts $output [list set references $references]
  close $output
  dict for {clock reference} $references {
    lassign $reference pin late early
    puts [format "flat %s %s: %s reference %s, clock arrival %.2f late, %.2f early" \
      $model_mode $model_corner $clock $pin $late $early]
  }
  dict for {group checks} $flat {
    puts [format "flat %s %s: %-15s setup %9.2f hold %9.2f" $model_mode $model_corner $group \
      [dict get $checks setup] [dict get $checks hold]]
  }
  exit 0
}

if {![file readable $flat_file]} {
  stop "input: $flat_file is missing, run MODEL_STEP=flat for $model_mode at $model_corner first"
}
source $flat_file

# model: the block as its Liberty cell in a wrapper with the same ports and constraints
if {$model_step eq "model"} {
  set model_lib [setting MODEL_LIB $views_dir/${design_name}_$model_corner.lib]
  if {![file readable $model_lib]} {
    stop "input: $model_lib cannot be read"
  }
  read_corner_libs
  if {[catch {read_liberty $model_lib} message]} {
    stop "input: $model_lib: $message"
  }
  set cell [lindex [get_lib_cells -quiet */$design_name] 0]
  if {$cell eq ""} {
    stop "input: $model_lib has no cell $design_name"
  }

  # wrapper netlist
  set wrapper $check_dir/wrapper_$model_corner.v
  write_model_wrapper $cell $wrapper
  read_verilog $wrapper
  link_design ${design_name}_wrapper

  # The model holds the block's clock tree, so the budgets cannot count from a register inside
  # it. In the wrapper they would count from the model's clk pin instead. Each port delay is
  # therefore taken from the clock edge and moved by the flat block's arrival at its reference
  # register, the late one for -max and the early one for -min.
  proc shifted_delay {command sign arguments} {
    set clock ""
    set value ""
    set sides {}
    set options {}
    for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
      set word [lindex $arguments $index]
      if {$word eq "-clock"} {
        set clock [lindex $arguments [incr index]]
        lappend options -clock $clock
      } elseif {$word eq "-reference_pin"} {
        incr index
      } elseif {$word in {-max -min}} {
        lappend sides $word
      } elseif {$value eq "" && [string is double -strict $word]} {
        set value $word
      } else {
        lappend options $word
      }
    }
    if {$clock eq "" || $value eq "" || ![dict exists $::references $clock]} {
      stop "$command $arguments: no delay, or no clock with a reference register"
    }
    lassign [dict get $::references $clock] pin late early
    if {![llength $sides]} {
      set sides {-max -min}
    }
    foreach side $sides {
      set offset [expr {$side eq "-max" ? $late : $early}]
      ${command}_at_edge [expr {$value + $sign * $offset}] {*}$options $side [lindex $arguments end]
    }
  }
  rename set_input_delay set_input_delay_at_edge
  rename set_output_delay set_output_delay_at_edge
  proc set_input_delay {args} {
    shifted_delay set_input_delay 1 $args
  }
  proc set_output_delay {args} {
    shifted_delay set_output_delay -1 $args
  }
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set model [port_slacks]

  report_clock_latency -include_internal_latency -digits 2

  # The limit is 2 ps or 2% of the flat slack, whichever is larger. A share of the period would
  # allow 20 ps on clk, more than the hold slack of three port groups at FF.
  proc model_limit {slack} {
    return [expr {max(2.0, 0.02 * abs($slack))}]
  }
  puts "model check $model_corner: $model_lib against the flat block, func constraints"
  set failures [compare [dict remove $flat design] $model model_ps model_limit]
  if {$failures} {
    puts "FAIL model_$model_corner: $failures of [expr {2 * ([dict size $flat] - 1)}] rows outside the limit"
    exit 1
  }
  puts "PASS model_$model_corner: every port group within 2 ps or 2% of the flat slack"
  exit 0
}

# hand-off constraints: the written file alone, read back on the final netlist
if {$model_step eq "sdc"} {
  set final_netlist [setting FINAL_NETLIST build/final/l2_prefetch.v]
  set sdc [setting MODEL_SDC $views_dir/${design_name}_$model_mode.sdc]
  foreach file [list $final_netlist $spef $sdc] {
    if {![file readable $file]} {
      stop "input: $file cannot be read"
    }
  }
  set input [open $sdc]
  set text [read $input]
  close $input
  set failures 0

  set contents {
    "clock clk"             {^create_clock .*\[get_ports \{clk\}\]$}
    "clock apb_clk"         {^create_clock .*\[get_ports \{apb_clk\}\]$}
    "setup uncertainty"     {^set_clock_uncertainty -setup }
    "hold uncertainty"      {^set_clock_uncertainty -hold }
    "propagated clocks"     {^set_propagated_clock }
    "input budgets"         {^set_input_delay }
    "output budgets"        {^set_output_delay }
    "crossing bound"        {^set_max_delay -ignore_clock_latency}
    "crossing hold"         {^set_false_path -hold}
    "case analysis"         {^set_case_analysis [01] \[get_ports \{scan_en\}\]$}
    "clk driving cell"      {^set_driving_cell .*\[get_ports \{clk\}\]$}
    "apb_clk driving cell"  {^set_driving_cell .*\[get_ports \{apb_clk\}\]$}
    "port loads"            {^set_load }
    "derates"               {^set_timing_derate }
  }
  foreach {name pattern} $contents {
    if {![regexp -line $pattern $text]} {
      puts "FAIL sdc_$model_mode: no $name in $sdc"
      incr failures
    }
  }
  if {[regexp -line {^\s*(source|read_sdc|include)\s.*$} $text line]} {
    puts "FAIL sdc_$model_mode: $sdc reads another file ($line)"
    incr failures
  }

  read_corner_libs
  read_verilog $final_netlist
  link_design $design_name
  sta::redirect_string_begin
  set read_failed [catch {read_sdc $sdc} message]
  set messages [sta::redirect_string_end]
  if {$read_failed} {
    stop "sdc_$model_mode: $sdc stops the timer: $message"
  }
  foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      puts "FAIL sdc_$model_mode: $line"
      incr failures
    }
  }
  read_spef $spef
  set written [port_slacks]

  # The file names the reference registers chosen at the slow corner. At another corner the
  # source constraints can choose a register nearer that corner's mean, and every port slack
  # then moves by the difference of the two arrivals. Otherwise the slacks must agree to the
  # report's rounding.
  set shift 0.0
  set named {}
  foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set named $clock $pin 1
  }
  dict for {clock pins} $named {
    if {[dict size $pins] > 1 || ![dict exists $references $clock]} {
      puts "FAIL sdc_$model_mode: $clock budgets count from [dict size $pins] registers"
      incr failures
      continue
    }
    set pin [lindex [dict keys $pins] 0]
    lassign [dict get $references $clock] source_pin late early
    set late_shift 0.0
    set early_shift 0.0
    if {$pin ne $source_pin} {
      set late_shift [expr {[get_property [get_pins $pin] arrival_max_rise] - $late}]
      set early_shift [expr {[get_property [get_pins $pin] arrival_min_rise] - $early}]
      set shift [expr {max($shift, abs($late_shift), abs($early_shift))}]
    }
    puts [format "sdc check %s %s: %s reference %s, source %s, arrival %+.2f late, %+.2f early" \
      $model_mode $model_corner $clock $pin $source_pin $late_shift $early_shift]
  }
  proc sdc_limit {slack} {
    return [expr {0.01 + $::shift}]
  }
  puts "sdc check $model_mode $model_corner: $sdc against constraints/$model_mode.sdc"
  incr failures [compare $flat $written written_ps sdc_limit]
  if {$failures} {
    puts "FAIL sdc_${model_mode}_$model_corner: $failures faults"
    exit 1
  }
  puts "PASS sdc_${model_mode}_$model_corner: self-contained, no warning, slacks as the source constraints"
  exit 0
}

stop "MODEL_STEP must be flat, model or sdc, not $model_step"
