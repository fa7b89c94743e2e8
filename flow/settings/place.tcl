# GLOBAL PLACEMENT
# 0.60 lets each register bank gather at its pins and macro edge without
# packing the channels.
set place(density) 0.60

# SCAN CHAINS
set place(scan_band) 2.7   ;# ten rows a pass, so neighbours in a chain sit within a few um
