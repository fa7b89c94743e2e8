# Throwaway change, never part of a release: two spare inverters in series
# between _32443_ and the A3 input of _32445_, on a net with setup and hold
# slack to spare. It exercises the ECO stage on spare group 5.
create_net eco_pair_middle
create_net eco_pair_out

connect spare_5_invx1_0 A _16019_
connect spare_5_invx1_0 Y eco_pair_middle
connect spare_5_invx1_1 A eco_pair_middle
connect spare_5_invx1_1 Y eco_pair_out

# the load moves onto the pair's output
connect _32445_ A3 eco_pair_out
