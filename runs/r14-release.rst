Run r14: make signoff from a clean checkout, release 1.3 (first)
===============================================================

Run r14 is ``make signoff THREADS=8`` (flow at its default of six threads), run once as one command in a fresh clone whose ``build/`` was an empty
folder under ``/var/cache``. It started at 09:16 UTC on commit ``451361f``. At 10:36, after the final database and before the sign-off run's
``record`` check read ``runs/signoff.csv``, the clone was brought forward with ``git pull`` to ``0d9ff4f``, for the rows that run r13 recorded
and the design review rows G1 and G2. The Makefile, the RTL, the constraints, the flow scripts and the hand-off scripts are the same in both commits.
Run r13's sign-off record ran beside it.

Flow
----

The final database was written at 10:30. Its DEF equals run r13's apart from comment lines, so the six-thread flow repeated in a clean checkout.
The GDS files differ in their header (the first difference at byte 18), which holds the date of writing.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS varazze_awg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: all passed
   timing views: every check passed
   make signoff: every part passed

The ``record`` check passed on all 19 of the release's rows, so every recorded figure of run r14 lies within its bound of run r13's.
The worst-path script listed the worst paths of each mode (setup +53.7 ps at SS, func and capture; hold +7.9 ps at FF, every mode) and turned down its bad inputs,
and every hand-off bad case was turned down. The figures of the specification's worst-path section and of the integration notes (Release 1.3) were read
from this run's reports.

Not checked
-----------

``signoff run --release -j 6`` on this run's build folder started at 10:57 UTC. The machine was replaced while it ran, and its result was not read,
so run r14 has no ``--release`` result. The build folder and the logs of run r14 were lost with the machine; the lines above were read from them during the run.
Run r15 repeated the whole of ``make signoff`` and the ``--release`` run (`r15-release.rst`).
