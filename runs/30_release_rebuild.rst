Run 30: release 1.0 rebuilt on the grade's flow hooks
=====================================================

``make signoff`` ran from a clean checkout of fd514b3 into an empty build folder on eight threads.
That commit adds the grade's settings hook to both levels' ``setup.tcl`` and the ECO margin
variable to the top's ``margins.tcl``, which changes the content stamps of every revision A and B
stage from the floorplan on. All four final DEFs came out equal to release 1.0's (run 18 manifest)
by SHA-256:

.. code-block:: text

   scu_slice       ad53841f13792f6e...   revb scu_slice   1048b2a988cf93a9...
   scu_top         41edad21f8b80da6...   revb scu_top     2a88e118cc0e88bc...

No file that a revision A or B stage stamps has changed since fd514b3, so on the later commits
``make signoff`` reproduces the same DEFs, and in a build folder of this run it redoes none of those
stages.

The sign-off runs gave SIGNOFF PASS for ``scu_slice``, ``scu_top`` and ``scu_slice_revb`` with run
18's figures (slice +17.7 / +11.9 ps, top +21.1 / +3.5 ps, power 17.09 and 152.36 mW). The lock
check was not applicable, because the checkout stood in a folder with no lock folder beside it.
The run stopped during ``scu_top_revb``'s sign-off run when the session's shell was restarted, so
revision B's top has no sign-off run and revision B no own checks in this run. Revision A's own
checks ran on its build afterwards (``make check-slvt check-outline check-ir-sum
check-flat-timing check-clock-tree``) and passed with run 18's figures: flat timing +12.1 ps at SS
and +11.0 ps hold at FF, clock spread 31.0 ps at SS and 28.4 ps at FF, IR drop 2.025% on VDD and
1.644% on VSS. The report excerpts in ``runs/excerpts`` now come from this run and name it.
