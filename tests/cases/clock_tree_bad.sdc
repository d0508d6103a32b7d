# The functional constraints with every cell delay on slice 5's clock paths nearly doubled, which
# holds back its registers by about 200 ps at SS
source constraints/scu_top.func.sdc
set slow_slice [get_cells {gen_slice[5].u_slice/*}]
set_timing_derate -clock -early -cell_delay 1.85 $slow_slice
set_timing_derate -clock -late -cell_delay 1.95 $slow_slice
