Clean chain, 2026-12-27
=======================

``make signoff SIGNOFF_FLAGS=--release`` started at 08:13:40 UTC in the repository's checkout at commit ``1fd6c9c``, with a clean tree and ``build/`` a link to a new, empty folder. It is the first chain that ran to its end as one command, with no step by hand: the partition's flow and release sign-off, the top's flow against the partition's views, the ECO stage, the top's release sign-off, the hand-off views and every check across the levels.

Two trials ran beside it in its first two hours, on a copy of the build of run 2026-12-26-release (runs/2026-12-27-eco-ndr.rst): a router pass on 4 threads from 08:16 to 08:52, beside the partition's flow, and a forced ECO on 6 threads from 08:55 to 09:57, beside the top's placement, tree and global routing and the first five minutes of its detailed routing. A report of the partition's port slacks in ``sta`` (one thread, under a minute) ran beside it too. Nothing else ran on the machine.

Stages
------

Wall time on the build machine (15 cores), from the logs' times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - partition, synthesis to the tree
     - 08:13 to 08:29, 16 min
     -
   * - top, synthesis, beside the partition
     - 08:16 to 08:21, 5 min
     - from the ports view of the partition's synthesis
   * - partition, global routing and scan port step
     - 08:29 to 08:35, 6 min
     -
   * - partition, detailed routing on 15 threads
     - 08:35 to 09:03, 28 min
     - 4,418, 582, 411, 2 and 0 violations after passes 0 to 4
   * - partition, fill, final report, GDS and views
     - 09:03 to 09:11, 8 min
     -
   * - partition, release sign-off on 4 cores, beside the top's flow
     - to 09:30
     - SIGNOFF PASS qmb, 29 checks
   * - top, floorplan and grid
     - 09:11 to 09:13, 2 min
     -
   * - top, placement with repair
     - 09:13 to 09:27, 14 min
     - reports and picture beside the tree stage, to 09:33
   * - top, clock tree with the sink step, leaf splits, trunk and reorder
     - 09:27 to 09:34, 7 min
     - 3 registers moved, 7 leaves split
   * - top, global routing and scan port step
     - 09:34 to 09:52, 18 min
     -
   * - top, detailed routing on 15 threads
     - 09:52 to 12:29, 2 h 35 min
     - 26,658, 5,174, 4,443, 193, 3 and 0 violations after passes 0 to 5; 615,401 um of wire
   * - top, fill and ECO stage
     - 12:29 to 12:34, 5 min
     - ``eco before: setup 21.45 ps, hold 8.19 ps (func), hold 4.98 ps (test ports free), 0 slew and cap violators, 0 clock pins over 60 ps at typical, 0 routing violations, 0 chain inputs without a port buffer``; the stage stood down
   * - top, final stage (report, GDS merge)
     - 12:34 to 12:40, 6 min
     -
   * - checks that read only the databases (SLVT, utilization, bus plan, scan shift, reset simulation, bumps), beside the top's sign-off
     - 12:40 to 12:46, 6 min
     - all pass
   * - top's release sign-off, 11 cores
     - 12:40 to 13:16, 36 min
     - SIGNOFF PASS qm, 30 checks
   * - IR sum beside the hand-off views
     - 13:16 to 13:21, 5 min
     - pass, 24 views with their manifest
   * - flat timing beside the clock check
     - 13:21 to 13:24, 3 min
     - both pass

The chain ended at 13:24:01 with exit status 0, 5 h 10 min 20 s after its start. Its largest process took 31.6 GB (the top's detailed routing).

Verdicts
--------

::

  SIGNOFF PASS qmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ran with ``--release``, so each compared its figures with ``runs/signoff.csv`` (``record`` passed at both levels). The figures line of each level is the same as that of run 2026-12-26-release, item for item (top setup +21.4 ps at SS, hold +6.2 ps at FF, 615,401 um of wire, 196.82 mW; partition +105.4 ps and +5.9 ps).

Across the levels::

  func   SS          0.021      0.000      0.033      0.000  ok
  func   FF          0.328      0.000      0.006      0.000  ok
  shift  SS          0.128      0.000      0.026      0.000  ok
  shift  FF          0.465      0.000      0.006      0.000  ok
  flat timing: PASS
  qm         7595 sinks  0.410 to 0.466, spread 0.056
  u_qmb0     1963 sinks  0.446 to 0.492, spread 0.046
  flat clocks: PASS
  VDD        0.187     1.674     1.860  ok
  VSS        0.200     1.575     1.775  ok
  ir_sum: PASS

SLVT share (14.0% over the design), utilization, bus plan, scan shift (5 chains in 5 runs, 0 wrong bits), the four-state reset simulation and the bumps check passed as well.

Same layout
-----------

The router read the same violations after every pass as in run 2026-12-26-release, at both levels, and ended with the same wire length. ``strmcmp`` finds the GDS of both levels equal to that run's. Of the 24 hand-off views, the netlists, LEF and Liberty have the same sha256 sums, and the SPEF files differ only in their ``*DATE`` line. The layout picture is the same file as that run's placement picture:

.. image:: 2026-12-27-chain.png

Left open
---------

- The chain took 5 h 10 min against about five hours, and the top's detailed routing is 2 h 35 min of it against about an hour (rows ``chain_time`` and ``route_time`` in ``signoff/pending``). The routing was 15 minutes shorter than in run 2026-12-26-release for the same result. The cause of that difference was not looked into.
- The trials beside the first two hours took 4 and 6 threads while the partition's routing and the top's placement, tree and global routing ran, so the stages before 09:57 were a little slower than alone.
- The ECO stage stood down, as nothing missed. Its edits have not run inside a chain.
- Hold stays thin: +6.2 ps at the top in shift, +5.9 ps in the partition and +6 ps in flat timing, all at FF.
