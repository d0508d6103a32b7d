Run 22: the grade's slice in revision B's outline
=================================================

The grade's floorplan script keeps revision B's 2,042 sites by 350 rows (110.268 x 94.500 um), so
the SRAMs, pins and grid land where revision B has them, at a start utilization of 46.3%. A first
pass with SLVT in every repair reached 34.8% SLVT at placement and 28.0% after the clock tree. SLVT
is now allowed only in the repairs on global routes and in the ECO stage (``GRADE_SLVT``).

.. list-table:: Worst setup and hold by stage (ps, router's timer)
   :header-rows: 1

   * - stage
     - setup
     - hold
     - SLVT
   * - placed
     - -2.9
     - +19.8
     - 1.2%
   * - clock tree
     - -12.8
     - +1.5
     - 1.1%
   * - global route, after repair
     - +11.5
     - +7.9
     -
   * - ECO on extracted wires, final
     - +16.1
     - +9.1
     - 18.23% of standard cells (own check)

The detailed router left no marker. Sign-off of the slice gave SIGNOFF FAIL on ``record`` alone,
since ``runs/signoff.csv`` had no row for the grade's slice, with the frozen outline, pins and pin
order passing against revision B's final slice. A run with ``--record`` followed on the same
build.

The price is SLVT. The repairs on global routes swapped about 4,800 cells to SLVT to take the
multiplier paths from -20.1 ps to +11.5 ps, against 0.77% in revision B's slice. The share stays
under the 28% bar, and its cost in power is in the sign-off figures.
