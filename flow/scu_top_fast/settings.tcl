# scu_top, 1.20 GHz grade: settings read after the top's own

set sdc_file constraints/scu_top_fast.func.sdc

# The grade is synthesized with ECO B's function, so no ECO margin is kept at w_ready.
set eco_margin_ps 0
