ECO routing and chain time, 2026-12-27
======================================

The ECO stage had never run its edits and their detailed routing to the end. This run found why its routing read over a million violations and fixed that in the stage, then ran the stage forced on the routed database of run 2026-12-26-release through three passes of its first routing, where it stopped converging. Beside it, the steps of ``make signoff`` that do not depend on each other were put side by side, and the share of the top's routing time that the supply mesh takes was measured. Every trial ran in the repository's checkout on a copy of that run's build folder, with the commands named below.

Forced ECO at commit f6ab8e6
----------------------------

``make qm-final QM_ECO_FORCE=1`` (8 threads for the stage) read the extracted routes and edited::

  eco before: setup 21.45 ps, hold 8.19 ps (func), hold 4.98 ps (test ports free), 0 slew and cap violators,
    0 clock pins over 60 ps at typical, 0 routing violations, 0 chain inputs without a port buffer
  eco: misses: none, edits forced
  eco round 1: 4 cells added, 8 nets to route again

Its detailed routing then read::

  Completing 10% with 0 violations.
  elapsed time = 00:09:49, memory = 18556.18 (MB).
  Completing 20% with 0 violations.
  elapsed time = 00:16:19, memory = 29330.77 (MB).
  Completing 30% with 1176757 violations.
  elapsed time = 00:19:40, memory = 33269.73 (MB).

It was stopped there, since its memory would have passed the machine's 47 GB. This is where the earlier forced trials had stopped too (17.6 GB at the start of the same routing, and the out-of-memory killer at 10% with 26.8 GB).

Cause
-----

The router's first pass was run again on the router's own database of run 2026-12-26-release, 15 threads, one pass (``-droute_end_iter 1``), each time in a fresh session, and stopped at 30%:

.. list-table::
   :header-rows: 1

   * - Session before the routing
     - 10%
     - 20%
     - 30%
   * - database as loaded
     - 6:09
     - 10:36
     - 13:08, 520 violations, 26.6 GB
   * - the stage's incremental global routing, no edit
     - 5:10
     - 8:53
     - 11:11, 520 violations, 27.0 GB
   * - ``extract_parasitics``, no edit
     - 5:23
     - 9:27
     - 12:01, 1,176,834 violations, 31.4 GB

The extractor keeps its network in the database, and the router that follows in the same session reads it as about a million violations. The stage extracted the routes in its own session before each round. It now writes the database and extracts it in an OpenROAD session of its own (``flow/qm/extract.tcl``, commit ``ddfa7cd``); the SPEF written this way equals the one written in the session, byte for byte but for its date.

Forced ECO at commit ddfa7cd
----------------------------

``make qm-final QM_ECO_FORCE=1 -o qm-route`` (15 threads for the stage) extracted the router's database in its own session, read the same figures as before and made the same edits (4 cells added, 8 nets to route again). The first round's detailed routing then read:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time on 15 threads
     - Peak memory
   * - 0
     - 1,239
     - 42 min 44 s
     - 33.0 GB
   * - 1
     - 1,150
     - 39 min 14 s
     - 34.9 GB
   * - 2
     - 1,149
     - 24 min 44 s
     - 35.5 GB

After pass 2 the violations were 345 metal spacings on M1 and 799 on M2, with 2 shorts on M2, all but a few of them left from pass 0::

  Viol/Layer          M1     M2     M3
  Metal Spacing      345    799      3
  Short                0      2      0

The run was stopped in pass 3, 1 h 58 min after its start, since at that rate the two rounds would not end within the session. No database was written.

The million violations are gone, but the router does not clear what it finds on its second visit of a routed database. Each of its passes visits the whole design and takes as long as a pass of the route stage, so the stage costs at least as much as the route stage itself, about three hours for each round. The same router on the same database with no edit, run to the end of its first pass, read the same classes in nearly the same number, so the edits add almost none of them::

  [INFO DRT-0199]   Number of violations = 1147.
  Viol/Layer          M1     M2     M3
  Metal Spacing      345    799      3
  [INFO DRT-0267] cpu time = 10:04:31, elapsed time = 00:44:18, memory = 26386.62 (MB), peak = 30564.57 (MB)

The route stage ended this database with no violation, and sign-off's DRC of run 2026-12-26-release is clean, so these are spacings that the router counts only on its second visit of a routed database.

The router's report of that pass (pass 1 of the same trial, 1 h 23 min in all, 1,147 violations) names the shapes. Every one is a metal spacing, 994 of them against VDD or VSS (287 on M1, 705 on M2), at cell pins beside the supply rails. Of the 561 signal nets that they name, 488 are clock nets, and 469 of those carry one of the tree builder's non-default rules (CTS_NDR_0 to CTS_NDR_244, which double the spacing on M1 to M3, 36 nm against 18 nm), out of 505 clock nets with such a rule in the design. The router's second visit holds those nets' pin access shapes to the doubled spacing from the rails, which its first routing did not. The next step is a tree built without the non-default rule, or the rule kept off M1 and M2, which changes the layout from the tree stage on and needs a routing of its own.

Supply mesh and routing time
----------------------------

The router's first pass on the global routes of run 2026-12-26-release was run once more with every supply shape above M5 removed from the database (26,542 wires and via arrays of the M8 and M9 mesh and of the stacks from M5 to M8), 15 threads, and stopped at half of its first pass:

.. list-table::
   :header-rows: 1

   * - First pass
     - route stage of run 2026-12-26-release
     - without the supply above M5
   * - 10%
     - 2:41
     - 1:54
   * - 30%
     - 5:47, 6,383 violations
     - 4:33, 6,319 violations
   * - 50%
     - 13:17, 21.3 GB
     - 10:54, 19.1 GB

The mesh and its via stacks take about a fifth of the router's time in the band, for the same violations. The mesh carries the top's supply, so this is a measure, not a fix. The rest of the time is the pin access in the band's densest logic (Open items of the README).

Steps side by side
------------------

By the stage times of run 2026-12-26-release, these steps of ``make signoff`` waited for others that they do not read:

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Time off the critical path
   * - top's synthesis (Yosys)
     - runs beside the partition's flow, from a ports view that ``make qmb-ports`` writes from the partition's synthesized netlist (``13230a1``)
     - about 6 min
   * - second check of the partition's chain before the top's synthesis
     - the top's flow in the chain takes the views as written (``QM_KEEP_VIEWS=1``, ``2fc1eef``)
     - about 2 min
   * - partition placement report
     - runs again only when the placed database or its script changed (``2fc1eef``)
     - about 40 s a call
   * - top placement figures, regions and picture
     - ``make qm-place-report`` on two threads beside the tree stage (``f50b06b``)
     - 7.5 min
   * - steps after the flow
     - three groups: the top's sign-off beside the database checks, then the IR sum beside the hand-off views, then flat timing beside the clock check (``13230a1``)
     - the database checks, about 7 min

The top's netlist written from the ports view equals that of run 2026-12-26-release byte for byte (``1_2_yosys.v`` and ``1_2_yosys.sdc``; Yosys alone took 6 min 48 s on one thread), so the layout of a chain does not change. With the Yosys frontend's own black box of the partition instead, the netlist was functionally the same but its module ports came in another order, which would have changed the layout, so that way was not taken. The step driver was run on a build without results and listed its four failed steps, then ended with an error.

The release chain took about 5 h 45 min to its last check. By its stage times these changes bring it to about 5 h 30 min; no chain has yet run with them.

Left open
---------

- The ECO stage's edits and their detailed routing still do not run to the end. The router's second visit of a routed database counts about 1,150 metal spacings on M1 and M2 that its passes do not clear, with or without the edits, at the pins of clock nets that carry the tree builder's doubled-spacing rule, beside the supply rails. The tree without that rule has not been tried.
- The stage would cost at least the route stage's time for each of its two rounds, so a forced ECO does not fit a chain within a working session. In the chain the stage reads the extracted routes first and stands down when nothing misses, as it did in run 2026-12-26-release.
- No chain has run with the steps side by side; the time saved is read from the stage times of run 2026-12-26-release.
- The supply mesh's share of the routing time was read at half of one pass, not over a whole routing.

No trial wrote a layout. Every one of them ran on the layout of run 2026-12-26-release:

.. image:: 2026-12-26-release-small.png
