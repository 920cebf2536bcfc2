source [file join [file dirname [info script]] common.tcl]
source $root_dir/flow/hold_wires.tcl
set reroute_odb [setting REROUTE_ODB build/llc_only/edit/edit.odb]
set touched_file [setting REROUTE_TOUCHED build/llc_only/edit/touched.txt]
set round [setting REROUTE_ROUND 2]
set step [setting REROUTE_STEP check]
set work_dir [file dirname $reroute_odb]

# One round of repair after an ECO's routing, in two sessions: the detailed router's rule
# check, and the routing, since a router that has checked the design keeps every net as it
# read it and routes them all again. A fresh session also lets the global router give
# fresh guides.
# The router checks new wires against held ones as fixed shapes, which leaves out some
# rules (corner spacing on M2 and M3 was seen). Each marker that names a touched net sends
# the other nets of the marker to be routed again with it, the rest held as in the ECO.
read_platform
read_db $reroute_odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set touched [dict create]
set file [open $touched_file]
foreach name [split [string trim [read $file]] \n] {
  dict set touched $name [$block findNet $name]
}
close $file

# box of the check: the given one, else that of the touched nets' pins
set box [setting REROUTE_BOX ""]
if {$box eq ""} {
  dict for {name net} $touched {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {$box eq ""} {
        set box [list $x $y $x $y]
      }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  lassign $box x0 y0 x1 y1
  set box [list [expr {$x0 - 5000}] [expr {$y0 - 5000}] [expr {$x1 + 5000}] [expr {$y1 + 5000}]]
}
set report $work_dir/check_$round.rpt
if {$step eq "check"} {
  drt::check_drc_cmd $report {*}$box ""
}

set marked [dict create]
set file [open $report]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  set names [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
  set ours 0
  foreach name $names {
    if {[dict exists $touched $name]} {
      set ours 1
    }
  }
  if {$ours} {
    foreach name $names {
      dict set marked $name 1
    }
  }
}
close $file
set neighbours [lmap name [dict keys $marked] { expr {[dict exists $touched $name] ? [continue] : $name} }]
puts "reroute: round $round, [dict size $marked] nets in markers on touched nets, [llength $neighbours] of them not touched before: [lsort $neighbours]"
if {[dict size $marked] == 0} {
  puts "reroute: clean"
  exit
}
if {$step eq "check"} {
  exit
}

# The global router takes up a net only when one of its pins changes, so each net is taken
# off and put back on one of its pins, which gives it fresh guides.
global_route -start_incremental
foreach name [dict keys $marked] {
  set net [$block findNet $name]
  dict set touched $name $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental

set held [hold_wires $block $marked $work_dir]
detailed_route -output_drc $work_dir/drc_$round.rpt -verbose 1
release_wires $block $held $work_dir

set file [open $touched_file w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
write_db $reroute_odb
puts "reroute: round $round routed again"
