# GLOBAL ROUTE
# the platform's own derating of every layer's capacity
set route(adjustment) 0.25

# TIMING ECO
# setup slack kept in hand when the routed database is repaired, for the
# wires of the nets that are routed again
set route(eco_setup_margin) 5   ;# ps

# FILL
# Each Vt's implant needs its own filler. No decap goes in after routing,
# because it can break spacing to the wires.
set route(fillers) {}
foreach vt {L R SL} {
  lappend route(fillers) FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
