# UNFILL
# The fillers of a finished layout come out, so that a repair on it can size
# and place cells. The final stage puts them in again.
remove_fillers
