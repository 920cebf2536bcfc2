source [file join [file dirname [info script]] common.tcl]
source $root_dir/flow/reports.tcl
source $root_dir/flow/fill.tcl
source $root_dir/flow/hold_wires.tcl
source $root_dir/flow/eco_edit.tcl
set release_odb [setting RELEASE_ODB build/llc_only/final/l2_prefetch.odb]
set release_chains [setting RELEASE_CHAINS build/llc_only/edit/chains.txt]
set edit_odb [setting FIX_EDIT_ODB build/reset_fix/edit/edit.odb]
set edit_dir [file dirname $edit_odb]
file mkdir $edit_dir
set start [clock seconds]
set step_start $start
set eco_tag reset_fix

eco_open $release_odb $edit_dir

# the driver of a net, followed back through buffers
proc source_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# released nets
set ready_n [released_net _0017_ {u_apb_registers.apb_pready$_SDFF_PN0_}]
set apb_reset [released_net _0016_ {u_apb_reset_sync.q$_DFF_P_}]
set acknowledge_n [released_net _0013_ {u_counter_crossing.acknowledge$_SDFF_PN0_}]
set request_sync_n [released_net _0012_ {u_counter_crossing.u_request_sync.q$_DFF_P_}]
set acknowledge_next [released_net _0911_ _4374_]

# apb_pready leaves the response flop through _2363_ and the port buffer, which alone is
# given the gated ready; the transfer decode keeps the flop's value, since the APB registers
# are reset whenever the two differ
set ready_port [$block findBTerm apb_pready]
set port_buffer ""
foreach iterm [[$ready_port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq "" || [[$port_buffer findITerm A] getNet] ne [[[released_inst _2363_] findITerm Y] getNet]} {
  error "apb_pready is not driven from _2363_ through one buffer"
}
if {[[[released_inst _2363_] findITerm A] getNet] ne $ready_n} {
  error "_2363_ does not take the QN of the response flop"
}

# the acknowledge's next state is the NOR of the inverted request and the core reset
set acknowledge_gate [released_inst _4374_]
if {[[$acknowledge_gate findITerm A] getNet] ne $request_sync_n || [[$acknowledge_gate findITerm Y] getNet] ne $acknowledge_next} {
  error "_4374_ does not take the inverted request on A"
}
set core_reset [[$acknowledge_gate findITerm B] getNet]
set core_reset_source [source_of $core_reset]
if {$core_reset_source eq "" || [$core_reset_source getName] ne {u_core_reset_sync.q$_DFF_P_}} {
  error "_4374_/B is not the core reset"
}

# apb_pready gated by the last stage of the apb reset synchronizer
set ready_gate [add_cell eco_pready_reset NOR2x1_ASAP7_75t_L _2363_]
connect $ready_gate A $ready_n
connect $ready_gate B $apb_reset
connect $port_buffer A [output_net $ready_gate reset_fix_pready]

# the core reset clears the acknowledge only once the request is low
set hold [add_cell eco_acknowledge_hold AND2x2_ASAP7_75t_L [$acknowledge_gate getName]]
connect $hold A $core_reset
connect $hold B $acknowledge_n
connect $acknowledge_gate B [output_net $hold reset_fix_acknowledge_clear]
puts "reset_fix: [llength $added] cells added"

eco_place
eco_route $edit_dir FIX_FILL_

# no flop is added, so the chains are those of the released database
file copy -force $release_chains $edit_dir/chains.txt

# The buffered core reset and the APB reset reach cells more than 15 um from the new ones, and a
# rerouted wire of theirs can break corner spacing against a held wire there, so the rule check
# covers every touched net.
eco_finish $edit_odb $edit_dir [dict values $touched]
