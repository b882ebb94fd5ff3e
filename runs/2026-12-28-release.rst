Release run after the free-pointer supply repair, 2026-12-28
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran at 15:45:14 from an empty build folder in the project's own checkout, with the stage inputs of commit ``e393895`` (the RTL, flow and constraints of ``05b4cbc``, the sign-off bench cut to 12 runs, and the floorplan check that holds the frozen outline). The top's figures in ``runs/signoff.csv`` were renewed at ``49e2329`` by a record run of its own on the layout of run 2026-12-28-supply while this run built the partition, before either level's sign-off read them. The landing test, ``make sim`` and the bus and port slack reports ran beside the first two hours at lower priority.

Result
------

Both levels pass their release sign-off, and every check across the levels passes::

  SIGNOFF PASS qmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make signoff: every level and script passed

The layout is the one of run 2026-12-28-supply. ``strmcmp`` finds the final GDS of each level equal to that run's, and the routers' violation counts, the ECO stage's edits and every sign-off figure repeat. The differences from that run are the sign-off bench (12 runs), the renewed records and the wall times.

.. list-table::
   :header-rows: 1

   * - Step
     - run 2026-12-28-supply
     - this run
   * - partition, synthesis to final
     - 39 min
     - 40 min (15:45 to 16:25)
   * - partition detailed routing (5,105, 605, 471, 4, 2, 2, 0 violations)
     - 15 min 35 s
     - 16 min 16 s
   * - top, floorplan to global route
     - 27 min
     - 30 min (16:30 to 17:00)
   * - top detailed routing (29,300, 5,352, 4,965, 125, 5, 0 violations)
     - 1 h 28 min 21 s
     - 1 h 18 min 21 s
   * - ECO stage (10 buffers, setup -32.30 to +10.56 ps)
     - 51 min
     - 45 min
   * - top's sign-off
     - 25 min
     - 23 min
   * - start to last check
     - 4 h 21 min
     - 3 h 58 min

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - partition
     - top
   * - setup at SS, func
     - +131.7 ps
     - +10.6 ps
   * - hold at FF, func and shift
     - +11.2 ps
     - +7.0 ps, +6.3 ps
   * - cells at synthesis (sign-off's count), routed
     - 13,613, 15,870
     - 61,113, 63,380
   * - power on the workload run, TT
     - 42.0 mW
     - 198.6 mW
   * - static IR drop, VDD and VSS
     - 0.187%, 0.201%
     - 1.676%, 1.577%
   * - mutants caught, all and control
     - 26 of 30, 16 of 20
     - 27 of 30, 20 of 20
   * - line and branch coverage
     - 100%, 100%
     - 100%, 99.3%

Across the levels::

  func   SS          0.011      0.000      0.023      0.000  ok
  func   FF          0.327      0.000      0.007      0.000  ok
  shift  SS          0.090      0.000      0.012      0.000  ok
  shift  FF          0.468      0.000      0.006      0.000  ok
    qm         8648 sinks  0.404 to 0.499, spread 0.096
  VDD        0.187     1.676     1.862  ok
  VSS        0.201     1.577     1.778  ok
  design (4 x qmb)           126860    30581    78633    17646   13.9% ok
  qmb utilization 63.8% (start 54%)
  PASS: scan shift through 5 chains in 5 runs
  PASS: no control output unknown after reset

Open
----

- The top's detailed routing, 1 h 18 min, is still over the hour asked for. The run took 10 min less than run 2026-12-28-supply on the same layout and thread count, while the machine was less loaded.
- The clock spread across the levels is 96 ps against the limit of 100 ps.
- The ECO stage printed 257 routing violations after its DRT-1231 retry, as in run 2026-12-28-supply, where the count was found not to describe the database (runs/2026-12-28-supply.rst). Sign-off's ``routing``, ``drc`` and ``lvs`` pass.
- The pictures of this layout are those of run 2026-12-28-supply, since the placement is the same (the placement picture files are equal).
