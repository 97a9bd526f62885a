# Mean late arrival of the rising clock edge at the register clock pins, leaving out pins under the given
# instance prefixes.
proc mean_register_arrival {excluded} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set name [get_full_name $pin]
    set inside 0
    foreach prefix $excluded {
      if {[string equal -length [string length $prefix] $prefix $name]} { set inside 1 }
    }
    if {$inside} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { error "no register clock pins with an arrival" }
  puts "mean clock arrival at $count register clock pins: [format %.1f [expr {$total / $count}]] ps"
  return [format %.1f [expr {$total / $count}]]
}

# The view's clk pin gets the insertion as its clock tree paths, so that the parent's tree balances the registers
# behind the pin rather than the pin itself.
proc write_clock_tree_path {lib insertion} {
  set groups ""
  foreach role {min_clock_tree_path max_clock_tree_path} {
    append groups "      timing() {\n        timing_type : $role;\n        timing_sense : positive_unate;\n"
    append groups "        cell_rise(scalar) { values(\"$insertion\"); }\n        cell_fall(scalar) { values(\"$insertion\"); }\n      }\n"
  }
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regsub {(\n\s*pin\("clk"\) \{\n)} $text "\\1$groups" text]} { error "no clk pin in $lib" }
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
}
