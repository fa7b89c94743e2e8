# The view with every timing group of one input's pin removed, which leaves
# the pin in the cell with nothing timed through it.
set pin hub_open_valid

set channel [open $::env(VIEW)]
set text [read $channel]
close $channel

set start [string first "pin(\"$pin\") \{" $text]
if {$start < 0} {
  puts stderr "no pin $pin in $::env(VIEW)"
  exit 1
}

# END OF THE PIN GROUP
set depth 0
for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
  set character [string index $text $end]
  if {$character eq "\{"} { incr depth }
  if {$character eq "\}"} { incr depth -1 }
  if {$depth == 0} { break }
}
set group [string range $text $start $end]

# TIMING GROUPS
set removed 0
while {[set at [string first "timing() \{" $group]] >= 0} {
  set depth 0
  for {set close [string first "\{" $group $at]} {$close < [string length $group]} {incr close} {
    set character [string index $group $close]
    if {$character eq "\{"} { incr depth }
    if {$character eq "\}"} { incr depth -1 }
    if {$depth == 0} { break }
  }
  set group [string replace $group $at $close]
  incr removed
}
if {$removed == 0} {
  puts stderr "pin $pin in $::env(VIEW) has no timing group"
  exit 1
}

set channel [open $::env(CASE_VIEW) w]
puts -nonewline $channel [string replace $text $start $end $group]
close $channel
puts "removed $removed timing groups of pin $pin"
