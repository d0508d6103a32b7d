Run 15: make signoff of revision A after the closure work
=========================================================

``make signoff`` ran from a clean checkout of ef912c4 into an empty build folder on eight threads. It
rebuilt both levels from the RTL, ran a whole sign-off run of each, slice first, and then the own
checks. The slice came out byte for byte as in runs 09 and 11 (same final DEF hash), and the top
is the layout of run 14.

.. code-block:: text

   SIGNOFF PASS scu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat_timing func SS: setup +12.1 ps, hold +27.9 ps
   PASS clock_tree SS: slices and top ports spread 31.0 ps around their mean of 568.4 ps (at most 45.45 ps)
   PASS ir_sum VDD: slice 0.312% + top 1.713% = 2.025% (at most 3%)
   Elapsed (wall clock) time: 54:16, maximum resident set size 7,984,820 kB, exit 0

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (c619a3b)
     - this run (ef912c4)
   * - top setup at SS, sign-off
     - +11.1 ps
     - +21.1 ps
   * - top hold, worst (shift, FF)
     - +3.2 ps
     - +3.5 ps
   * - top die area (goal at most 109,500 um2)
     - 108,703 um2
     - 108,703 um2
   * - slice die area (goal at most 10,500 um2)
     - 10,420 um2
     - 10,420 um2
   * - flat timing, func SS setup
     - +0.1 ps
     - +12.1 ps
   * - top port skew, sign-off
     - 5.3 ps
     - 6.9 ps
   * - top power
     - 152.1 mW
     - 152.4 mW
   * - run time, largest process
     - 44 min, 8.1 GB
     - 54 min, 8.0 GB

The flat check in this run was still the version that lists scan paths across the slice boundary
in functional mode and takes its reference register before reading the parasitics. The version
changed in run 12 was not run on this layout.
