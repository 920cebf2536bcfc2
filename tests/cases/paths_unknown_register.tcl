# A final database with one learner register swapped for SDFLx1_ASAP7_75t_L, a scan flop with
# the same pins that no path class names, so the path class check must stop on its paths.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common.tcl]
set final_odb [setting FINAL_ODB build/final/l2_prefetch.odb]
read_db $final_odb
set block [ord::get_db_block]

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_search_engine.u_learner/* [$inst getName]]} {
    lappend registers [$inst getName]
  }
}
set register [$block findInst [lindex [lsort $registers] 0]]
$register swapMaster [[ord::get_db] findMaster SDFLx1_ASAP7_75t_L]
puts "swapped [$register getName] to SDFLx1_ASAP7_75t_L"

set bad_odb [setting BAD_ODB build/checks/paths_unknown_register.odb]
file mkdir [file dirname $bad_odb]
write_db $bad_odb
