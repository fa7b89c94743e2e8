# Refused: the A3 input of _32445_ moves onto _16025_, which a cell of the
# design drives, so no spare serves the change.
connect _32445_ A3 _16025_
