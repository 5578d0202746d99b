# Register pin lookup

# Find the output pin of one register
# Every flop that synthesis may use in ASAP7 has QN alone, so the pin holds
# the inverse of the RTL register. A register that drives a port under
# another name can take either name, so all of them are given.
proc register_output {names} {
  set pins {}
  foreach pin [all_registers -output_pins] {
    foreach name $names {
      if {[get_full_name $pin] eq "$name/QN"} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] != 1} {
    error "register_output: no single QN pin on $names"
  }
  return $pins
}
