Run i1: bump array and power grid for the static drop
=====================================================

Run r2 missed the 3% drop limit on both rails (5.52% on ``VDD`` at ``u_seq_ram``, 5.75% on ``VSS`` at ``u_cap_ram1``).
Its assumed bumps stopped at x = 174 um (``VDD``) and 149 um (``VSS``) and at y = 112 um, and its M8 and M9 straps
were 21.6 um apart on each rail. Run i1 ranked bump arrays and grids with ``scripts/ir_estimate.tcl`` (OpenROAD's
power grid analyser) on run r2's databases, with the instance powers of run r2's sign-off run. The estimate is used only
to rank options. On the routed database with the assumed bumps of run r2 it read 5.1% on ``VDD``, where sign-off read 5.52%.

Bump arrays
-----------

Routed database of run r2, the grid of run r2, one feed point a bump on the nearest M9 strap of its rail.

.. list-table::
   :header-rows: 1

   * - Array
     - ``VDD`` worst (mV)
     - ``VSS`` worst (mV)
   * - A: run r2's assumed bumps, 50 um a rail, rails 25 um apart, no row north of y = 112 um
     - 35.7
     - 36.5
   * - B: square grid of 36 um over the whole die, rails alternating
     - 31.3
     - 27.5
   * - C: square grid of 40 um over the whole die, rails alternating
     - 23.7
     - 27.4
   * - B with every strap point under a 16 um pad fed
     - 26.9
     - 27.9

A full array removes the drop in the north-east corner, but every option still left 3.4% to 4.5% at ``u_seq_ram``,
which draws 3.8 mW (in the sign-off run's powers) in 14.6 by 6.0 um on the north edge.
The drop there comes from the grid, not from the bumps. Array C became the array of the integration notes (Supply and bumps),
because the 50 um arrangement cannot keep both rails within half a pitch of a 242.8 um die's edges.

Grid
----

Placed database of run r2 with the grid built again by variants of ``flow/pdn.tcl``, array C.

.. list-table::
   :header-rows: 1

   * - Grid
     - ``VDD`` worst (mV)
     - ``VSS`` worst (mV)
     - Signal tracks lost
   * - G0: run r2's grid (M7, M8 and M9 every 21.6 um)
     - 23.0
     - 26.2
     - none
   * - G2: dense M5 and M6 grid over the segment, plan and sequence memories
     - 43.4
     - 55.9
     - M5 and M6 over those memories
   * - G3: M7 every 10.8 um, M8 every 5.4 um, M9 every 10.8 um
     - 15.1
     - 15.0
     - 1.44 um more of M7 in every 21.6 um (6.7%)
   * - G4: M8 every 5.4 um, M9 every 10.8 um
     - 15.8
     - 15.7
     - none (M8 and M9 carry no signals)
   * - G5: G4 with a dense M5 grid over ``u_seq_ram``
     - 17.6
     - 16.7
     - M5 over that memory

With M8 every 21.6 um, the nearest M8 strap lies 8 to 14 um south of the north-edge memories, so their current ran down a single M7 strap.
Dense M8 ends that run and denser M9 spreads the bump current, which halved the worst drop and lost no signal track.
A macro grid over a memory cuts the core's M5 and M6 around it and made the drop worse (G2, G5).
G3's denser M7 gained only 0.7 mV for 6.7% of M7, so G4 became the grid of ``flow/pdn.tcl``.
The worst point is still ``u_seq_ram`` (15.8 mV, 2.3%); elsewhere the drop stays under 11.3 mV (1.6%).

Not run: the sign-off analysis on these variants, which needs a routed database. Timing after the grid change is that of run r3.
