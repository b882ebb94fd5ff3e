QM against the signed-off partition, with the clock balanced across levels, 2026-12-25
======================================================================================

``make qm-final`` rebuilds the top from its netlist against the views of the partition's run 5 (2026-12-25-qmb-route, SIGNOFF PASS), which changed the partition after the top's last run. The clock tree stage now ends with ``flow/qm/clock_balance.tcl``, which holds the top's sinks to the partitions' flops. The RTL is the frozen one.

.. image:: 2026-12-25-qm-clock.png

The picture shows the placed top (units by colour, the four partitions, the head and tail tables in the band and the shadow buffer in the west strip).

Placement
---------

Synthesis, floorplan and placement gave the same outline as before (171.774 x 343.440 um, band 126.9 um)::

  cells 54270
  flops 7675
  clock_gates 241
  slvt_pct 20.1
  utilization_pct 64.8
  wns_ps 20.1
  tns_ps 0.0

Clock tree
----------

The tree builder reads the partition's insertion from its view and balances the top's registers against it with chains of delay buffers. Its tree put the top's sinks well after the partitions' flops (late arrivals at SS, placement parasitics)::

  clock balance: partition tree 187.4 to 240.3 ps, middle 213.9 ps
  clock balance start: top 7593 sinks 488.5 to 603.5 ps, median 538.8 ps
  clock balance start: u_qmb3/clk 238.6 ps, its flops 426.0 to 479.0 ps
  clock balance start: both levels 426.0 to 603.5 ps, spread 177.4 ps

The first version of the balance script shortened each chain by that chain's own excess. It brought both levels to 443 to 559 ps, but it moved groups of registers apart by up to 75 ps, and it was replaced before this run went on. The kept version takes the same number of stages from every path::

  clock balance: top median 538.8 ps against 462.9 ps, 2 stages of 29.9 ps to remove
  clock balance: 0 of 7593 sinks lose fewer than 2 stages
  clock balance: 31 delay chains, 24 delay buffers removed
  clock balance round 1: 55 early leaves padded, 55 buffers in all
  clock balance: partition pins target 276.8 ps
  clock balance: 4 buffers ahead of the partition clock pins
  clock balance end: top 7593 sinks 442.5 to 559.0 ps, median 490.7 ps
  clock balance end: u_qmb0/clk 286.6 ps, its flops 474.1 to 527.0 ps
  clock balance end: u_qmb3/clk 271.2 ps, its flops 458.6 to 511.6 ps
  clock balance end: both levels 442.5 to 559.0 ps, spread 116.5 ps

These figures take the clock wires at M5's resistance, as ``flow/common/cts_pre.tcl`` sets them for the tree. A session of its own on the database after repair read the same 558.98 ps for the latest sink with that setting, and 470 to 590 ps for the top's sinks (partitions' flops 507 to 582 ps, spread 120 ps) with the platform's own clock wire estimate, which would leave 5 ps under the cap. The routed tree's extraction decides between them. The script now runs after the functional SDC is read again, which gave the same figures in a trial of the tree stage.

The spread that is left is the top tree's own. Seven synchronizer flops of the APB handshake and the resets, placed in the south-west corner next to the APB pins, hang on a leaf buffer 137.6 um from the buffer that feeds it, and arrive about 30 ps after every other sink. Two fixes were tried on copies of the tree stage's database, outside the flow:

- Moving late leaves one level up the tree made them later (up to 690 ps), since the upper buffer then drives a longer wire.
- Feeding the far leaf from the nearest ungated clock buffer that arrives earlier found none: the nearest clock buffer of any kind stands 93 um away, and the nearest ones are behind the APB read-data clock gate, which must not clock these flops.

Neither is in the flow. The flops need a branch of their own from the clock's entry in the south channel, about 57 um away, or a placement next to the band.

Timing repair after the tree inserted 6,472 hold buffers and left +12.2 ps of setup and +14.3 ps of hold slack. The previous top run's database held 7,104 hold buffers after its tree stage.

Global routing
--------------

Global routing had no overflow. Its repair inserted 91 hold buffers and 3 setup buffers and swapped 39 cells to a faster threshold voltage. ``flow/common/scan_ports.tcl`` then buffered the scan enable (303 cells)::

  M2   792347   217060   27.39%   0 / 0 / 0
  M3  1046898   310684   29.68%   0 / 0 / 0
  M6   817030    52580    6.44%   0 / 0 / 0
  M7  1079035    23427    2.17%   0 / 0 / 0
  worst slack max 0.50
  worst slack min 13.40

The antenna repair after global routing ran for 20.5 minutes and found nothing (``Found 0 net violations``), as the kit has no antenna rules. The route stage now skips antenna repair after global and after detailed routing. Detailed routing of this run was started by hand on the database above, with the new setting, and the stage's stamp was written for the new command, which gives the same database since the repair found nothing.

Hold buffers on the scan chains
-------------------------------

Of the 6,665 hold buffers in the database after the tree stage (6,472 from this stage and 193 from before it), 3,848 drive a scan input (``SI``) and 1,828 sit in ``u_victim``. The chains are stitched by location at placement, before the tree exists, so neighbouring flops of a chain often hang on different leaves, and the flow times shift paths with the scan enable left free. The 120 ps of spread across the top's leaves then has to be made up in each such link. Ordering each chain by clock leaf once the tree is built would leave most links inside one leaf, with no skew to make up. That is the next change to the flow.

Detailed routing
----------------

Detailed routing ran on 10 threads. Its first pass took 55 minutes and left 39,567 violations, most of them on M2::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  EOL                  0   2770      0    626      0    351      0     21
  Metal Spacing      315   1131      0   2332      0    718      0    132
  Short                0   3558    126   1147     27    704     19    108
  eolKeepOut           0  14199      0   2055      0   1554      0    102

The partition's first pass left 4,345 at 12,000 cells, about 0.36 a cell; the top left 0.63 a cell, at 66.3% utilization with the hold buffers. The first repair pass reached 40% in 34 minutes, still at 31,041 violations, so routing could not end, and leave time for the GDS and a sign-off run, inside this session. It was stopped there. The top has no GDS and no sign-off run yet.

Checks on the top at global route
---------------------------------

Part of the top's sign-off was run with the database at global route standing in for the final one (``--only gatesim,equiv,rtl,structure,crossings,size``)::

  PASS  size         2 of 2 items passed, 49 s
  PASS  structure    7 of 7 items passed, 92 s
  PASS  crossings    7 of 7 items passed, 119 s
  PASS  equiv        6 of 6 items passed, 154 s
  PASS  gatesim      24 of 24 items passed, 345 s
  FAIL  rtl          5 of 6 items passed, 458 s
          fail registers: 15 of 7720 registers' next states differ from the RTL: u_victim.b_before[1][0], ...
          note: 8 registers of the final netlist have no partner: scan_lockup_1_qm, u_victim.b_before[0][15], ...

``b_before`` was an unpacked 16 x 16 array with only the 120 pairs i < j written. Synthesis turned it into one 120-bit word named ``b_before[0][0]`` to ``b_before[0][119]``, while the check elaborates the RTL as ``b_before[i][j]``, so names from 15 on were paired with the wrong registers or with none. The equivalence of the final netlist with the synthesized one and the bench on both netlists passed, so the netlist is right and only the names differ. Declared as a packed 16 x 16 vector, ``b_before`` is named ``b_before[k]`` by synthesis as by the check, and on a fresh synthesis of that RTL the check passed (``PASS rtl 7 of 7 items``, 12 of 23,923 compare points on random cycles). The same change grew ``qm_victim`` by 1,728 cells (189 um2) in synthesis and moved the top's mutant sample, which then caught 25 of 30 (``fail all: 83.333 % (at least 85)``; survivors in the tracker match, the dequeue read flag, a shadow word bit, a count column select and a shadow count's bit 10). The registers run then got a phase that fills queues 121 to 127 past 1,024 cells and reads their state registers, which catches the shadow-count survivor, and the change was made with it (26 of 30 caught, 20 of 20 in control logic). The other four survivors cannot change the ports or registers.

The project's own checks on the same database::

  qm utilization 66.3% (start 54%)
  u_qmb0 to u_qmb1: plain channel 11.688 um (at most 12 um)
  qm      62880 cells  14089 LVT  37663 RVT  11128 SLVT  17.7% ok
  design (4 x qmb)  119016 cells  13.1% SLVT ok

The bus plan check needs routed wires and failed on the guides of global routing, as it should.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Other
   * - placement
     - +20.1 ps
     - 0.0 ps
     - 54,270 cells, 64.8% utilization
   * - clock tree
     - +12.2 ps
     - +14.3 ps
     - 6,472 hold buffers; both levels 442.5 to 559.0 ps, spread 116.5 ps (SS, late, clock wires at M5)
   * - global routing
     - +0.5 ps
     - +13.4 ps
     - no overflow, 62,880 cells, 66.3% utilization
   * - detailed routing
     -
     -
     - stopped at 40% of its first repair pass, 31,041 violations

Trial of the next tree stage
----------------------------

``flow/qm/scan_reorder.tcl`` now runs in the tree stage, after the balance and before timing repair. It walks chain 0 from the lockup latch, groups the core segment's flops by their leaf, orders the leaves by the strip walk of placement and the flops of each leaf after them, and stitches the segment again. The pclk segment, the latch and the ports stay. The stage was run once more on this run's placed database, outside the stamps, with the new script::

  clock balance end: both levels 442.5 to 559.0 ps, spread 116.5 ps
  scan reorder: 7590 flops of chain 0 on 764 leaves, links across leaves 5336 before and 763 after
  [INFO RSZ-0046] Found 1034 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1771 hold buffers.
  worst slack max 12.85
  worst slack min 12.52

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold endpoints
     - Hold buffers inserted
     - Hold buffers on scan inputs (database)
     - Setup / hold after repair
   * - this run
     - 4,392
     - 6,472
     - 3,848
     - +12.2 / +14.3 ps
   * - trial with the chain ordered by leaf
     - 1,034
     - 1,771
     - 518
     - +12.9 / +12.5 ps

The clock figures are the same, since the balance runs first. ``make scan-shift`` on the trial's database, with the routed partition, still passed every chain::

  chain 0: length 7675 (expected 7675), inverting (expected inverting); at that length 0 of 7740 bits wrong, 0 unknown
  PASS: scan shift through 5 chains in 5 runs

The trial then went through global routing (11 minutes with antenna repair skipped, no overflow, 41 hold buffers, +15.0 ps setup and +9.0 ps hold after the scan enable was buffered) and the first pass of detailed routing, which left as many violations as this run's::

  [INFO DRT-0199]   Number of violations = 39852.
  eolKeepOut           0  13989      0   2189      0   1565      0    120      0     22      0      6

So the hold buffers are not what crowds M2. The violations come from the cells' pin access at 66% utilization, and that is what the next run must address. The trial was stopped there.

Not done
--------

- Detailed routing, fill, GDS, the top's sign-off run, and flat timing, the clock check, the IR sum and the bus plan on the routed top.
- The 7 synchronizer flops that set the clock spread.
- Detailed routing of the top: its first pass leaves about 40,000 violations, most of them end-of-line keep-outs on M2, with or without the scan hold buffers.
