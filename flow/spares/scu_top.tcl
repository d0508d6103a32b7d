# scu_top spare cells: kind, cell and count, LVT as in the slice
set spare_mix {
    nand2 NAND2x1_ASAP7_75t_L 28
    nor2  NOR2x1_ASAP7_75t_L  28
    ao21  AO21x1_ASAP7_75t_L  16
    oa21  OA21x2_ASAP7_75t_L  16
    ao22  AO22x1_ASAP7_75t_L  16
    oa22  OA22x2_ASAP7_75t_L  16
    inv   INVx1_ASAP7_75t_L   16
    buf   BUFx2_ASAP7_75t_L   8
    xor2  XOR2x1_ASAP7_75t_L  8
}

# Spare flops beside the leaf buffers of the bank control's registers, which have no clock gate
set spare_flop_groups {
    bank  u_batch_ctrl.bank_state*       4 SDFHx1_ASAP7_75t_R
    batch u_batch_ctrl.batch_last_word*  4 SDFHx1_ASAP7_75t_R
}
set tie_master TIELOx1_ASAP7_75t_R
set spare_top_layer M7

# Groups whose cells may anchor spares: the two zones, not the port buffers' small regions
set spare_groups zone_*
