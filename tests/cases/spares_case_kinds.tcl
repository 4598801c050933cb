# spare kinds of the spare check's bad case
set spare_kinds {
  inv   INVx2_ASAP7_75t_R    1
  xor2  XOR2x2_ASAP7_75t_R   1
  flop  DFFHQNx1_ASAP7_75t_R 1
}
