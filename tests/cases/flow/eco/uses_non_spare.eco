# Refused: _32443_ is an inverter of the design, not a spare, and is taken
# as the first inverter of the pair.
create_net eco_pair_middle
create_net eco_pair_out

connect _32443_ Y eco_pair_middle
connect spare_5_invx1_1 A eco_pair_middle
connect spare_5_invx1_1 Y eco_pair_out
connect _32445_ A3 eco_pair_out
