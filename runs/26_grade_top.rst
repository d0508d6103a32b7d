Run 26: the reviewed patch and the east branch levelled on routed wires
=======================================================================

The patch took its reviewed form (nested selects, so an unknown pin is not read as a credit), and
the grade's ECO stage levels the east zone's branch again on extracted wires before its repairs.
The placement and the tree came out differently: the port registers sat at 621 to 654 ps, 40 ps
later than in run 25. After the clock tree setup stood at -46.7 ps (``u_top_regs.batches[5]`` from
``w_last``) with the credit paths at +6.1 ps, but hold on the credit counter was -51.4 ps at FF,
and the global route made it worse:

.. code-block:: text

   global route                  setup -198.3 ps, hold -193.7 ps
   global route after repair     setup  -55.0 ps, hold -135.1 ps
   FLOW FAIL: hold too far off for detailed routing

The east branch ran from the root at the west edge, so its trunk was 500 um of wire. Wire delay
scales less than cell delay from SS to FF, so a branch levelled at SS reached the east zone at FF
about 95 ps after the reference register, which the credit input's hold had to cover.
