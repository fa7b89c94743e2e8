# Refused: the partition has no spare group 99.
create_net eco_pair_out
connect spare_99_invx1_0 A _16019_
connect spare_99_invx1_0 Y eco_pair_out
connect _32445_ A3 eco_pair_out
