# A timing model written from the constraints as they stand, with the driving cell kept on
# clk and apb_clk, so that its delay counts into every arc against those pins, and with the
# nominal checks and single clock-to-output arcs of write_timing_model. The model check must
# fail at SS.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common.tcl]
set final_odb [setting FINAL_ODB build/final/l2_prefetch.odb]
set model_corner [setting MODEL_CORNER ss]
set spef [setting MODEL_SPEF build/views/${design_name}_$model_corner.spef]
set bad_model [setting BAD_MODEL build/checks/model/${design_name}_${model_corner}_clock_driver.lib]
file mkdir [file dirname $bad_model]

set corners [list $model_corner]
read_platform
read_db $final_odb
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef
write_timing_model -scene $model_corner -library_name ${design_name}_$model_corner \
  -cell_name $design_name $bad_model
