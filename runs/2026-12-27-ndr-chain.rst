Routing without the tree's spacing rule, 2026-12-27
===================================================

The top's detailed routing took 2 h 35 min in run 2026-12-27-chain against about an hour. Run 2026-12-27-eco-ndr had shown that the router's second visit of a routed top meets the tree builder's non-default rule (double spacing, 505 clock nets) at clock pins beside the supply rails, and that without it the same pass is both clean and faster. Commit ``29a23e5`` takes the rule off every net before the route stage's detailed routing (``flow/qm/drt_pre.tcl``, a ``PRE_DETAIL_ROUTE_TCL`` hook); global routing still reserves the rule's room. This is the fourth attempt at the hour.

``make signoff SIGNOFF_FLAGS=--release`` ran at 14:17:30 from an empty build folder, in a worktree of the repository at ``29a23e5`` with a clean tree. The forced ECO of run 2026-12-27-eco-forced ran beside its first three hours (6 threads during the partition's routing, then the top's sign-off at nice 19 during this run's detailed routing).

Result
------

The routing met the hour and the chain met its five hours, but the flat timing check failed on hold at FF, so the change was taken back out (``git revert``) and the route stage routes with the rule again.

::

  drt_pre: non-default rule taken off 505 nets
  [INFO DRT-0267] cpu time = 11:39:22, elapsed time = 01:08:15, memory = 23291.56 (MB), peak = 29285.50 (MB)
  eco before: setup 20.84 ps, hold 2.04 ps (func), hold 2.04 ps (test ports free), 0 slew and cap violators,
    0 clock pins over 60 ps at typical, 0 routing violations, 0 chain inputs without a port buffer
  SIGNOFF PASS qmb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  func   FF          0.331      0.000     -0.006     -0.032  negative slack
              hold   u_qmb0/u_walker.ur_next[0]$_DFF_P_/QN to g_station[0].u_station/ur_next[0]$_DFF_P_/D
  shift  FF          0.461      0.000     -0.006     -0.032  negative slack
  flat timing: FAIL
  Exit status: 2

Both sign-off runs read ``lock`` as not applicable, because a worktree outside the project's own folder has no locked limits beside it to compare. The limit files are the same as at ``96f3b97``, where ``lock`` passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 2026-12-27-chain (with the rule)
     - this run (rule off before detailed routing)
   * - top detailed routing, 15 threads
     - 2 h 34 min 43 s, 35 h 05 min of CPU
     - 1 h 08 min 15 s, 11 h 39 min of CPU
   * - violations after passes 0 to 5
     - 26,658, 5,174, 4,443, 193, 3, 0
     - 23,953, 4,591, 4,003, 127, 2, 0
   * - wall time of passes 0 to 3
     - 35:20, 46:58, 39:09, 27:01
     - 20:05, 23:49, 15:55, 7:24
   * - peak memory of the routing
     - 30.8 GB
     - 29.3 GB
   * - wire length
     - 615,401 um
     - 614,440 um
   * - whole chain, start to last check
     - 5 h 10 min
     - 4 h 14 min (partition flow 1 h 17 min beside the forced ECO)
   * - top setup (SS) and hold (FF), sign-off
     - +21.4 ps, +6.2 ps
     - +20.8 ps, +2.0 ps
   * - top clock insertion at SS
     - 410 to 466 ps
     - 438 to 503 ps
   * - partition clock insertion at SS, across the levels
     - 445 to 493 ps
     - 454 to 501 ps
   * - flat hold at FF, func and shift
     - +6 ps
     - -6 ps (TNS -32 ps)

In pass 0 the rule's removal took most from M4 and M5 (M4 end-of-line keep-outs 900 to 545, M4 spacings 651 to 196, M4 shorts 555 to 274), and the CPU time of every pass fell by more than half. The rule thus costs the router time on clock nets at every layer, not only at the pins.

Cause of the hold miss
----------------------

Without the doubled spacing the clock wires couple more to their neighbours. The top's own sinks arrived 28 to 37 ps later at SS, the partitions' sinks, whose clock is mostly inside the partition and routed there with the rule, only 8 to 9 ps later. The station registers that capture partition outputs are top sinks, so their hold against the partition's registers lost about 12 ps::

  flat, func FF:   launch u_qmb0/u_walker.ur_next[0] clock 0.26 ns, capture g_station[0].u_station/ur_next[0] clock 0.31 ns,
                   slack -0.006 ns

The top's own timing did not see it. On the same layout, with the partition's fast view, OpenSTA reads that path at +14.4 ps (``report_checks -path_delay min``, sign-off's libraries, SPEF and constraints)::

  129.7007 ^ u_qmb0/clk (qmb)
  323.9892 v u_qmb0/ur_next[0] (qmb)
            14.4268   slack (MET)

The view gives 194.3 ps from the partition's clock pin to ``ur_next[0]`` at FF. The same path thus reads 20 ps more hold slack at the top with the views than flat, and the ECO gate, which reads the top with the views, stood down at +2.04 ps. How the 20 ps divide between the view's arc and the clock reconvergence credit was not read, since the flat check prints the path to 10 ps. On the layout of run 2026-12-27-chain, the release layout, the same probe reads the path at +25.9 ps and flat timing at +6 ps, the same 20 ps. The fast view has one arc from ``clk`` to each output, 200.5 ps for ``ur_next[0]`` at the smallest load, and the top uses it for both setup and hold. The partition's own timing at FF, on its routed database and extracted parasitics with the constraints that the views are written from, gives that path three ways::

  min, early derate 0.95     182.0734 ^ ur_next[0] (out)
  max, late derate 1.05      209.1436 v ur_next[0] (out)
  max, no derate             200.2408 v ur_next[0] (out)

The view's arc is the latest path without derates, while a hold check needs the earliest path with the early derate, 18 ps less. The top applies its early derate of 0.95 to the view's arc (194.3 ps at its load), and the flat path takes about 175 ps from the partition's clock pin to the station's input, which is the 20 ps that the top's hold reads too high on this output.

Over all 86 registered outputs of the partition, at the load of the views' constraints (10 fF), the fast view's arc exceeds the partition's earliest path with the early derate by 19 to 40 ps (median 28 ps, the most on ``fp_cell[9]`` and ``fp_cell[1]``). The top's derate takes about 10 ps of that back, so the top's hold on partition outputs reads some 10 to 30 ps too high.

What follows
------------

- The rule stays in the route stage, and ``route_time`` stays in ``signoff/pending`` with this figure and cause.
- A fifth attempt needs the hold of the partition outputs repaired with the views' error in mind, for example hold repair at the top with a margin of at least the 20 ps measured here on the station inputs, or partition views whose hold arcs match the flat path, and then routing without the rule. The error has been read on ``ur_next[0]`` of ``u_qmb0`` only.
- The partition's routing read the same violations per pass as in run 2026-12-27-chain (4,418, 582, 411, 2, 0), and its sign-off the same figures. Its GDS and SPEF were not compared with that run's.

The picture shows the placement, which the change does not reach:

.. image:: 2026-12-27-ndr-chain.png
