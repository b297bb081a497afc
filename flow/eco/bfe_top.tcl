# SPARE CELLS
# Eight clusters over the front end, which is a column along the west edge: two columns by four
# rows, and a scan flop in every other cluster. A cluster holds the gates of a typical one-gate-deep fix, and an AO22 with an inverter
# stands in for a multiplexer.
set spare_region_pattern {u_frontend.*}
set spare_columns 2
set spare_rows 4
set spare_cluster {
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
  AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
}
set spare_flop_every 2
