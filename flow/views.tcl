source [file join [file dirname [info script]] common.tcl]
set final_odb [setting FINAL_ODB build/final/l2_prefetch.odb]
set views_dir [setting VIEWS_DIR build/views]
file mkdir $views_dir

# One corner a session for the parasitics, which the timing model of that corner reads in a
# session of its own. The constraints of a mode are written in a session of their own
# (VIEW_MODE), at the slow corner.
set view_corner [setting VIEW_CORNER ss]
set view_mode [setting VIEW_MODE ""]
set corners [list $view_corner]
read_platform
read_db $final_odb
set spef $views_dir/${design_name}_$view_corner.spef
set ::clock_tree_built 1

# constraints of one mode
# The mode's files are read whole, clock drivers included, and written back as the timer holds
# them, so the hand-off file sources nothing. Each mode needs a fresh session because OpenSTA
# can't remove an input delay that has a reference pin. The SPEF is read first so that every
# port budget takes the same reference register as at sign-off.
if {$view_mode ne ""} {
  read_spef $spef
  read_sdc constraints/$view_mode.sdc
  report_worst_slack -max
  report_worst_slack -min

  set sdc $views_dir/${design_name}_$view_mode.sdc
  write_sdc -no_timestamp $sdc.written
  set written [open $sdc.written]
  set lines [split [string trimright [read $written]] \n]
  close $written
  set output [open $sdc w]
  puts $output "# make views: constraints/$view_mode.sdc as read on the routed block by write_sdc"
  puts $output "# The reason for each exception is given beside it in the files under constraints/."
  # write_sdc gives the macros' derates in no fixed order, so they follow the list of macros
  set macro_derates [dict create]
  foreach line $lines {
    if {[regexp {^set_timing_derate .*\[get_lib_cells \{([^/]+)/} $line -> master]} {
      dict lappend macro_derates $master $line
    }
  }
  set derates_written 0
  foreach line $lines {
    if {[regexp {^#+$|^# Created by write_sdc} $line]} {
      continue
    }
    if {[regexp {^set_timing_derate .*\[get_lib_cells \{} $line]} {
      if {!$derates_written} {
        foreach master $macro_masters {
          if {[dict exists $macro_derates $master]} {
            puts $output [join [dict get $macro_derates $master] \n]
            dict unset macro_derates $master
          }
        }
        if {[dict size $macro_derates] > 0} {
          error "derates on cells outside the macro list: [dict keys $macro_derates]"
        }
        set derates_written 1
      }
      continue
    }
    puts $output $line
  }
  close $output
  file delete $sdc.written
  exit
}

# ASAP7 has one set of extraction rules, so the corners share their parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
