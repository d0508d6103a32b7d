# scu_slice spare cells: kind, cell and count, about 1% of the slice's cells
# The logic spares are LVT like most of the cells that the grade's repairs placed, so that a fix on
# a path of the grade's clock is no slower than the logic it joins.
set spare_mix {
    nand2 NAND2x1_ASAP7_75t_L 42
    nor2  NOR2x1_ASAP7_75t_L  42
    ao21  AO21x1_ASAP7_75t_L  24
    oa21  OA21x2_ASAP7_75t_L  24
    ao22  AO22x1_ASAP7_75t_L  24
    oa22  OA22x2_ASAP7_75t_L  24
    inv   INVx1_ASAP7_75t_L   24
    buf   BUFx2_ASAP7_75t_L   12
    xor2  XOR2x1_ASAP7_75t_L  8
}

# Spare flops: group, clock gate or register whose leaf buffers they stand beside, count and cell
# The input register's group is SLVT like the register's valid and load bits, whose fanout starts
# the active set's select.
set spare_flop_groups {
    input  valid_s0*                    4 SDFHx1_ASAP7_75t_SL
    word   u_writer.u_word_gate.u_icg   4 SDFHx1_ASAP7_75t_R
    replay u_reader.u_replay_gate.u_icg 4 SDFHx1_ASAP7_75t_R
    regs   u_regs.u_active_gate.u_icg   4 SDFHx1_ASAP7_75t_R
}
set tie_master TIELOx1_ASAP7_75t_R
set spare_top_layer M6

# Groups whose cells may anchor spares
set spare_groups none
