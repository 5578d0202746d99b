# List the endpoints that a mode leaves without a timed start
# A mode may leave some out by design (at the top, the chain inputs are timed only
# in shift), so they are written to a report rather than failing the stage. The
# implementation constraints are held to check_constrained in every stage, and
# sign-off judges each mode's constraints.
proc list_unconstrained {label file} {
  utl::redirectFileBegin $file
  check_setup -verbose -unconstrained_endpoints
  utl::redirectFileEnd
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s+\S} $line]} {
      incr count
    }
  }
  close $handle
  puts "check $label: $count endpoints without a timed start, listed in [file tail $file]"
}
