source [file join [file dirname [info script]] common.tcl]
source $root_dir/flow/reports.tcl
set cts_odb [setting CTS_ODB build/cts/cts.odb]
set route_odb [setting ROUTE_ODB build/route/route.odb]
set route_dir [file dirname $route_odb]
file mkdir $route_dir
set start [clock seconds]
set step_start $start

# ROUTE_START=detailed picks up the global-route database of an earlier run.
set route_start [setting ROUTE_START global]
set global_route_odb $route_dir/global_route.odb

set corners {ss ff}
read_platform
if {$route_start eq "detailed"} {
  read_db $global_route_odb
} else {
  read_db $cts_odb
}
set ::clock_tree_built 1
read_sdc $synth_sdc
set_rc
set block [ord::get_db_block]

# The reserved M7 bands are obstructions in the database, so both routers keep out of them.
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
if {$route_start ne "detailed"} {

  # Capacity is taken off M2 and M3 to move wiring up to M4 to M6, which cut the M2 demand
  # of the stock 0.25 by two fifths and eases the crowded cell pins for the detailed router.
  set_global_routing_layer_adjustment $signal_layers 0.2
  set_global_routing_layer_adjustment M2 0.6
  set_global_routing_layer_adjustment M3 0.5
  set_global_routing_layer_adjustment M4 0.3
  pin_access
  step_time pin_access

  if {[catch {global_route -congestion_report_file $route_dir/congestion.rpt -verbose} message]} {
    write_db $route_dir/global_route_failed.odb
    error "global route: $message"
  }
  step_time global_route

  # repair on global-route parasitics
  estimate_parasitics -global_routing
  report_stage global_route_before_repair
  set_dont_use $dont_use_cells
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_design -slew_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $route_dir/congestion_repair_design.rpt
  step_time repair_design

  # SLVT for setup repair alone, HB delay cells for hold
  estimate_parasitics -global_routing
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $dont_use_cells
  repair_timing -setup -max_utilization 75
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin 5 -max_utilization 75
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $route_dir/congestion_repair_timing.rpt
  step_time repair_timing

  check_placement -verbose
  estimate_parasitics -global_routing
  report_stage global_route
  write_db $global_route_odb
  step_time reports

  # Detailed routing repairs no timing and takes most of the run, so it starts only near
  # setup closure.
  set slack_floor [setting ROUTE_SLACK_FLOOR -30]
  set setup_slack [scene_slack ss max]
  if {$setup_slack < $slack_floor} {
    error [format "global route: setup WNS %.1f ps is below the floor of %s ps" $setup_slack $slack_floor]
  }
}

# decaps and fill
# Decaps carry M1 shapes, so every row is filled before detailed routing, and the router
# sees them. Plain fill takes the gaps that no decap fits.
set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose
step_time fill

# detailed route
detailed_route -output_drc $route_dir/drc.rpt -output_maze $route_dir/maze.log \
  -drc_report_iter_step 5 -verbose 1
step_time detailed_route

set markers 0
if {[file exists $route_dir/drc.rpt]} {
  set report [open $route_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "route: $markers router violations"
report_design_area
write_db $route_odb
puts "route: [expr {[clock seconds] - $start}] s"
