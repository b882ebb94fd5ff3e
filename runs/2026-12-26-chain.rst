Chain time and the ECO stage, 2026-12-26
========================================

A clean ``make signoff`` took about six hours by the stage times of runs 2026-12-26-qmb-chain and 2026-12-26-qm-make, and the ECO stage stood outside it. Three changes were tried on copies of those runs' databases, in a worktree at the commits named below, beside the top's run 2026-12-26-qm-scanfix, which had every core during its detailed routing. The trials ran at low priority, so their times are upper bounds.

Partition routing on 15 threads
-------------------------------

In the chain nothing runs beside the partition's routing, which took 58 min on 6 threads in run 2026-12-26-qmb-chain. The route stage (global routing, scan port step, detailed routing) now takes 15 threads, and the thread count is part of its stamp (``44cd71e``). The stage was run again from the tree stage of run 2026-12-26-qmb-chain, then the views and ``signoff run signoff/qmb.toml``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 6 threads (run 2026-12-26-qmb-chain)
     - 15 threads, beside the top's router
   * - violations after passes 0 to 4
     - 4,418, 582, 411, 2, 0
     - 4,418, 582, 411, 2, 0
   * - detailed routing
     - 55 min 42 s
     - 38 min 45 s
   * - final DEF, LEF and the three Liberty views
     -
     - equal, byte for byte
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 28 checks (``lock`` not applicable outside the checkout), every figure equal but the simulation time

The router gives the same layout at either thread count, so the partition of the chain is the partition of run 2026-12-26-qmb-chain, and only the time changes. Alone on the machine the stage should take well under the 39 minutes measured here.

Views once per chain
--------------------

``make signoff`` asked for the partition's views three times (before the partition's sign-off, for the top's synthesis and for the bumps check), each about 3 minutes. They are now written again only when the routed database, its parasitics, ``flow/common/abstract.tcl``, ``flow/common/supply_pin_segments.py`` or the partition's SDC change (``44cd71e``). A second ``make qmb-abstract`` after the trial above left the five files with their dates and ended in 2 min 13 s, all of it in the partition's own stage checks and placement report.

ECO stage in the chain
----------------------

The stage now runs in every ``make signoff`` (``7926cf6``). It extracts the router's database, loads the typical corner beside the slow and fast ones, and reads the figures that decide whether it edits: setup at the slow corner and hold at both, hold with the test ports free, slew and capacitance violators, clock pins over 60 ps at TT (the corner at which sign-off reads them), the router's leftover violations and chain inputs without a port buffer. With none missing it passes the router's database on unchanged, and fill and the final stage go on from it.

On the routed database of run 2026-12-26-qm-make (2 threads)::

  eco before: setup 37.80 ps, hold 7.90 ps (func), hold 5.10 ps (test ports free), 0 slew and cap violators,
    0 clock pins over 60 ps at typical, 0 routing violations, 0 chain inputs without a port buffer
  eco: no miss on the extracted routes, the router's database stands

Setup and hold equal the figures of that run's sign-off (+37.8 ps at SS, +7.9 ps at FF), and the step took about 6 minutes. With the router's report of run 2026-12-25-qm-grid (6 violations) put in place of the empty one, the stage read ``6 routing violations`` and went on to edit (``eco: misses: drc``); that trial was stopped in its first repair. The clock-pin figure was first read at SS, where the worst pin of run 2026-12-26-qm-make reads 71.2 ps and 8 pins pass 60 ps, against 51.5 ps and none at TT in sign-off; at SS the stage would have edited every run for a limit that sign-off holds at TT.

Left open
---------

- The ECO stage has still not run its edits and detailed routing to the end. A forced trial (``QM_ECO_FORCE=1``, 8 threads) on the database of run 2026-12-26-qm-make reached its first detailed routing (5 cells added, 10 nets to route again) with 17.6 GB in use, and was stopped there, since with the top's router beside it the machine would have run out of memory. A second forced trial, on the routed database of run 2026-12-26-qm-scanfix at low priority beside that run's sign-off, read the same figures and added the same 5 cells, and the kernel's out-of-memory killer ended it at 10% of its first detailed routing with 26.8 GB resident (it had been marked to go first). The stage's detailed routing works over the whole die even for 10 nets, so it needs the memory of the route stage's and cannot run beside another large job.
- A trial of stronger global-routing adjustments on the same database, M2 0.6 and M3 0.45 against 0.5 and 0.4, took M2 from 192,301 to 149,474 of its tracks and M7 from 2.4% to 3.9%, with no overflow, but setup on the new global routes fell from +5.0 to -37.6 ps before repair (both routed again from the same database without repair). M2 0.7, M3 0.5 and M4 0.35 was still in overflow after 24 extra iterations and was stopped. Neither reached detailed routing, so their effect on the router's time is not known.
