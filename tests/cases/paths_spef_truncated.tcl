# Parasitics cut off at 20 MB, in the middle of the nets, which the path class check must
# refuse rather than time the design with part of its wiring. Run with tclsh.
set root_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]
cd $root_dir
set good_spef [expr {[info exists env(GOOD_SPEF)] ? $env(GOOD_SPEF) : "build/views/l2_prefetch_ss.spef"}]
set bad_spef [expr {[info exists env(BAD_SPEF)] ? $env(BAD_SPEF) : "build/checks/paths_spef_truncated.spef"}]
set kept_bytes 20000000
file mkdir [file dirname $bad_spef]

set input [open $good_spef rb]
set head [read $input $kept_bytes]
close $input

set output [open $bad_spef wb]
puts -nonewline $output $head
close $output
puts "wrote the first [string length $head] bytes of $good_spef to $bad_spef"
