# Refused: a spare's output onto _16019_, which _32443_ drives already.
connect spare_5_invx1_0 A _16019_
connect spare_5_invx1_0 Y _16019_
