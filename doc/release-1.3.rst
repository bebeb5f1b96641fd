Varazze-AWG release 1.3
=======================

Release 1.3 is a new layout of ``varazze_awg``, built from RTL that mends two faults of release 1.2 and carries its offset-binary DAC words.

* An APB transfer cut by an APB reset is performed at most once. The bridge's port registers and taken flag are no longer reset, so an access phase that the
  master holds through the reset is known after it as a transfer already taken. The bridge ends it with ``apb_pslverr`` = 1 in the first cycle after the reset
  and sends no request, whether or not the dac or adc domain had performed it before the reset (interface manual, APB access; design review, G1).
* The PLL keep-out covers a third of the block height. Its side is rounded up to whole rows, 50.760 um against 50.580 um, with its west face at x = 192.024 um,
  so no row, rail, strap or routing of the block lies inside the required square (specification, PLL keep-out; design review, G2).
  The floorplan check turns down a keep-out that does not cover the square.
* The four DAC words are offset binary with mid-scale (0x800) in reset, as in release 1.2, now in the RTL itself (specification, Output format).

The interface manual also gained the rules that a reader had to guess at before: the third ``apb_clk`` edge of an APB reset, the end of each internal reset,
the bound on the correction after a reset, the idle APB outputs, the transfers that end without crossing, the sequencer's choice of the next entry,
``SEQ_STATUS`` and the FIR while stopped, the first capture after reset, the tracking enable's edge and registers written during an update.

Release 1.2's ECO scripts and patches (``eco/``, the base-digest scripts and cases, ``signoff/varazze_awg_eco1.toml``) stay in the tree outside the build and CI.
They run at commit ``df6ef4b``.

Sign-off
--------

Release 1.3 is commit ``53d4612``'s sources, laid out and signed off in run r15: ``make signoff THREADS=8`` in a clean checkout, at six flow threads,
from the RTL to GDS, then ``signoff run --release`` on its build folder.

.. code-block:: text

   SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: all passed
   timing views: every check passed
   make signoff: every part passed
   SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release, "release": true)

The ``record`` check passed on all 19 rows of ``runs/signoff.csv``, which run r13 had renewed, and every recorded figure of run r15 equals run r13's
(run records r13, r14 and r15). The commits after ``53d4612`` change documents and run records only.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run r15)
     - Release 1.2 (run r12)
   * - setup, worst (func and capture, SS)
     - +53.7 ps
     - +18.4 ps
   * - hold, worst (FF)
     - +7.9 ps (func, shift and capture)
     - +6.95 ps (shift)
   * - skew, ``dac_clk`` and ``adc_clk``
     - 46.5 ps, 46.7 ps
     - 38.9 ps, 46.9 ps
   * - insertion, ``dac_clk``; ``adc_clk`` in func and in shift (SS)
     - 298.7 ps; 301.8 ps and 344.5 ps
     - 294.6 ps; 296.5 ps and 336.6 ps
   * - DAC output register spread
     - 19.9 ps
     - 13.6 ps
   * - clock slew at the registers, TT
     - 51.5 ps
     - 41.0 ps
   * - utilization; SLVT
     - 53.4%; 15.2%
     - 53.2%; 14.7%
   * - cells
     - 103,883
     - 103,617
   * - IR drop, ``VDD`` and ``VSS``
     - 2.31%, 2.45%
     - 2.29%, 2.42%
   * - power at the workload
     - 48.9 mW
     - 48.8 mW
   * - wire
     - 474,556 um
     - 481,791 um
   * - gate simulation; coverage; mutants
     - 24 of 24; 99.5% and 99.3%; 29 of 30 and 17 of 20
     - 24 of 24; 99.5% and 99.3%; 29 of 30 and 16 of 20
   * - APB scan chain
     - 638 flip-flops
     - 637 flip-flops

Setup gained 35.3 ps with the new placement. The register read path that limited releases 1.1 and 1.2 is not among the three worst of any mode now,
and the rotator and FIR multipliers limit it now (specification, Worst paths and setup margin).
Skew, insertion, clock slew and the DAC output spread moved the wrong way, each within its target; the ``adc_clk`` shift insertion is 5.5 ps under 350 ps.

Hand-off views
--------------

Every view is new and comes from release 1.3's final database under ``build/handoff/``. What changes for the chip top is given in the integration notes (Release 1.3).
The spare cells are all unused again (957 in 29 groups), so any change after release 1.3 starts from its own database.

Known weaknesses
----------------

* The held-transfer sweep covers dac-domain accesses only, and on this RTL every ``SEQ_CTRL`` trial had been performed before the reset
  (specification, Known weaknesses).
* The ``adc_clk`` shift insertion (344.5 ps) and the worst clock leaf (53.7 ps against the ECO stage's 55 ps) are close to their bounds.
* The layout repeats only at six flow threads. No other count was tried for release 1.3.
* The other weaknesses of release 1.1 stay (specification, Known weaknesses).
