Run r12: make signoff from a clean checkout, release 1.2
========================================================

Run r12 is ``make signoff THREADS=8`` (flow at its default of six threads), run once as one command in a fresh clone whose ``build/`` was an empty
folder under ``/var/cache``. It started at 19:57 UTC on commit ``df0ec3e``. While it ran, the clone was brought forward three times with
``git pull``, each time before make reached the files that changed: to ``42663aa`` at 20:29 (during detailed route), so that the side-by-side parts of
``make signoff`` no longer walk the flow's stamps together (``eco/eco.mk``); to ``2e3d257`` at 21:27 (during the ECO), for the ECO configuration's rows
in ``runs/signoff.csv`` from run r11; and to ``c036ec4`` at 21:44 (during release 1.1's sign-off), so that the hand-off checks name the database
that the views came from (``handoff/``). The Makefile, the RTL, the constraints and the flow scripts are the same in all four commits, so the run is that
of ``c036ec4``: make read the top-level Makefile once, at the start, and every other file when it used it.
Run r11 (the same ECO on run r10's build folder) ran beside it, as did CI on ``2e3d257`` (THREADS=4, 18 min 43 s, 11 passed, 0 failed).

Flow and ECO
------------

Stage databases were written at these times (UTC): floorplan 20:00, placement 20:07, clock trees 20:18, global route 20:28, detailed route 20:59,
ECO clock pass 21:01, ECO repair pass 21:17, final database 21:18. Its DEF equals run r10's apart from comment lines, and the base digest check printed
``base digest: /work/rel12/build/flow/6_final.odb matches release 1.1``. The offset-binary ECO ran from 21:18 to 21:38 with run r11's patch plan
(the same four spare inverters, detours and eleven nets), 0 violations after detailed routing, and its DEF and netlist equal run r11's apart from
comment lines.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (release 1.1, 21:18 to 21:46)
   SIGNOFF PASS varazze_awg_eco1: 31 passed; not applicable: antenna, rebuilt, levels                     (release 1.2, 21:46 to 22:13)

The ECO configuration's ``record`` check passed against the rows that run r11 recorded, so every recorded figure of run r12 lies within 2% of run r11's.

``signoff run signoff/varazze_awg_eco1.toml --release -j 8``, from a copy of the clone's files on the same build folder (so that it could not touch the clone),
ran from 22:21 to 22:45 beside the hand-off views and printed ``SIGNOFF PASS varazze_awg_eco1: 31 passed; not applicable: antenna, rebuilt, levels``,
with ``"release": true`` and nothing in ``not_run``.

Own checks, worst paths and hand-off views
------------------------------------------

``ECO own checks: all passed``: the floorplan and spare checks (957 spares, 4 in use), skew at most 38.9 ps (``dac_clk``) and 46.9 ps (``adc_clk``),
insertion at most 294.6 ps and 336.6 ps, worst leaf 44.5 ps and tree net 87.7 ps, the scan shift through every chain and the four-state run on the patched RTL.
The touched paths, the changed nets (11 of 103,354, on M1 to M4 and V1 to V3) and the worst paths of each mode are those of run r11
(hold +6.954 ps at FF in shift, setup +18.428 ps at SS). The bad inputs of the floorplan, clock, worst-path and digest checks were each turned down,
and the clock-controller simulation passed. The hand-off views were written from the ECO database and every check passed
(``timing views: every check passed``, every physical, timing, scan and IR bad case turned down), with
``LEF of release 1.2 equals release 1.1's but for its first line``.

.. code-block:: text

   make signoff: every part passed

The run ended at 22:43:51 UTC, after 2 h 46 min (9,984 s), on a machine shared with run r11's sign-off and hand-off views and with CI.
``make eco1-pictures`` afterwards gave a layout picture and a close-up byte-identical to the committed ``runs/final_small.png`` and ``runs/r11_closeup_dac1_i.png``.

Not checked
-----------

The release 1.1 and ECO databases of runs r10, r11 and r12 were compared through their DEF files and netlists, not as databases.
No run of release 1.2 at another flow thread count was made.
