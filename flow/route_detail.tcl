# Hobby-LL detailed routing

# Route in detail and return the count of violations that the router leaves. A further call
# goes on from the wires of the last one, and it closed routes that one call had left with a
# few dozen violations at the memory pins, so up to three calls are made.
proc route_in_detail {report stage} {
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $report -verbose 1
    set violations 0
    if {[file exists $report]} {
      set channel [open $report]
      set violations [regexp -all -line {^\s*violation type:} [read $channel]]
      close $channel
    }
    puts "$stage: $violations violations after detailed routing call $call"
    if {!$violations} {
      break
    }
  }
  return $violations
}
