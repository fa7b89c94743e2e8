# SPARE CELLS
# One group, laid along a single row. The mix and the grid are derived in the
# specification, section Spare cells.
set spare(mix) {
  INVx1_ASAP7_75t_R     2
  INVx4_ASAP7_75t_R     1
  BUFx2_ASAP7_75t_R     1
  BUFx4_ASAP7_75t_R     1
  HB1xp67_ASAP7_75t_R   1
  HB4xp67_ASAP7_75t_R   1
  NAND2xp5_ASAP7_75t_R  2
  NAND3xp33_ASAP7_75t_R 1
  NAND4xp25_ASAP7_75t_R 1
  NOR2xp33_ASAP7_75t_R  2
  NOR3xp33_ASAP7_75t_R  1
  NOR4xp25_ASAP7_75t_R  1
  AOI21xp5_ASAP7_75t_R  1
  AOI22xp5_ASAP7_75t_R  1
  OAI21xp5_ASAP7_75t_R  1
  OAI22xp5_ASAP7_75t_R  1
  AO22x1_ASAP7_75t_R    1
  XOR2xp5_ASAP7_75t_R   1
  DFFHQNx1_ASAP7_75t_R  1
  TIEHIx1_ASAP7_75t_R   1
  TIELOx1_ASAP7_75t_R   1
}
set spare(tie) TIELOx1_ASAP7_75t_R

# grid pitch in x and y by level, um
set spare(pitch) {
  xcf_partition {20 20}
  xcf_top       {36 34.7}
}
set spare(reach_um)     25.0   ;# every row site lies this close to a group
set spare(max_shift_um) 10.0   ;# farthest a group may sit from its grid point
set spare(clearance)    2      ;# sites kept free at each end of a group
