Run 11: make signoff from a clean checkout
==========================================

We cloned commit c619a3b into a fresh folder, pointed its ``build`` at an empty folder under
``/var/cache`` and ran ``make signoff`` with the default eight threads. It rebuilt the slice and the top
from the RTL to GDS, ran the whole sign-off of each level, slice first, and then the project's own
checks. Every step passed and make exited with 0.

The slice's and the top's final DEF and the top's final netlist came out byte for byte the same as
those of runs 09 and 10, which were built stage by stage in another folder, so the recorded figures
are those of this build too.

.. code-block:: text

   SIGNOFF PASS scu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS scu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS slvt scu_slice: 207 of 26995 standard cells are SLVT (0.77%, at most 28%)
   PASS slvt scu_top: 0 of 23397 standard cells are SLVT (0.00%, at most 28%)
   PASS ir_sum VDD: slice 0.312% + top 1.708% = 2.020% (at most 3%)
   PASS ir_sum VSS: slice 0.305% + top 1.337% = 1.642% (at most 3%)
   PASS flat_timing func SS: setup +0.1 ps, hold +27.9 ps
   PASS flat_timing func FF: setup +211.1 ps, hold +9.2 ps
   PASS flat_timing shift SS: setup +414.2 ps, hold +27.9 ps
   PASS flat_timing shift FF: setup +612.7 ps, hold +11.0 ps
   PASS clock_tree SS: slices and top ports spread 33.5 ps around their mean of 572.8 ps (at most 45.45 ps)
   PASS clock_tree FF: slices and top ports spread 31.2 ps around their mean of 326.3 ps (at most 45.45 ps)
   SCAN SHIFT PASS (slice, 4 chains; top, 20 chains)
   XCHECK PASS (RTL slice and top, slice netlist, top netlist)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - wall time
     - 44 min 15 s
   * - largest process (resident)
     - 8.1 GB
   * - memory in use on the machine, highest sample every 20 s
     - 25.5 GB, while a CI run of the same commit shared the machine
