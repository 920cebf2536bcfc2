source [file join [file dirname [info script]] common.tcl]
source $root_dir/flow/reports.tcl
source $root_dir/flow/fill.tcl
source $root_dir/flow/hold_wires.tcl
source $root_dir/flow/eco_edit.tcl
set release_odb [setting RELEASE_ODB build/final/l2_prefetch.odb]
set release_chains [setting RELEASE_CHAINS build/stitch/chains.txt]
set edit_odb [setting LLC_EDIT_ODB build/llc_only/edit/edit.odb]
set edit_dir [file dirname $edit_odb]
file mkdir $edit_dir
set start [clock seconds]
set step_start $start
set eco_tag llc_only

eco_open $release_odb $edit_dir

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

eco_place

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

eco_route $edit_dir LLC_FILL_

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

eco_finish $edit_odb $edit_dir
