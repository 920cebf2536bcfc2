source [file join [file dirname [info script]] common.tcl]
source $root_dir/flow/reports.tcl
source $root_dir/flow/fill.tcl
source $root_dir/flow/hold_wires.tcl
set release_odb [setting RELEASE_ODB build/final/l2_prefetch.odb]
set release_chains [setting RELEASE_CHAINS build/stitch/chains.txt]
set edit_odb [setting LLC_EDIT_ODB build/llc_only/edit/edit.odb]
set edit_dir [file dirname $edit_odb]
file mkdir $edit_dir
set start [clock seconds]
set step_start $start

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
puts "llc_only: released database has [dict size $released] instances and $wired routed nets"

global_route -start_incremental
step_time global_route_start

# fill leaves the rows until the new cells are placed
set fillers [fill_take_out $block]
set released_shapes [write_wire_shapes $block $edit_dir released]

# released nets
# The gates of release 1.0 are reused by net name. Each name is checked against the cell that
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

set apb_reset [released_net _0016_ {u_apb_reset_sync.q$_DFF_P_}]
set control_write_n [released_net _2190_ _4206_]
set write_data_2 [released_net net78 input79]
set offer_start [released_net _2206_ _4228_]
set offer_start_n [released_net _2209_ _4232_]
set copy_load_n [released_net _1893_ _3833_]
set acknowledge_n [released_net _0015_ {u_control_crossing.acknowledge$_SDFF_PN0_}]
set request_sync [released_net _1892_ _3832_]
set target_l2_load [released_net _2304_ _4443_]
set read_setup_n [released_net _2166_ _4177_]
set address_2 [released_net net66 input67]
set address_3 [released_net net67 input68]
set read_data_2_n [released_net _2176_ _4189_]

set target_gate [released_inst _4444_]
set read_data_2_gate [released_inst _4190_]
if {[[$target_gate findITerm B2] getNet] ne $target_l2_load || [[$target_gate findITerm Y] getNet] ne [released_net _0916_ _4444_]} {
  error "_4444_ does not drive the D of pf_target from _2304_"
}
if {[[$read_data_2_gate findITerm B] getNet] ne $read_data_2_n} {
  error "_4190_ does not take _2176_ on its B pin"
}

# new cells
set added {}
set touched [dict create]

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

set control_1 [released_inst {u_apb_registers.control\[1\]$_SDFFE_PN1P_}]
set offer_7 [released_inst {u_apb_registers.offer\[7\]$_DFFE_PP_}]
set copy_7 [released_inst {u_control_crossing.copy\[7\]$_DFFE_PP_}]

# CONTROL bit 2, reset 0
# The flop stores the bit and QN gives its inverse, as for the released control bits.
set control_2 [add_cell {u_apb_registers.control\[2\]$_SDFFE_PN0P_} SDFHx1_ASAP7_75t_L [$control_1 getName]]
set control_2_n [output_net $control_2 llc_only_control_2_n]
set control_write [add_cell eco_control_write INVx1_ASAP7_75t_L _4206_]
connect $control_write A $control_write_n
set control_write_net [output_net $control_write llc_only_control_write]
set control_2_value [add_cell eco_control_2 INVx1_ASAP7_75t_L [$control_1 getName]]
connect $control_2_value A $control_2_n
set control_2_net [output_net $control_2_value llc_only_control_2]
set control_2_next [add_cell eco_control_2_next AOI22x1_ASAP7_75t_L [$control_1 getName]]
connect $control_2_next A1 $control_write_net
connect $control_2_next A2 $write_data_2
connect $control_2_next B1 $control_write_n
connect $control_2_next B2 $control_2_net
set control_2_next_n [output_net $control_2_next llc_only_control_2_next_n]
set control_2_reset [add_cell eco_control_2_reset NOR2x1_ASAP7_75t_L [$control_1 getName]]
connect $control_2_reset A $apb_reset
connect $control_2_reset B $control_2_next_n
connect $control_2 D [output_net $control_2_reset llc_only_control_2_d]

# offer bit 8, loaded with the other offer bits
set offer_8 [add_cell {u_apb_registers.offer\[8\]$_DFFE_PP_} SDFHx1_ASAP7_75t_L [$offer_7 getName]]
set offer_8_n [output_net $offer_8 llc_only_offer_8_n]
set offer_8_load [add_cell eco_offer_8_load AND2x2_ASAP7_75t_L [$offer_7 getName]]
connect $offer_8_load A $control_2_n
connect $offer_8_load B $offer_start
set offer_8_load_net [output_net $offer_8_load llc_only_offer_8_load]
set offer_8_next [add_cell eco_offer_8_next AOI21x1_ASAP7_75t_L [$offer_7 getName]]
connect $offer_8_next A1 $offer_8_n
connect $offer_8_next A2 $offer_start_n
connect $offer_8_next B $offer_8_load_net
connect $offer_8 D [output_net $offer_8_next llc_only_offer_8_d]

# core copy bit 8, loaded with the other copy bits
set copy_8 [add_cell {u_control_crossing.copy\[8\]$_DFFE_PP_} SDFHx1_ASAP7_75t_L [$copy_7 getName]]
set copy_8_n [output_net $copy_8 llc_only_copy_8_n]
set copy_8_load [add_cell eco_copy_8_load AND3x1_ASAP7_75t_L [$copy_7 getName]]
connect $copy_8_load A $acknowledge_n
connect $copy_8_load B $offer_8_n
connect $copy_8_load C $request_sync
set copy_8_load_net [output_net $copy_8_load llc_only_copy_8_load]
set copy_8_next [add_cell eco_copy_8_next AOI21x1_ASAP7_75t_L [$copy_7 getName]]
connect $copy_8_next A1 $copy_8_n
connect $copy_8_next A2 $copy_load_n
connect $copy_8_next B $copy_8_load_net
connect $copy_8 D [output_net $copy_8_next llc_only_copy_8_d]

# target term: the L2 term of pf_target holds only while the copy is 0
set target_term [add_cell eco_target_llc_only AND2x2_ASAP7_75t_L [$target_gate getName]]
connect $target_term A $target_l2_load
connect $target_term B $copy_8_n
connect $target_gate B2 [output_net $target_term llc_only_target_l2_load]

# read-back of CONTROL bit 2: the OR4 is 0 only in the setup phase of a CONTROL read with the bit set
set read_back [add_cell eco_read_back_control_2 OR4x1_ASAP7_75t_L [$read_data_2_gate getName]]
connect $read_back A $control_2_n
connect $read_back B $read_setup_n
connect $read_back C $address_2
connect $read_back D $address_3
set read_back_net [output_net $read_back llc_only_read_back_control_2]
set read_term [add_cell eco_read_data_2 AND2x2_ASAP7_75t_L [$read_data_2_gate getName]]
connect $read_term A $read_data_2_n
connect $read_term B $read_back_net
connect $read_data_2_gate B [output_net $read_term llc_only_read_data_2_n]
puts "llc_only: [llength $added] cells added"

# scan: each new flop follows its neighbour in the neighbour's chain, on its scan enable
proc scan_successor {flop} {
  set qn [[$flop findITerm QN] getNet]
  foreach iterm [$qn getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  error "no scan input follows [$flop getName]"
}

set scan_inserts [list [list $control_2 $control_1] [list $offer_8 $offer_7] [list $copy_8 $copy_7]]
foreach insert $scan_inserts {
  lassign $insert flop neighbour
  set successor [scan_successor $neighbour]
  connect $flop SE [[$neighbour findITerm SE] getNet]
  connect $flop SI [[$neighbour findITerm QN] getNet]
  $successor disconnect
  $successor connect [[$flop findITerm QN] getNet]
  touch [[$neighbour findITerm QN] getNet]
}

# placement
# The router ran its M2 wires over the fill, and the scan flop has M2 pins, so a new cell must
# not stand under released M1, V1 or M2 wiring. That wiring near the new cells becomes
# placement blockages, 36 nm wider on each side, while the new cells are legalized.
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
puts "llc_only: [llength $wiring_blockages] placement blockages over released wiring near the new cells"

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
  puts [format "llc_only: placed %-40s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap coordinate [$inst getLocation] { expr {$coordinate / 1000.0} }]]
}
step_time placement

# clocks
# Each new flop takes the nearest leaf buffer of its neighbour's tree, never a gated branch:
# the candidates are the nets named like the neighbour's leaf net.
proc nearest_leaf {flop neighbour} {
  set pattern [regsub -all {_[0-9]+_} [[[$neighbour findITerm CLK] getNet] getName] {_*_}]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 1e12
  foreach net [$::block getNets] {
    if {![string match $pattern [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf net like $pattern for [$flop getName]"
  }
  return [list $best $best_distance]
}

foreach insert $scan_inserts {
  lassign $insert flop neighbour
  lassign [nearest_leaf $flop $neighbour] leaf distance
  connect $flop CLK $leaf
  puts [format "llc_only: clock of %s from %s, driver %.2f um away" [$flop getName] [$leaf getName] [expr {$distance / 1000.0}]]
}

# fill returns as released wherever no new cell sits
lassign [fill_return $block $fillers $added {} LLC_FILL_] returned given_way refilled
global_connect
check_placement -verbose
puts "llc_only: $returned fill cells returned as released, $given_way gave way to new cells, $refilled placed in the rest of their spans"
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
puts "llc_only: [dict size $touched] nets touched, $rerouted lose their wires"
foreach name [lsort [dict keys $touched]] {
  puts "llc_only: touched net $name"
}
global_route -end_incremental -congestion_report_file $edit_dir/congestion.rpt
step_time global_route

set held [hold_wires $block $touched $edit_dir]
puts "llc_only: [llength $held] routed nets held as special nets"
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
puts "llc_only: $markers router violations"

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "llc_only: $unrouted signal nets without wires"

# chain list: the new flops follow their neighbours, and the parity of every row is its order
# modulo 2, because each SDFH inverts
set input [open $release_chains]
set rows [lrange [split [string trim [read $input]] \n] 1 end]
close $input
set after_neighbour [dict create]
foreach insert $scan_inserts {
  lassign $insert flop neighbour
  dict set after_neighbour [$neighbour getName] [$flop getName]
}
set chains [dict create]
foreach row $rows {
  lassign [regexp -all -inline {\S+} $row] chain order name clock parity
  dict lappend chains $chain [list $name $clock]
  if {[dict exists $after_neighbour $name]} {
    dict lappend chains $chain [list [dict get $after_neighbour $name] $clock]
  }
}
set output [open $edit_dir/chains.txt w]
puts $output "chain order instance clock parity"
foreach chain [lsort -integer [dict keys $chains]] {
  set order 0
  foreach entry [dict get $chains $chain] {
    lassign $entry name clock
    incr order
    puts $output [format "%d %d %s %s %d" $chain $order $name $clock [expr {$order % 2}]]
  }
}
close $output
puts "llc_only: chain list with [dict size $after_neighbour] flops added"

set file [open $edit_dir/touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
write_db $edit_odb

# repair rounds, each in a session of its own, until the rule check around the new cells is
# clean; a check over the whole extent of the touched scan enable and clock nets costs as much
# as routing the design again
set box {}
foreach inst $added {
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
      puts "llc_only: $line"
    }
  }
  if {[string match "*reroute: clean*" $text]} {
    break
  }
}
set file [open $edit_dir/touched.txt]
set rerouted [llength [split [string trim [read $file]] \n]]
close $file
puts "llc_only: $rerouted nets routed again in all"
puts "llc_only: [expr {[clock seconds] - $start}] s"
