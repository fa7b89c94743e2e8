# Refused: a new buffer is a new cell, even where a spare of its kind is near.
create_net eco_buffer_out
create_cell eco_buffer BUFx2_ASAP7_75t_R
connect eco_buffer A _16019_
connect eco_buffer Y eco_buffer_out
connect _32445_ A3 eco_buffer_out
