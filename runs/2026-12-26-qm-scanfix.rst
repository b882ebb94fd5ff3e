QM scan-out net renamed, 2026-12-26
===================================

``make signoff`` ran again in the repository's build folder at commit ``4c3b66b``, after run 2026-12-26-qm-make. The tree stage's script had changed (``16222c6``), so make kept the partition, the top's synthesis, floorplan and placement, and rebuilt the top from the tree stage on. The build folder was not empty, so this is not the clean run that release 1.0 needs.

Cause and fix
-------------

In run 2026-12-26-qm-make the tree stage's scan reordering moved the port ``scan_out[0]`` to the new last flop of chain 0 and left the old net, still named ``scan_out[0]``, on the path to ``egr_cell[0]``. The written netlist then declared a wire of the port's name beside the port, and sign-off's ``structure``, ``equiv`` and ``rtl`` failed, as did the flat checks and chain 0 of the scan shift. ``flow/qm/scan_reorder.tcl`` now renames that net::

  scan reorder: the port's old net is renamed scan_reorder_old_scan_out_0
  scan reorder: 7590 flops of chain 0 on 792 leaves, links across leaves 5648 before and 791 after

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - partition stages, views and sign-off beside the top
     - 7 min, sign-off 12 min beside
     - kept; SIGNOFF PASS, 29 checks
   * - clock tree with the leaf step, trunk and reorder
     - 7 min
     - 7 leaves split, the same as in run 2026-12-26-qm-make
   * - global routing and scan port step
     - 25 min
     - no overflow; 5 chain input buffers
   * - detailed routing, 15 threads
     - 3 h 25 min
     - 26,428, 5,094, 4,400, 155 and 0 violations after passes 0 to 4, the counts of run 2026-12-26-qm-make
   * - fill and final stage
     - 9 min
     -
   * - top sign-off
     - 40 min
     - below
   * - hand-off views and checks across the levels
     - about 25 min
     - below

Detailed routing took 3 h 25 min against 2 h 47 min in run 2026-12-26-qm-make for the same result, because trials of the partition's routing, the ECO stage and global routing ran beside it (runs/2026-12-26-chain.rst); pass 0 alone took 50.7 min against 41.3 min. The layout is the layout of run 2026-12-26-qm-make with the renamed net: every figure of the top's sign-off equals that run's.

Sign-off
--------

The sign-off that ``make signoff`` ran::

  FAIL  structure    7 of 8 items passed, 183 s
          fail pending/*: nothing fails under the pending row qm:structure: remove the row
  FAIL  equiv        6 of 7 items passed, 510 s
          fail pending/*: nothing fails under the pending row qm:equiv: remove the row
  FAIL  rtl          7 of 8 items passed, 1328 s
          fail pending/*: nothing fails under the pending row qm:rtl: remove the row
  PASS  drc          3 of 3 items passed, 2366 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL qm (not signed off): 27 passed; failed: equiv, rtl, structure; not applicable: frozen, antenna, rebuilt, faults

``structure``, ``equiv`` and ``rtl`` now pass on every item, and fail only on their pending rows, which are removed. The whole sign-off then ran again on the same build with ``--out build/signoff_qm_pass`` (19:17 to 19:55)::

  PASS  rtl          7 of 7 items passed, 1058 s
  PASS  drc          3 of 3 items passed, 2258 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS qm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the partition's SIGNOFF PASS (29 checks) in the same ``make signoff``, both levels pass their sign-off on this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - func setup at SS, hold at FF
     - +37.8 ps, +7.9 ps
   * - shift setup at SS, hold at FF
     - +90.6 ps, +6.3 ps
   * - clock-pin slew at TT
     - 51.5 ps, no pin over 60 ps
   * - port skew of the ``clk`` port registers at SS
     - 52.5 ps (at most 53.35)
   * - router violations, DRC, LVS
     - 0, 0, clean
   * - IR drop, top (VDD, VSS)
     - 1.674%, 1.575%
   * - cells at synthesis, placed, cell area, wire length
     - 57,448, 59,026, 8,472.2 um2, 614,862 um

Checks across the levels
------------------------

``make handoff`` wrote its views, and the flat checks read them::

  mode   corner  setup WNS        TNS   hold WNS        TNS  (ns)
  func   SS          0.038      0.000      0.032      0.000  ok
  func   FF          0.330      0.000      0.008      0.000  ok
  shift  SS          0.091      0.000      0.026      0.000  ok
  shift  FF          0.456      0.000      0.006      0.000  ok
  flat timing: PASS

  SS (func), 15447 sinks, late insertion from core in ns:
    qm         7595 sinks  0.381 to 0.464, spread 0.084
    u_qmb0     1963 sinks  0.445 to 0.491, spread 0.046
    latest   0.491 at u_qmb0/u_link.g_macro[3].u_mem.u_macro/wclk
    earliest 0.381 at u_dequeue/req_queue[6]$_DFF_P_/CLK
    spread 0.110 over 0.1
  FF (func): 0.246 to 0.302, ok
  flat clocks: FAIL

The insertion stays under the 595 ps cap, but the spread over both levels is 110 ps at SS against 100 ps. Three of the top's registers lie more than 100 ps before the latest sink: ``u_dequeue/req_queue[6]`` (380.8 ps), ``u_victim/w_admit_unlink`` (382.0 ps) and ``g_station[0].u_station/part_lw_valid`` (388.0 ps); every other sink is within 100 ps of the partitions' latest SRAM clock (491 ps). The tree stage had read 410.5 to 497.4 ps on placement estimates, so the routed tree of the top came out earlier than its estimate at these leaves. On run 2026-12-26-qm-trunk, before the leaf step, the same check read 407 to 493 ps (86 ps). A query of the final database shows why these three are early. Each hangs on a net of the tree's fourth level, beside the leaf buffers that the same net feeds:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock net, pins
     - Driver
   * - ``u_dequeue/req_queue[6]``
     - ``clknet_4_14__leaf_clk_regs``, 15
     - ``clkbuf_4_14__f_clk_regs`` (BUFx8), fed by ``clkbuf_3_7_0_clk_regs``
   * - ``u_victim/w_admit_unlink``
     - ``clknet_4_1__leaf_clk_regs``, 10
     - ``clkbuf_4_1__f_clk_regs`` (BUFx8), fed by ``clkbuf_3_0_0_clk_regs``
   * - ``g_station[0].u_station/part_lw_valid``
     - ``clknet_4_10__leaf_clk_regs``, 13
     - ``clkbuf_4_10__f_clk_regs`` (BUFx8), fed by ``clkbuf_3_5_0_clk_regs``

The same register of the other three stations hangs on a leaf buffer (``clkbuf_leaf_87``, ``clkbuf_leaf_203``, ``clkbuf_leaf_170``) fed from such a fourth-level net, so these three registers have one buffer fewer from the clock than their neighbours. The cause lies in the tree's structure, not in the routing: a register must not share a net with the leaf buffers of the tree.

The other checks across the levels pass: ``make signoff-ir`` (1.860% on VDD and 1.775% on VSS over both levels), ``make signoff-slvt`` (qm 19.8%, 14.0% over the design), ``make signoff-utilization`` (qm 65.9%, channels 11.688 um), ``make signoff-bus-plan``, ``make scan-shift`` (every chain at its length and inverting, no wrong bit in five runs, chain 0 at 7,675 flops), ``make reset-xsim`` (400 ``clk`` and 42 ``pclk`` cycles, 0 unknown) and ``make qm-bumps-check``.

Left open
---------

- The clock spread across the levels, 110 ps at SS against 100 ps, on three registers of the top; pending row ``clock_tree``.
- The time of detailed routing, and with it that of the whole chain (runs/2026-12-26-chain.rst).
- This run started from a build folder that held the earlier stages, so it is not a release run.

.. image:: 2026-12-26-qm-scanfix.png
