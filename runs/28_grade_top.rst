Run 28: a second setup repair in the ECO
========================================

The ECO's hold repair had put buffers back on the credit input after its setup repair, so the stage
now repairs setup once more after hold. It gained nothing: setup stayed at -4.4 ps (the scan
feedthrough ``scan_out[14]``, which is the slice's output path and 55 ps of the top's wire and
buffers) and hold went from +10.0 to +6.5 ps. This database is the grade's top under sign-off.
