QM to GDS with the denser supply mesh, the partition keep-out and the route-stage repairs, 2026-12-25
=====================================================================================================

``make qm-final QM_KEEP_VIEWS=1`` rebuilt the top from synthesis against the views of the partition's run 5, after the first whole sign-off run of the top (run 2026-12-25-qm-gds) had failed on routing, IR drop, DRC, LVS, slack, slew and levels. The changes, each against the report line that called for it:

.. list-table::
   :header-rows: 1

   * - Miss in run 2026-12-25-qm-gds
     - Change
   * - ``drc``: 28,841 of ``V6.S.1-2-3`` and 443 of ``M6.W.2`` in the supply grid
     - the via stacks from M5 to M8 (top grid and partition grid) have seven rows of cuts at an 80 nm pitch (``flow/qm/pdn.tcl``); on this run's floorplan V6 cuts stand 48 nm apart and the M6 pads are 0.534 um tall, against 34 nm and 1.57 um before
   * - ``ir``: 7.46% on VDD at ``u_qmb1``, 6.07% on VSS
     - M8 and M9 straps at 5.4 um a net with 1.1 um spacing (``M8.S.8`` wants 1 um next to wide straps), feed points one strap width apart along each strap under a pad (``flow/qm/bumps.tcl``), and the partition's supply straps written as 5.4 um segments in its abstract (``flow/common/supply_pin_segments.py``)
   * - bus plan: top wires on M2 to M5 up to 0.6 um inside the partitions
     - a routing obstruction on M1 to M5 over each partition's outline, except the 0.084 um strip of its pins (``flow/qm/partition_keepout.tcl``, after the grid)
   * - ``slack``: shift setup -0.41 ns from ``rst_n`` on 4,752 flops
     - the resets' input delay counts from the clock edge, not from the mean clock arrival, so the 1 ns bound is the flight from the pin (both top SDCs); the timing checks on the old layout then pass in shift
   * - ``slack``: shift hold -25.2 ps at ``scan_in[0]``; ``electrical``: no buffer on ``scan_in[0..4]``
     - the scan port step buffers every chain input next to its pin, and repairs once more with the test ports free and the shift mode's minimum input delays (``flow/qm/test_delays.sdc``)
   * - ``slack``: func setup -44.6 ps where global routing read +11.2 ps
     - the scan port step repairs setup with a 50 ps margin (``ROUTE_SETUP_MARGIN``)
   * - ``electrical``: 55 pins up to 453 ps against 320 ps
     - the same step repairs slew with 30% margin and capacitance with 20%
   * - ``routing``: 241 violations after pass 3
     - detailed routing runs to pass 7
   * - flat clock check (on the old layout, once it could read the SPEF): top 401 to 484 ps, partitions 456 to 510 ps, spread 109 ps at SS
     - the clock balance aims the top's sinks 30 ps after the partitions' flops (``CLOCK_BALANCE_OFFSET_PS``)

.. image:: 2026-12-25-qm-grid.png

Supply grid trial
-----------------

The grid was judged before the run on the routed database of run 2026-12-25-qm-gds, with its supply wires removed and the grid rebuilt, the sign-off run's instance power (41.7 mW a partition, the SRAMs with their 1.2 and 3.5 mW added) and sign-off's layer resistances (M8 and M9 at 0.401 ohm a square), fed at the bump points. The scripts of this trial are not in the repository.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop
     - Where
   * - old grid, old feed points (sign-off read 7.46%)
     - 7.28%
     - middle of ``u_qmb1``
   * - mesh at 5.4 um, feed points along the pads
     - 3.91%
     - middle of ``u_qmb1``
   * - the same, partition supply pins in segments
     - 1.65%
     - ``u_head``

The grid analysis draws a block's current at the centre of each of its pin shapes. The partition's supply pins are its M5 straps, each one shape 105.8 um long, so its whole 41.7 mW entered the mesh on one line across the partition's middle, 18 to 26 um from the nearest row of VDD bumps, and the voltage file showed 2.5 to 3.6 mA in the M5 strap segment from each strap's middle to its nearest stack. The partition's cells draw their current from rails that meet the straps every 0.54 um. With the straps written as 20 segments each, the current enters along the whole strap. The segments are the same metal, so the layout does not change.

Placement, clock tree and global routing
----------------------------------------

Placement is as in run 2026-12-25-qm-gds (56,518 cells against 56,480, 660 flops pulled into the band, band at 44.5%, WNS +3.0 ps, utilization 65.2%).

The clock balance removed one delay stage from each chain, where the previous run removed two, and then put delay buffers ahead of three partition clock pins::

  clock balance: top median 530.4 ps against 461.5 ps and 30.0 ps of offset, 1 stages of 30.5 ps to remove
  clock balance end: top 7593 sinks 448.5 to 557.1 ps, median 506.6 ps
  clock balance end: both levels 448.5 to 557.1 ps, spread 108.6 ps
  [INFO RSZ-0032] Inserted 2008 hold buffers.
  worst slack max 12.37
  worst slack min 14.93

The top's own tree came out wider than in the previous run (476.9 to 581.2 ps before the balance, against 476.7 to 556.6 ps), so the spread at this stage is 108.6 ps, against 84.2 ps before. The figure that counts is the flat one after routing (below).

The scan port step buffered the five chain inputs, added 309 buffers to the scan enable, and repaired on its routes::

  scan_ports: 5 input port buffers
  [INFO RSZ-0034] Found 110 slew violations.
  [INFO RSZ-0038] Inserted 213 buffers in 103 nets.
  [INFO RSZ-0094] Found 153 endpoints with setup violations.
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 1 endpoints with hold violations.
  worst slack max 36.32
  worst slack min 14.95

The first two lines of repair are the functional pass with its 30% slew margin and 50 ps setup margin, which reached +36.3 ps. The test-port pass that follows found no setup miss, so the reset's flight in test mode holds its bound on the global routes, and one hold miss. Global routing had no overflow (M2 demand 196,841).

A first start of this step stopped on a bracket in the new input buffer test (``invalid character "]"``), after global routing had run. It was mended and the route stage run again from global routing.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
   * - 0
     - 29,535
     - 39.5 min
   * - 1
     - 6,069
     - 53 min
   * - 2
     - 5,464
     - 42.5 min
   * - 3
     - 282
     - 25.5 min
   * - 4
     - 30
     - 6 min
   * - 5, 6, 7
     - 7, 6, 6
     - 2 min in all

Detailed routing took 2 h 49 min on 15 threads (37.5 CPU hours, 32.0 GB at its peak). A trial of the ECO stage with 4 threads on the saved database of the previous run shared the machine during passes 0 and 1, which is why those passes took longer than before. The four passes after pass 3 took 8 minutes and brought 282 violations down to 6::

  Viol/Layer          M3     M5     M6
  Metal Spacing        0      3      1
  Short                1      0      1

The flow's own grid analysis in the final stage, fed by the platform's sources rather than the bumps, read 4.03% on VDD, against 7.41% in the previous run.

Sign-off
--------

``signoff run signoff/qm.toml --record`` on the routed top, in both modes::

  PASS  placement    4 of 4 items passed, 53 s
  PASS  grid         7 of 7 items passed, 95 s
  FAIL  electrical   13 of 14 items passed, 320 s
          fail pending/*: nothing fails under the pending row qm:electrical: remove the row
  OPEN  slack        35 of 36 items passed, 323 s
          fail setup/func/SS: -0.005989 ns (at least 0), u_admit/admit_queue[0]$_DFF_P_/QN to u_victim/admit_score[12]$_DFF_P_/D; 1 of 16193 endpoints miss
  FAIL  clocks       14 of 16 items passed, 701 s
          fail slew/func/TT: 87.456 ps (at most 60), u_admit/g_stage[2].stage_first$_DFF_P_/CLK; 13 of 7676 pins over
  OPEN  lvs          6 of 7 items passed, 830 s
          fail shorts: 2 shorts: VDD to u_victim/net8121 on M3 at 55.529 119.070 um, part_lk_share[47] to part_lk_valid[2] on M6 at 66.446 108.240 um
  FAIL  ir           2 of 3 items passed, 883 s
          fail pending/*: nothing fails under the pending row qm:ir: remove the row
  OPEN  routing      4 of 9 items passed, 1318 s
  OPEN  drc          3 of 5 items passed, 1600 s
          fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (131.20, 108.33) in qm, (131.20, 108.37) in qm; stock blocks have none
          fail rule/M6.S.1: 2 of 'Min. vertical spacing between M6 : 32nm' at (87.78, 230.85) in qm, (87.78, 230.85) in qm; stock blocks have none
  FAIL  levels       1 of 2 items passed, 0 s
          fail pending/*: nothing fails under the pending row qm:levels: remove the row
  SIGNOFF FAIL qm (not signed off): 21 passed; failed: ir, clocks, electrical, levels; open: routing, drc, lvs, slack; not applicable: frozen, antenna, rebuilt, faults, record

Lock, size, design, structure, crossings, bench, macros, coverage, equiv, parasitics, corners, gatesim, power, mutants, constrained, exceptions, sdc, rtl and goals passed. Against run 2026-12-25-qm-gds:

- ``ir`` passes, 1.67% on VDD and 1.58% on VSS against the top's 2%, where it read 7.46% and 6.07%. The trial above had estimated 1.65%.
- ``drc`` finds no marker in the supply grid. The four that are left sit at two of the router's leftover violations. The deck ran on the windows that sign-off drew, as before, not on the whole die.
- ``electrical`` passes, with no slew miss and a buffer at every port, and ``levels`` passes on the partition's repeated run. Their pending rows, and the row of ``ir``, are removed, which is why the three read FAIL here. With the new rows, ``signoff run --only lock,electrical,levels,clocks`` in a folder of its own gives PASS for electrical and levels and OPEN for clocks (``ir`` was not run again).
- ``slack`` misses by 6.0 ps on one endpoint, against 44.6 ps on 29. The shift mode has no miss: the resets meet their bound and ``scan_in[0]`` holds.
- ``clocks`` is a new miss. Thirteen clock pins read 87.5 ps of slew at TT against ASAP7's 60 ps, the worst at ``u_admit/g_stage[2].stage_first``. The tree stage of this run differs from the last one (it removed one delay stage and padded four leaves), and that leaf was not looked at before this record was written.
- ``routing`` and ``lvs`` keep 6 violations and 2 shorts, against 241 and 19.

Checks across the levels
------------------------

::

  flat timing  func SS  setup -0.006 ns  hold 0.023 ns  (u_admit/admit_queue[0] to u_victim/admit_score[12])
  flat timing  func FF  setup  0.297 ns  hold 0.005 ns
  flat timing  shift SS setup  0.139 ns  hold 0.023 ns
  SS (func), 15447 sinks: qm 0.431 to 0.546, u_qmb0 0.503 to 0.548, u_qmb1 0.456 to 0.500,
                          u_qmb2 0.471 to 0.516, u_qmb3 0.465 to 0.510; spread 0.117 over 0.1
  VDD        0.187     1.674     1.861  ok
  VSS        0.200     1.577     1.777  ok
  bus_plan: PASS
  slvt_share: PASS (qm 19.7%, design 14.0%)
  utilization: PASS (qm 66.2%, channels 11.688 um)

Scan shift through the five chains and the four-state reset simulation pass on the routed netlists, and the bump copy matches the floorplan. The flat checks now read every loaded driver's parasitics. Flat timing agrees with the top's own run on the one setup miss. The clock spread is 117 ps at SS, mostly the top's own tree (431 to 546 ps), so the 30 ps offset of the balance did not bring the levels together, because the top's tree came out 115 ps wide at this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Other
   * - placement
     - +3.0 ps
     - 0.0 ps
     - 56,518 cells, 65.2% utilization (band 44.5%)
   * - clock tree
     - +12.4 ps
     - +14.9 ps
     - 2,008 hold buffers; both levels 448.5 to 557.1 ps at this stage (SS, clock wires at M5)
   * - global routing (scan port step)
     - +36.3 ps
     - +15.0 ps
     - no overflow; five input port buffers
   * - detailed routing
     -
     -
     - 6 violations after pass 7, 2 h 49 min on 15 threads
   * - sign-off
     - -6.0 ps (func, SS)
     - +4.6 ps (FF)
     - 61,091 cells; 2 shorts; IR 1.67% on VDD; DRC 4 markers, none in the grid

Not done
--------

- The last setup miss (6.0 ps), the 13 clock pins over the slew limit, and the router's 6 violations. ``flow/qm/eco.tcl`` repairs timing on the routed database, but its own detailed routing has not yet run to the end, and its trial on the previous run left a hold miss of about 11 ps on the nets that it repaired, which it cannot see before routing.
- The clock spread across the levels (117 ps at SS). The top's own tree spans 115 ps this time, so the balance must work on the top's leaves, not only on the offset between the levels.
- The partition was not built again with the shared scan port step as it now stands, so ``make signoff`` from a clean checkout will build a partition that differs from run 5.
