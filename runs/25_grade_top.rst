Run 25: the credit counter's sums ahead of the pins
===================================================

No layout setting brought the credit input within reach, so the grade takes an RTL patch
(``eco/grade_credit.patch``, after revision B's patches). The counter forms credits minus the
send, plus one and plus two, from its registers, and ``e_rep_credit`` only selects among them. The
value is revision B's sum in every cycle (all 512 cases of credit count, send and credit pattern).
The locked testbench runs on the patched RTL with ``make fast-bench``. This run used the patch's
first form, a ``case`` on the pins, which the review replaced (design review GC-1).

.. list-table:: Worst setup and hold (ps, router's timer)
   :header-rows: 1

   * - stage
     - run 24
     - run 25
   * - clock tree
     - -94.1 / +5.1
     - -58.4 / +2.0
   * - global route, after repair
     - -76.7 / -16.0
     - -40.3 / +5.4
   * - routed, extracted
     - -
     - -94.7 / -5.7
   * - after the ECO, final
     - -
     - -37.6 / +3.7

The top routed without a marker. Only the credit input missed at the end (-37.2 ps, 6 endpoints).
Its path carried seven hold buffers, and the east zone's clock, levelled with the west zone on
estimated wires, reached ``credits[4]`` 60 ps ahead of the reference register once routed:

.. code-block:: text

   555.1  555.1   clock network delay (propagated)    reference register, late
   445.1 1278.1   clock network delay (propagated)    credits[4], early
   -37.2          slack (VIOLATED)
