Run r13: working build of release 1.3 and its sign-off record
=============================================================

Run r13 is the flow of release 1.3 in the working build folder, ``make build/flow/6_final.gds build/flow/6_final.spef`` at six flow threads on commit ``822d668``,
whose RTL, constraints and flow scripts are those of every later release 1.3 commit. It started at 07:59 UTC from an empty build folder and wrote
the final database at 09:00 and its extraction at 09:36. ``signoff run signoff/varazze_awg.toml --record`` then ran on it from 09:37 to 10:35
(beside run r14's flow) and renewed the release's rows of ``runs/signoff.csv``.

Cause
-----

Two faults of release 1.2 needed the RTL and the floorplan (design review, G1 and G2), so release 1.3 is a new layout rather than a metal-only ECO.
The bridge's port registers and taken flag left reset, and the keep-out's side rounds up to whole rows:

.. code-block:: text

   die 242.784 x 151.740 um, core 240.624 x 149.580 um
   keep-out 50.760 um square, west face at x = 192.024 um

Stages
------

Stage databases were written at these times (UTC): floorplan 08:00, placement 08:06, clock trees 08:13, global route 08:19, detailed route 08:42,
ECO clock pass 08:44, ECO repair pass 08:59, final database 09:00. Global route ended with no overflow on any layer, and detailed route with 0 violations.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Cells
   * - after the tree stage
     - +42.7
     - +15.3
     - 103,844
   * - after global route
     - +16.1
     - +15.1
     - 103,879
   * - ECO stage, extracted, before and after
     - +53.7
     - +7.9
     - 103,883

The ECO stage's repair pass mended electrical misses with four new or resized cells and six nets routed again, and its clock pass found nothing to mend.
The floorplan check on the placed design printed ``pass  placement blockage covers the keep-out: 50.760 um side, west face x = 192.024 um, north face y = 50.760 um
(square 50.580 um, west face 192.204 um)``, and its bad case, the keep-out one row short, was turned down (``FAIL  placement blockage covers the keep-out: 50.490 um side``).

Sign-off record
---------------

.. code-block:: text

   SIGNOFF PASS varazze_awg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=12620 wire_length_um=4.7456e+05 power_mw=48.896 setup_slack_ns=0.053674 hold_slack_ns=0.007891 ...

Of the recorded figures, cell area, wire, power, setup and hold, synthesized cells and timed endpoints moved against release 1.1's rows, which the record replaces.
The function checks on the same sources (``signoff run --only lock,design,bench,coverage,mutants`` on commit ``65c51b3``, 09:13 to 09:24) gave coverage of 99.5% and 99.3%
and mutants 29 of 30 and 17 of 20.

Not checked
-----------

The own checks, worst paths and hand-off views ran in run r14, not on this build. Run r13's layout picture (``make final-picture``) is the committed ``runs/final_small.png``.
