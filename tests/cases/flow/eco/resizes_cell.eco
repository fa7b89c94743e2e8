# Refused: a stronger AO32 in place of _32445_ is a new cell, not metal.
resize _32445_ AO32x2_ASAP7_75t_R
