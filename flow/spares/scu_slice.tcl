# scu_slice spare cells: kind, cell and count, about 1% of the slice's cells
set spare_mix {
    nand2 NAND2x1_ASAP7_75t_R 44
    nor2  NOR2x1_ASAP7_75t_R  44
    ao21  AO21x1_ASAP7_75t_R  24
    oa21  OA21x2_ASAP7_75t_R  24
    ao22  AO22x1_ASAP7_75t_R  24
    oa22  OA22x2_ASAP7_75t_R  24
    inv   INVx1_ASAP7_75t_R   24
    buf   BUFx2_ASAP7_75t_R   12
    xor2  XOR2x1_ASAP7_75t_R  8
}

# Spare flops: group, clock gate or register whose leaf buffers they stand beside, and count
set spare_flop_groups {
    word   u_writer.u_word_gate.u_icg   4
    replay u_reader.u_replay_gate.u_icg 4
    regs   u_regs.u_active_gate.u_icg   4
}
set spare_flop_master SDFHx1_ASAP7_75t_R
set tie_master TIELOx1_ASAP7_75t_R
set spare_top_layer M6

# Groups whose cells may anchor spares
set spare_groups none
