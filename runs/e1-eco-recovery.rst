Run e1: ECO stage recovery from DRT-1231
========================================

Forced on run r1, the ECO stage's detailed route stopped with DRT-1231 (a pin without an access point) on a net that the ECO had not touched,
and the stage had no recovery. ``flow/eco.tcl`` now runs the route inside a catch. On DRT-1231 it reads every pin that the router named,
destroys the wire of that pin's net and routes again, so those nets are routed from their guides. If the same net fails again,
or after three retries, it stops with a message that names the fix (put the repair into ``flow/global_route.tcl`` and route the design again).
Any other route error stops the stage. ``ECO_FORCE=1`` takes the repair path on a database that misses nothing.

Run e1 showed the recovery once, on purpose, on a copy of run r2's ``8_fill.odb`` and SPEF with the constraints of that run, at 4 threads.
``tests/cases/eco_pin_access.tcl`` provokes the error: it adds one via of net ``_020708_`` on a 6 nm sliver of pin ``_096337_/B``,
outside the routing window that holds the pin's access points. ::

    [ERROR DRT-1231] Pin _096337_/B does not have access point
    eco: DRT-1231, wire of _020708_ destroyed, route again
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run r1)
     - Run e1
   * - stage result
     - stopped in detailed route
     - ``9_eco.odb`` written, 0 router violations, no unrouted net
   * - nets routed again after DRT-1231
     - none
     - 1 (``_020708_``, the provoked via gone)
   * - slack after the edits, SS setup and hold (ps)
     - not reached
     - +14.5 and +14.2

The stage took 44 minutes at 4 threads and 18.0 GB, two thirds of it in the two passes of pin access.
Not run: the stop after a repeated net or three retries, and r1's own DRT-1231, whose database was not kept.

The flow's stop on an illegal macro (``flow/check_macros.tcl``, sourced by global placement) got its bad input in the same work:
``make macro-check-cases`` moves one macro off the core, onto another and into orientation MX, one at a time, and each case stops with its message. ::

    off_core: stopped: macro u_seg_ram0.u_mem is not fixed inside the core
    overlap: stopped: macros u_plan_ram.u_mem and u_seq_ram.u_mem overlap
    orientation: stopped: macro u_cap_ram1.u_mem has orientation MX
    macro_bad: all 3 cases stopped
