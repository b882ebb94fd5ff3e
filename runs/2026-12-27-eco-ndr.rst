ECO routing without the tree's spacing rule, 2026-12-27
=======================================================

Run 2026-12-27-eco left the ECO stage's detailed routing at about 1,150 metal spacings on M1 and M2 that the router counts on its second visit of a routed database, with or without edits, at the pins of clock nets that carry the tree builder's non-default rule (double spacing on M1 to M3) beside the supply rails. These two trials ran on the routed database of run 2026-12-26-release, in a copy of that run's build folder, during the first two hours of the chain of run 2026-12-27-chain, before the chain's top reached detailed routing.

Second visit without the rule
-----------------------------

An OpenROAD session read the router's database of run 2026-12-26-release (``5_2_route_drt.odb``), took the non-default rule off every net (``$net setNonDefaultRule NULL``) and ran the route stage's router for one pass on 4 threads (``detailed_route -droute_end_iter 1 -verbose 1``)::

  probe: NDR taken off 505 nets
  [INFO ORD-0030] Using 4 thread(s).
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 02:11:50, elapsed time = 00:34:16, memory = 23371.95 (MB), peak = 24570.96 (MB)
  Total wire length = 615401 um.

.. list-table::
   :header-rows: 1

   * - First pass of the second visit, no edit
     - with the rule (run 2026-12-27-eco)
     - without the rule
   * - threads
     - 15
     - 4
   * - 30%
     - 11:24, 520 violations
     - 9:04, 0 violations
   * - 50%
     - 21:40, 520 violations
     - 16:10, 0 violations
   * - end of the pass
     - 44:18, 1,147 violations
     - 34:16, 0 violations
   * - peak memory
     - 30.6 GB
     - 24.6 GB
   * - wire length
     - 615,401 um
     - 615,401 um

The spacings of the earlier trial all belong to the rule. The wires were routed to the doubled spacing in the route stage, and sign-off checks the deck's own spacing, which the rule only widens, so taking the rule off before an ECO's routing loosens nothing that sign-off reads. The ECO stage now does that before its first round (``9280bfc``).

Forced ECO with the change
--------------------------

``make qm-eco QM_ECO_FORCE=1 QM_ECO_THREADS=6 -o qm-route QM_KEEP_VIEWS=1`` at ``9280bfc``, on 6 threads beside the chain::

  eco before: setup 21.45 ps, hold 8.19 ps (func), hold 4.98 ps (test ports free), 0 slew and cap violators,
    0 clock pins over 60 ps at typical, 0 routing violations, 0 chain inputs without a port buffer
  eco: misses: none, edits forced
  eco: non-default rule taken off 505 nets
  eco round 1: 4 cells added, 8 nets to route again
  eco round_1: setup 21.49 ps, hold 8.19 ps (func), hold 8.19 ps (test ports free), 0 slew and cap violators,
    0 clock pins over 60 ps at typical, 0 routing violations, 0 chain inputs without a port buffer
  eco round 2: 0 cells added, 0 nets to route again

.. list-table::
   :header-rows: 1

   * - First round's routing, pass
     - before the change (run 2026-12-27-eco, 15 threads)
     - with the change (6 threads)
   * - 0
     - 1,239 violations, 42 min 44 s
     - 92 violations, 21 min 34 s
   * - 1
     - 1,150, 39 min 14 s
     - 3, 21 min 45 s
   * - 2
     - 1,149, 24 min 44 s
     - 2, 9 s
   * - 3
     - stopped
     - 0, 3 s

The 92 violations after pass 0 were ordinary ones around the edited nets (shorts, end-of-line keep-outs and cut spacings on M2 to M5), and the router cleared them. The first round took 44 min 32 s for its routing (``Took 2672 seconds``), wrote its database and read 21.49 ps of setup and 8.19 ps of hold on the extracted routes, so the edits cost no slack. Its hold buffer raised the hold with the test ports free from 4.98 to 8.19 ps.

Round 2 had no cell to add and no net to route, and its router started another whole pass of the die with nothing to do. The trial was stopped there at 09:57, since the chain's top had begun its detailed routing, and both need about 30 GB. No final database was written. The stage now skips the router in a round with no changed net (``8deec06``). That path has not run yet.

Left open
---------

- The forced ECO has run its first round to the end, with clean routing, but not its second round, its fill or the final stage, and no sign-off has read an ECO's layout.
- Each pass of the ECO's router still walks the whole die (about 21 minutes on 6 threads), so a round with violations left over costs two passes, about 45 minutes.
- The route stage itself still routes with the rule. Its passes 1 and 2 leave 5,174 and 4,443 violations, 156 and 161 of them metal spacings on M1 and 606 and 471 on M3 (run 2026-12-26-release), and whether the rule holds back those passes has not been tried.

Both trials ran on the layout of run 2026-12-26-release, and the first round added 4 cells to it:

.. image:: 2026-12-26-release-small.png
