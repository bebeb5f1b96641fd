Varazze-AWG release 1.2
=======================

Release 1.2 sends the four DAC words in offset binary. Bit 11 of ``dac0_i``, ``dac0_q``, ``dac1_i`` and ``dac1_q`` is inverted, and the port registers
reset to 0x800 (mid-scale), so a ``dac_rst_n`` gives mid-scale from the third ``dac_clk`` edge after it falls, the edge at which release 1.1's port
registers took 0x000 (interface manual, Resets and Band sample path). There is no register or option for the format.

The change is a metal-only ECO on release 1.1's routed database (specification of release 1.2, Offset-binary ECO). Release 1.1's RTL, constraints and flow stage
scripts are unchanged, so ``make`` rebuilds release 1.1's database at six flow threads, checks its base layers against the committed digest of
release 1.1 (run r10), and then runs ``eco/offset_binary.tcl`` on it. The script reconnects four spare inverters placed by release 1.1,
one ahead of the D pin of each port register's bit 11, and routes again only the eleven nets whose pins change.
The functional change to the RTL, the reference model, the testbench and the four-state bench is kept as patches in ``eco/``,
which make applies to a copy of the sources in ``build/eco1/src``; the ECO is signed off with ``signoff/varazze_awg_eco1.toml``
against the netlist synthesized from that copy.

Sign-off
--------

Release 1.2 is commit ``df6ef4b``. Its flow, ECO and check scripts are those of ``c036ec4``, and the commits after it change documents only.
Run r12 is ``make signoff THREADS=8`` in a clean checkout with an empty build folder (run record r12): it rebuilt release 1.1's database at six flow threads,
whose DEF equals run r10's apart from comment lines and whose base layers gave release 1.1's digest, signed it off, made the ECO and signed it off:

.. code-block:: text

   base digest: /work/rel12/build/flow/6_final.odb matches release 1.1
   SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS varazze_awg_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff: every part passed

It took 2 h 46 min. ``signoff run signoff/varazze_awg_eco1.toml --release`` on its build printed the same line, with release true and nothing in ``not_run``.

Run r11 made the same ECO on run r10's build folder first, with the same patch plan and the same result (the two ECO databases' DEF files are equal
apart from comment lines). Its sign-off recorded the ECO configuration's figures in ``runs/signoff.csv`` (``--record``), and
``signoff run signoff/varazze_awg_eco1.toml --release`` on its build printed ``SIGNOFF PASS varazze_awg_eco1: 31 passed``, with release true
and nothing in ``not_run`` (run record r11). The project's own checks, the worst paths and the hand-off views of the ECO database passed in run r12; in run r11 the hand-off checks passed once they named the database that the views came from.

ECO targets
-----------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Runs r11 and r12
   * - cells added, removed, moved, resized
     - 0 each
     - 0 each (frozen check)
   * - nets routed again
     - 11, the patch plan's bound, stated before routing
     - 11, the planned nets and no other (frozen check and the DEF files)
   * - base layers, placement, clock tree, ports, pins, pin order, outline, supply mesh (M8, V8, M9)
     - unchanged
     - unchanged
   * - mask layers that change
     - metal and via only
     - M1 to M4 and V1 to V3
   * - spare cells
     - 957 placed
     - 4 used (``INVx1``), 953 free

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r10)
     - Release 1.2 (runs r11 and r12)
   * - setup, worst over func, shift and capture at SS, TT and FF
     - +18.4 ps
     - +18.4 ps
   * - hold, worst
     - +6.76 ps (shift, FF)
     - +6.95 ps (shift, FF)
   * - clock skew per fast domain, insertion, DAC output group
     - 38.9 and 46.9 ps; at most 294.6 and 336.6 ps; 13.6 ps
     - the same
   * - clock slew at the registers, TT
     - 41.0 ps
     - 41.0 ps
   * - static IR drop
     - 2.29% ``VDD``, 2.42% ``VSS``
     - the same
   * - power at the workload, TT
     - 48.8 mW
     - 48.8 mW
   * - wire
     - 481,710 um
     - 481,790 um
   * - cells, utilization, SLVT share
     - 103,617, 53.2%, 14.7%
     - the same (the four inverters were placed in release 1.1)
   * - gate-level runs, coverage, mutants
     - 22 of 22, 99.4% and 98.7%, 29 of 30 and 16 of 20
     - 24 of 24 (the new run ``format`` on both netlists), 99.5% and 99.3%, 29 of 30 and 16 of 20
   * - faults of the ECO (inversion dropped, reset left at 0x000)
     - none
     - 2 of 2 caught by the bench

The paths that the ECO touched lost at most 79.5 ps of setup slack (``dac1_q``, to +377.7 ps into the register) and kept at least +29.9 ps of hold;
the paths from the port registers to the ports did not change (run record r11, Touched paths).

Hand-off views
--------------

Every view of release 1.1 is replaced by the one that ``make signoff`` writes from the ECO database into ``build/handoff_eco1/``,
and each is checked as in release 1.1. The LEF abstract equals release 1.1's but for its first line, which names the database it was written from.
What changes for the chip top was given in the integration notes of release 1.2 (Release 1.2).

Known weaknesses
----------------

* A build of release 1.1 at eight flow threads gave run r10's layout exactly, routing included, so the digest check could not be seen to turn down
  a start built at another thread count. It is seen to turn down a start with one filler moved one site. No other thread count or tool version was tried.
* The signoff command's mutant draw did not land on the inversion. The two faults of the ECO configuration plant it backwards and are both caught.
* The detailed router reads every net and walks the whole die in each iteration. It changed no net outside the plan here, and the frozen check
  would fail if it did.
* The stamps of the flow hash the build folder's absolute path, so a build folder moved or copied to another checkout runs every stage again.
* The weaknesses of release 1.1 stay (specification, Known weaknesses).
