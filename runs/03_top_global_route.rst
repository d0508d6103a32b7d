Run 03: top through global route, the spine corridor
====================================================

The top was floorplanned at 541.0 x 200.9 um (2.69:1) with eight slices in two rows, the north row in R0 and the south row in MX, so that both rows face the corridor. Column gaps are 11.66 um and the corridor 11.88 um. The slices were read as abstracts written from the placed slice (run 02). This run judges the corridor, which the design review (DR-3) expected to carry about 470 nets.

Placement reached -58.5 ps of setup slack after repair (TNS -4.86 ns), with the worst paths from ``w_valid`` into the batch control's bank states and into the front's registers. Global route did not fit:

.. code-block:: text

   Layer   Resource   Demand   Usage   Max H / Max V / Total Congestion
   M2        993780   190582  19.18%      4 /  0 /  6944
   M4        896230   214811  23.97%      4 /  0 / 13516
   M6        597221   145243  24.32%      3 /  0 / 20311
   Total    7108711   967025  13.60%     11 /  0 / 40771
   corridor at x = 243.5 um: 620 nets
   corridor at x = 324.6 um: 611 nets

Every overflow is on a horizontal layer. The hot spots have no horizontal capacity at all: they are on the slices' edges next to the column gaps, where the slices block M1 to M6 and only vertical M7 is left, and the nets there belong to top cells that the placer put in the column gaps. The corridor itself carries up to 620 nets at its busiest point, against about 760 tracks on M2, M4 and M6, and more than the plan's 470. With the rows cut out of the column gaps in one draw, the overflow fell to 24,752.

The corridor and the placement of the top's own logic are the next work: zone regions for the west and east logic, the midpoint and merge registers placed by query, no cells in the column gaps beyond repeaters, and a count of the corridor's nets by function to find the 150 beyond the plan. If the corridor still lacks tracks after that, the register bus is narrowed first, as the plan says.
