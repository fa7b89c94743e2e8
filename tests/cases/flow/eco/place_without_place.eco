# Refused in the incremental placement: a new cell must be given a place.
create_cell eco_case_1 INVx2_ASAP7_75t_R
create_net eco_case_out
connect eco_case_1 A _16019_
connect eco_case_1 Y eco_case_out
connect _32445_ A3 eco_case_out
