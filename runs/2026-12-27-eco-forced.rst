Forced ECO to sign-off, 2026-12-27
==================================

The ECO stage had routed its first round of edits clean (runs/2026-12-27-eco-ndr.rst), but its second round, fill and final stage had not run after edits, and no sign-off had read an ECO's layout. This run takes a forced ECO through every one of them on the routed database of run 2026-12-27-chain, in a copy of that run's build folder, at commit ``96f3b97``. It ran beside the first three hours of run 2026-12-27-ndr-chain (its partition's flow, the top's placement, tree, global routing and the first hour of detailed routing), so its times are longer than on an idle machine.

Commands
--------

::

  make qm-final QM_ECO_FORCE=1 QM_ECO_THREADS=6 QM_KEEP_VIEWS=1 -o qm-route      14:18 to 15:46
  nice -n 19 signoff run -j 4 signoff/qm.toml --out build/signoff_qm_eco          15:52 to 17:24
  nice -n 19 make handoff signoff-flat-timing signoff-clock-tree signoff-ir \
    QM_SIGNOFF=build/signoff_qm_eco                                               17:25 to 17:37

ECO stage
---------

The gate read no miss, and the edits ran because they were forced::

  eco before: setup 21.45 ps, hold 8.19 ps (func), hold 4.98 ps (test ports free), 0 slew and cap violators,
    0 clock pins over 60 ps at typical, 0 routing violations, 0 chain inputs without a port buffer
  eco: misses: none, edits forced
  eco: non-default rule taken off 505 nets
  [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  eco round 1: 4 cells added, 8 nets to route again
  Took 3518 seconds: detailed_route ... -droute_end_iter 7
  eco round_1: setup 21.49 ps, hold 8.19 ps (func), hold 8.19 ps (test ports free), ...
  eco round 2: 0 cells added, 0 nets to route again
  eco round 2: no net to route again, the router is not run
  eco after: setup 21.49 ps, hold 8.19 ps (func), hold 8.19 ps (test ports free), 0 slew and cap violators,
    0 clock pins over 60 ps at typical, 0 routing violations, 0 chain inputs without a port buffer

The three buffers mend the slew of four nets that the stage's margin of 20% finds, and the hold buffer takes the worst hold with the test ports free (``u_apb/access_wdata[30]`` scan input) from 4.98 to 8.19 ps. The first round's routing gave 92, 3, 2 and 0 violations after passes 0 to 3, the same counts as in run 2026-12-27-eco-ndr, so the router repeats on 6 threads.

.. list-table::
   :header-rows: 1

   * - Pass of the first round
     - run 2026-12-27-eco-ndr, 6 threads
     - this run, 6 threads beside the chain
   * - 0
     - 92 violations, 21 min 34 s
     - 92 violations, 29 min 10 s
   * - 1
     - 3, 21 min 45 s
     - 3, 27 min 54 s
   * - 2
     - 2, 9 s
     - 2, 13 s
   * - 3
     - 0, 3 s
     - 0, 4 s

Round 2 took the path of ``8deec06`` for the first time and wrote its database without the router. The whole stage took 1 h 19 min, fill and the final stage 9 min, and the largest process 30.1 GB.

Sign-off of the ECO's layout
----------------------------

::

  PASS  routing      6 of 6 items passed, 1603 s
  PASS  drc          3 of 3 items passed, 5241 s
  PASS  lvs          7 of 7 items passed, 792 s
  PASS  slack        36 of 36 items passed, 756 s
  PASS  clocks       16 of 16 items passed, 1428 s
  figures: ... cell_area_um2=8473.8 wire_length_um=6.1542e+05 ... setup_slack_ns=0.021495 hold_slack_ns=0.008194 ...
  SIGNOFF PASS qm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - run 2026-12-27-chain (stood down)
     - this run (forced)
   * - worst setup slack
     - +21.4 ps
     - +21.5 ps
   * - worst hold slack over both modes
     - +6.2 ps
     - +8.2 ps
   * - cell area
     - 8,473.4 um2
     - 8,473.8 um2
   * - wire length
     - 615,401 um
     - 615,420 um
   * - DRC markers of the deck (classes of a stock block)
     - 58,794
     - 58,804 (6 more M4.S.5, 4 more V5.M6.AUX.2)
   * - flat timing, func SS setup and FF hold
     - +21 ps, +6 ps
     - +21 ps, +6 ps
   * - flat timing, shift SS setup and FF hold
     - +128 ps, +6 ps
     - +128 ps, +6 ps
   * - clock insertion across the levels at SS
     - 410 to 493 ps
     - 410 to 493 ps
   * - static IR drop, both levels added
     - 1.860% VDD, 1.775% VSS
     - 1.860% VDD, 1.775% VSS

The hand-off views were written from this layout (24 files) and the flat checks read them. An ECO's layout passes the top's sign-off and every check across the levels that reads the top. The partition is the one of run 2026-12-27-chain.

Left open
---------

- Pass 1 of the first round walked the whole die for 3 violations left by pass 0, as long as pass 0 itself. Passes 2 and 3 took seconds. An ECO round that leaves violations after its first pass therefore costs about an hour on 6 threads, and the router's settings for a first pass on a routed database were not tried.
- The checks that read only the databases (SLVT, utilization, bus plan, scan shift, reset simulation, bumps) were not run on this layout.
- The sign-off and checks ran at nice 19 beside a detailed routing, so their times are not those of an idle machine.

.. image:: 2026-12-27-eco-forced.png
