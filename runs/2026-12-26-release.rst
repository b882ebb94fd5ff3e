Release run, 2026-12-26
=======================

``make signoff SIGNOFF_FLAGS='--release --record'`` started at 20:28 UTC in the repository's checkout at commit ``c6f33f2``, with ``build/`` a link to a new, empty folder, and nothing else on the machine but the steps named below. Commit ``c6f33f2`` adds to ``3be06d7`` the clock tree stage's step for registers beside tree buffers (below).

Sign-off flags
--------------

``signoff`` refuses ``--record`` beside ``--release``. The partition's run inside the chain ended at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and must not write them. ``make signoff`` now takes ``SIGNOFF_FLAGS=--release`` for a release and stops before it runs anything when both flags are given (``31981e3``), which changes no stage of the flow. In this chain the partition's release run was started by hand at 22:05 beside the top's flow, with the command that the corrected step runs (``signoff run -j 4 --release signoff/qmb.toml``, its log where the chain reads it), and the top's release run by hand once the chain's own run of it had stopped (``signoff run -j 11 --release signoff/qm.toml``, 01:33 to 02:11). The hand-off views, flat timing and the clock check ran by their make targets beside it, since they read the netlist and parasitics that the sign-off writes in its first minutes, and ``make signoff-ir`` after it.

Clock sinks beside tree buffers
-------------------------------

Run 2026-12-26-qm-scanfix read a spread of 110 ps across the levels at SS on three top registers that hung on fourth-level tree nets beside the leaf buffers those nets feed. The tree stage (``flow/qm/clock_leaves.tcl``) now moves each register on a net that also feeds a buffer, an inverter or a clock gate to the nearest leaf buffer of that net, and stops the flow on a register that it cannot move. In this run::

  clock sinks: u_dequeue/req_queue\[6\]$_DFF_P_ from clknet_4_14__leaf_clk_regs to leaf clknet_leaf_103_clk_regs (BUFx8_ASAP7_75t_L) 6.3 um away
  clock sinks: g_station\[0\].u_station/part_lw_valid$_SDFF_PP0_ from clknet_4_10__leaf_clk_regs to leaf clknet_leaf_26_clk_regs (BUFx8_ASAP7_75t_L) 28.0 um away
  clock sinks: u_victim/w_admit_unlink$_DFF_P_ from clknet_4_1__leaf_clk_regs to leaf clknet_leaf_17_clk_regs (BUFx8_ASAP7_75t_L) 4.2 um away
  clock sinks: 3 registers moved from nets beside tree buffers to a leaf, 0 left
  clock sinks: 0 registers beside tree cells after the splits
  clock trunk final: top 437.1 to 497.4 ps (median 468.9), partitions' flops 441.8 to 497.4 ps, both levels 437.1 to 497.4 ps, spread 60.3 ps

The step moved the same three registers that were early in run 2026-12-26-qm-scanfix. On placement parasitics the tree stage read both levels at 437.1 to 497.4 ps at SS, against 410.5 to 497.4 ps (87.0 ps) in run 2026-12-26-qm-make, with setup +11.85 ps and hold +14.12 ps as before. The same stage on run 2026-12-26-qm-scanfix's placement, in a separate worktree before this run, gave the same lines.

Stages
------

Wall time on the build machine (15 cores). The partition's release sign-off ran beside the top's flow from 22:05 to 22:33.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - partition, synthesis to the tree
     - 20:28 to 20:45, 17 min
     -
   * - partition, global routing and scan port step
     - 20:45 to 20:50, 5 min
     -
   * - partition, detailed routing on 15 threads
     - 20:50 to 21:16, 26 min
     - 4,418, 582, 411, 2 and 0 violations after passes 0 to 4
   * - partition, fill, final report, GDS and views
     - 21:16 to 21:25, 9 min
     - views equal to those of run 2026-12-26-qmb-chain
   * - top, synthesis
     - 21:25 to 21:34, 9 min
     -
   * - top, floorplan and grid
     - 21:34 to 21:36, 2 min
     -
   * - top, placement with repair, reports and picture
     - 21:36 to 21:58, 22 min
     -
   * - top, clock tree with the sink step, leaf splits, trunk and reorder
     - 21:58 to 22:07, 9 min
     - 3 registers moved, 7 leaves split; setup +11.85 ps, hold +14.12 ps
   * - top, global routing and scan port step
     - 22:07 to 22:31, 24 min
     - no overflow (M2 37.7%, M3 39.2%); setup +50.8 ps, hold +14.5 ps on global routes
   * - top, detailed routing on 15 threads
     - 22:31 to 01:21, 2 h 50 min
     - 26,658, 5,174, 4,443, 193, 3 and 0 violations after passes 0 to 5; 615,401 um of wire
   * - top, fill and ECO stage
     - 01:21 to 01:26, 5 min
     - ``eco before: setup 21.45 ps, hold 8.19 ps (func), hold 4.98 ps (test ports free), 0 slew and cap violators, 0 clock pins over 60 ps at typical, 0 routing violations, 0 chain inputs without a port buffer``; the stage stood down
   * - top, final stage (report, GDS merge)
     - 01:26 to 01:33, 7 min
     -
   * - checks that read only the databases (SLVT, utilization, bus plan, scan shift, reset simulation, bumps)
     - 01:33 to 01:40, 7 min
     - all pass
   * - top's release sign-off, 11 cores
     - 01:33 to 02:11, 38 min
     - SIGNOFF PASS, 30 checks
   * - hand-off views, flat timing and clock tree, 4 threads beside the top's sign-off
     - 01:41 to 01:53, 12 min; IR sum at 02:14
     - 24 views; flat timing, clock tree and IR sum pass

``make signoff`` itself ran from 20:28:22 to 01:40:14 (5 h 12 min) and ended with ``make signoff: failed: signoff-qm handoff signoff-flat-timing signoff-clock-tree signoff-ir``: the top's run had stopped on the flags, and the hand-off views, the flat checks and the IR sum read that run's netlist, parasitics and report. With the top's sign-off and those steps, the chain would have taken about 5 h 45 min from its start to the IR sum (20:28 to 02:14).

The partition
-------------

The partition's routed layout (``6_final.def``) and its four views (LEF, slow, fast and typical Liberty) have the same sha256 sums as those of run 2026-12-26-qmb-chain kept in the previous build, so the clean rebuild gives the same partition. Its detailed routing took 26 minutes on 15 threads with nothing beside it (4,418, 582, 411, 2 and 0 violations after passes 0 to 4). The release run::

  PASS  record       18 of 18 items passed, 0 s
  figures: bench_enqueue_per_kcycle=1000 bench_unlink_per_kcycle=1000 bench_admission_cycles=12 bench_unlink_cycles=10 synth_cells=11800 die_area_um2=6390.2 core_area_um2=6034.6 cell_area_um2=1895.4 wire_length_um=75807 power_mw=41.732 period_ns=1.067 setup_slack_ns=0.10541 hold_slack_ns=0.005913 timed_endpoints=9794 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS qmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed on every check, with setup +105.4 ps at SS and hold +5.9 ps at FF, the figures of run 2026-12-26-qmb-chain.

The top
-------

The top's release run::

  PASS  clocks       16 of 16 items passed, 682 s
  PASS  lvs          7 of 7 items passed, 851 s
  PASS  mutants      2 of 2 items passed, 1884 s
  PASS  drc          3 of 3 items passed, 2259 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS qm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2026-12-26-qm-scanfix
     - This run
   * - func setup at SS, hold at FF
     - +37.8 ps, +7.9 ps
     - +21.4 ps, +8.2 ps
   * - shift setup at SS, hold at FF
     - +90.6 ps, +6.3 ps
     - +127.5 ps, +6.2 ps
   * - clock-pin slew at TT
     - 51.5 ps
     - 54.2 ps
   * - spread of the ``clk`` port registers about their mean at SS (limit 53.35 ps)
     - 52.5 ps
     - 20.2 ps
   * - mean clock arrival at the ``clk`` port registers, SS
     - 409.7 ps
     - 410.6 ps
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - IR drop, top (VDD, VSS)
     - 1.674%, 1.575%
     - 1.674%, 1.575%
   * - cells placed, cell area, wire length
     - 59,026, 8,472.2 um2, 614,862 um
     - 59,062, 8,473.4 um2, 615,402 um

Functional setup at SS lost 16 ps against run 2026-12-26-qm-scanfix (worst path ``u_admit/admit_queue[2]`` to ``u_victim/admit_count[2]`` in flat timing) and stays inside the record's 2% of the period. The spread of the port registers about their mean fell from 52.5 to 20.2 ps, since the early registers were among them.

Checks across the levels
------------------------

``make signoff-flat-timing`` and ``make signoff-clock-tree`` on the hand-off views::

  mode   corner  setup WNS        TNS   hold WNS        TNS  (ns)
  func   SS          0.021      0.000      0.033      0.000  ok
  func   FF          0.328      0.000      0.006      0.000  ok
  shift  SS          0.128      0.000      0.026      0.000  ok
  shift  FF          0.465      0.000      0.006      0.000  ok
  flat timing: PASS

  SS (func), 15447 sinks, late insertion from core in ns:
    qm         7595 sinks  0.410 to 0.466, spread 0.056
    u_qmb0     1963 sinks  0.446 to 0.492, spread 0.046
    latest   0.493 at u_qmb2/u_link.g_macro[3].u_mem.u_macro/wclk
    earliest 0.410 at u_dequeue/busy[29]$_SDFFE_PP0P_/CLK
  FF (func): 0.260 to 0.303
  flat clocks: PASS

The spread across the levels is 83 ps at SS, against 110 ps in run 2026-12-26-qm-scanfix. The earliest sink is now a register under a leaf buffer, as are the three that the tree stage moved.

``make signoff-ir`` reads 1.860% on VDD and 1.775% on VSS over both levels. ``make signoff-slvt`` (qm 19.8%, 14.0% over the design), ``make signoff-utilization`` (qm 65.9%, channels 11.688 um), ``make signoff-bus-plan``, ``make scan-shift`` (every chain at its length and inverting, no wrong bit in five runs), ``make reset-xsim`` (400 ``clk`` and 42 ``pclk`` cycles, 0 unknown) and ``make qm-bumps-check`` pass, the first six inside the chain.

Hand-off views
--------------

``make handoff`` wrote the 24 views of the hand-off list and ``manifest.tsv`` with their sizes and sha256 sums, among them::

  qm/qm.gds                 134201318  cf2d941a438cf079
  qmb/qmb.gds                19841156  b382ba44b134f986
  qm/qm_flat.v               12238372  04c0f3ff54adfc92
  qm/qm.lef                     51299  8077a9caffd4e1c8
  qmb/qmb.lef                   64492  30af073c2e3a73af

The GDS check found the four partition copies in the top's GDS with the partition's polygons, and the flat netlist linked in OpenSTA with 115,237 leaf cells and 27 macros.

Left open
---------

- ``make signoff`` did not run as one command to the end (above). The stages of the flow ran once each from the empty build, and the sign-off runs and the checks that read them were run by the same commands by hand.
- The chain took about 5 h 45 min, against about five hours, and the top's detailed routing 2 h 50 min against about an hour.
- The ECO stage stood down, so its edits and their detailed routing have still not run to the end.
- Hold at FF is +8.2 ps in func and +6.2 ps in shift at the top, and +6 ps in flat timing.

.. image:: 2026-12-26-release.png
