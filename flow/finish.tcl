source [file join [file dirname [info script]] common.tcl]
set route_odb [setting ROUTE_ODB build/route/route.odb]
set final_odb [setting FINAL_ODB build/final/l2_prefetch.odb]
set final_dir [file dirname $final_odb]
file mkdir $final_dir
set start [clock seconds]

read_platform
read_db $route_odb
set block [ord::get_db_block]

# rows were filled ahead of detailed routing
check_placement -verbose
global_connect

# database, DEF and netlist
write_db $final_odb

# The soft placement blockages over the macro channels would come out of the DEF as a layer
# of their own in the stream, so they leave the design once the database is written.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_def $final_dir/$design_name.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "BLOCK" && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final_dir/$design_name.v

# GDS
# KLayout finds the LEFs relative to the DEF, so the technology file is written beside it.
# The register files have an abstract only, and stay empty cells in the stream.
set lef_files [concat [list $tech_lef] $cell_lefs [lmap master $macro_masters { string cat $lef_dir/ $master .lef }]]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $final_dir/klayout.lyt \
  --lef-files {*}$lef_files --reference-dir $final_dir
set cell_gds [lmap vt {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_ $vt _220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
exec klayout -zz -rd design_name=$design_name -rd in_def=$final_dir/$design_name.def \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd layer_map= \
  -rd out_file=$final_dir/$design_name.gds -rd tech_file=$final_dir/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: [expr {[clock seconds] - $start}] s"
