Run 41: the grade's final reports against sign-off
==================================================

Release 1.1's top hand-off SDC and final report read -2.0 ps of hold at FF in the functional mode
on the scan feedthrough from ``scan_in[14]`` to ``gen_slice[6].u_slice/scan_in[2]``, where sign-off
read +3.0 ps. This run traced that gap on run 40's layouts (commit d02a3b4), one change at a time,
in sessions of the layout tool on copies of the final databases. Neither layout changed.

Hold on the feedthrough at FF
-----------------------------

.. code-block:: text

   reading (one change each)                            slack on the path
   flow as in release 1.1                               -2.0 ps
   read_spef -corner for each corner                    -2.0 ps
   FF alone in the session                              -2.0 ps
   sign-off's via resistances before extraction         -2.0 ps (SPEF byte for byte the same)
   SDC read after the SPEF, SS and FF together          +10.7 ps
   SDC read after the SPEF, FF alone                    +14.8 ps
   sign-off's SPEF, SDC after it, FF alone              +3.0 ps (sign-off's figure)

Two causes pull in opposite directions. The finish stage and the hand-off SDC writer read the SDC
before the parasitics, so the port budgets count from the clock arrivals on estimated wires: the
reference register was ``u_front.g_convert[0].u_convert.out_nan`` at 232.8 ps at FF, where sign-off,
which reads the SPEF first and one corner a session, takes ``u_batch_ctrl.queue_count[0]`` at 252.6
ps (+16.8 ps on this path). The router's extraction gives the slices' clock branch on M5 and M6,
under its non-default rules, about 7% less capacitance than sign-off's extractor, so the slice's
clock pin arrives 16 ps earlier in the flow (-11.8 ps on this path). The via resistances were no
cause: the flow takes sign-off's values from the platform's RC settings already.

The flat check reads +37.1 ps on this path. Its +9.1 ps is the design's worst hold, on another path
inside a slice. The slice's timing view and the flat netlist agree within 2.2 ps on the path.

Fix
---

``flow/final/parasitics.tcl`` reads the final SPEF and, for the grade and the configurations built
on it (``BUDGETS_ON_WIRES``), the SDC again and the SPEF once more, as sign-off does. The grade's
finish stages and the hand-off SDC writer use it (commit 0e271e8). On run 40's layouts the top's
final report and read-back now give +4.3 ps setup and +10.2 ps hold in the functional mode and
+237.9 and +1.8 ps in the shift mode, and both final DEFs come out the same.

``flow/final/timing.tcl`` times a level in one mode and one corner a session, and
``scripts/correlation_table.py`` sets its figures against sign-off's (``make fast-correlation``;
``make fast-correlation-bad`` shows it failing on logs with a missing and an unparsed figure).

.. code-block:: text

   level  mode   corner  setup flow / sign-off       hold flow / sign-off
   slice  func   SS      +16.1 / +23.2 (-7.1)        +23.6 / +23.7
   slice  func   FF      +199.3 / +202.2             +9.1 / +9.2
   top    func   SS      +7.2 / +10.3                +34.9 / +35.8
   top    func   FF      +172.5 / +175.3             +10.2 / +3.0 (+7.2)
   top    shift  SS      +237.9 / +247.6 (-9.7)      +22.4 / +23.2
   top    shift  FF      +522.8 / +520.6             +2.6 / +2.6

21 of the 24 figures agree within 5 ps. The three others come from the extraction, and the top's
hold at FF reads 7.2 ps better in the flow than at sign-off, which is not on the safe side.

Not done
--------

- The ECO stage of the grade's top read +4.3 ps of setup where sign-off read +10.3 ps: 2.9 ps of it
  is the reference register (the ECO reads the SDC again on extracted wires, but with SS and FF
  loaded together) and 3.0 ps the extraction. The 13.7 ps of run 39 could not be traced, since that
  run's databases are gone.
- The route stage reads the SDC once, before any wires, so its reference register stands 26.7 ps
  early at SS (534.8 against 561.5 ps). Reading it again after each parasitics estimate would fix
  that, but it changes what the route and ECO stages build, so release 1.1's layouts would not be
  reproduced; it was not committed.
- Writing the final SPEF with sign-off's extractor would close the three larger gaps; it was not
  tried.
