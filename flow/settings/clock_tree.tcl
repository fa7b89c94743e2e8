# CLOCK TREE
# LVT buffers keep the insertion short. The tree is bounded in skew, or the
# builder spends skew on data paths and hold at the macros grows.
set clock_tree(buffers)  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_tree(root)     BUFx12_ASAP7_75t_L
set clock_tree(max_skew) 30   ;# ps
set clock_tree(port_gate_vt) L   ;# clock gates enabled from a port

# HOLD
# The fakeregfile inputs want 50 ps of hold at every corner. The margin also
# covers what flat timing reads worse than the block alone.
set clock_tree(hold_margin) 10   ;# ps

# The kit's delay cells give two to three times the hold delay of BUFx2 for
# their area. Repair inserts the smallest cell it is given, so HB1 is left out
# of the functional sessions. The shift sessions keep it for a fine step on
# the ring node's paths, which run close to their functional bound.
set clock_tree(hold_buffer)       {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set clock_tree(shift_hold_buffer) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
