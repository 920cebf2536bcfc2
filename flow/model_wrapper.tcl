# netlist that holds the block's Liberty cell alone, each pin on a port of its own name
proc write_model_wrapper {cell file} {
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        regexp {\[(\d+)\]$} [get_name [$bits next]] -> index
        lappend indices $index
      }
      $bits finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend names $name
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set output [open $file w]
  puts $output "module [get_name $cell]_wrapper ([join $names {, }]);"
  puts $output [join $declarations \n]
  puts $output "  [get_name $cell] u_block (\n[join $connections ,\n]\n  );"
  puts $output "endmodule"
  close $output
}
