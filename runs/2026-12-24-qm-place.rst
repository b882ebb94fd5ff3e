QM placement, 2026-12-24
========================

``make qm-place`` runs synthesis with ``qmb`` as a black box, the floorplan (outline from ``flow/qm/floorplan.py``, pins, macros, taps, grid, bump points, scan swap), global placement with the chain 0 stitch, repair and detailed placement, and a last setup repair. ``flow/common/report_place.tcl`` and ``flow/qm/report_place.tcl`` then report timing, congestion, the use of the band and the strip, taps and a power estimate. Timing is at the slow corner (SS, 0.63 V, 100 C) with scan flops, the RTL clock gates, 5% derates on cells and nets, 10% on the SRAMs, 32 ps of setup uncertainty and placement parasitics. Clocks are ideal, so hold figures mean little yet. The top's RTL changed between runs as its units were finished, and each run used the tree as it stood. Runs 1 to 3 used a stand-in view of the partition (59 x 136 um, registered pins, no real timing), and runs 4 and 5 the partition's placed views from ``build/qmb/abstract``. Partition timing in them is an estimate, as are all paths through the typical-only SRAM views.

.. image:: 2026-12-24-qm-place.png

Run 1: logic spread over the strip
----------------------------------

The first outline held the top's logic at 54% over all of its rows, with the 2:1 die at 170.6 x 341.0 um. The band (66.7 um tall, 7,186 um2 of rows) could not hold 8,650 um2 of logic, so 39,107 of the 71,380 cells went into the west strip, up to 170 um from the tables. The victim's 3,815 flops spread over 267 um of height. The worst path crossed that distance::

  -296.3  31 u_victim u_victim   u_victim.g_queue[12].count[0]$_SDFF_PN0_/QN -> u_victim.s1_score[178]$_DFF_P_/D
  ...
     1   35.4   20.7   35.4 1159.7 v place18253/Y (BUFx24_ASAP7_75t_L)
               264.5   87.5 1247.2 v place18252/A (BUFx6f_ASAP7_75t_L)

Its 31 levels were the whole first stage of the victim search (occupancy to ready, then three rounds of 14-bit compare and select). That stage was split in the RTL before run 3.

Fixes. The band's rows now run across the whole core, west strip included, and the outline grows until the band holds the band units at 54% and the strip the APB slave and the shadow buffer's logic. Synthesis keeps every unit's boundary (``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``), so that the script can share the area out by unit and every placed cell names its unit. The hierarchical netlist came out 15% smaller (6,711 um2 against 7,992 um2 of cells).

Run 2: failed in detailed placement
-----------------------------------

The channel rows had been removed on the belief that rows under 14 um get no taps. The clock, reset and test nets run 137 um up the south channel from their pins, repair put a buffer on one of them in the channel, and no row was within reach::

  [INFO DPL-0035]  wire2524
  [ERROR DPL-0036] Detailed placement failed.

The rows between the tables, 8.4 um wide, had shown that the end caps (tap cells on ASAP7) give every short row its taps. The channel rows were kept from run 3 on, and the report counts rows without a tap (none in runs 3 to 5).

Run 3: the victim's read-modify-write ports
-------------------------------------------

The worst paths were now the victim's ports, which read one of 128 scores or counts through an AND-OR tree, add, and write back into the array in one cycle::

  -114.9  23 u_admit u_apb      u_admit/admit_queue[0]$_DFF_P_/QN -> u_apb/read_shadow[9]$_SDFF_PP0_/D
  -105.6  25 u_dequeue u_victim u_dequeue/unlink_queue[1]$_DFF_P_/QN -> u_victim/g_queue[49].high[11]$_DFF_P_/D
   -99.5  28 u_victim u_victim  u_victim/mean[0]$_SDFF_PP0_/QN -> u_victim/cand_queue[4]$_DFF_P_/D

About half of the 1,111 ps of the unlink path was buffering and wire: the select bits fan out to 128 entries, and the array spread over 88 x 98 um at 46% in the band. The placement density was raised from 0.60 to 0.70 so that the arrays pack closer. Run 4 also brought the partition's real views, so the two changes are not measured apart.

Run 4: partition views, then setup repair
-----------------------------------------

The partition's views gave a 59.616 x 107.190 um master, and the outline became 171.774 x 343.440 um with a 126.9 um band. The victim's ports improved (unlink -106 to -14 ps, admit -98 to -82 ps, search -100 to -53 ps). The worst path was the capture of ``QUEUE_STATE``, which reads the admitted queue's score, subtracts its occupancy through a ripple of MAJ cells and registers the shadow count in ``u_apb``, 23 levels::

  -135.1  23 u_admit u_apb   u_admit/admit_queue[0]$_DFF_P_/QN -> u_apb/read_shadow[11]$_SDFF_PP0_/D

The stock flow repairs setup only after the clock tree. A ``repair_timing`` step after detailed placement (ORFS ``3_6_place_repair_timing``) closed the 1,583 failing endpoints in 49 s, mostly by threshold swaps::

       0* | ... | -135.075 | ... |   -59339.2 |   1583 | u_apb/read_shadow\[11\]$_SDFF_PP0_/D
    final | ... |    0.096 | ... |        0.0 |      0 | u_victim/g_queue\[0\].high\[10\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 208 instances: 34 up, 0 up match, 0 down, 174 VT

The landing checks of ``flow/common/ci_checks.tcl`` then found two faults. Placement and repair buffers were off the supply nets (9,180 open supply pins), so ``flow/qm/connect_supplies.tcl`` now runs ``global_connect`` after detailed placement and after the last repair. The stations' capture registers of ``fp_cell[15:13]`` and ``ur_cell[15:13]`` were unconstrained, 24 endpoints, because each partition ties those bits low and its view has no arc for them. Both SDCs hold those pins by case analysis.

Run 5: the final flow
----------------------

Run 5 repeats run 4 with the repair step, the supply connection and the SDC change in the flow, from a fresh synthesis of the tree as it then stood (pool depth 8, ``ENTRIES`` 32). The repair took 2,406 failing endpoints from -139.6 ps to +0.1 ps in 63 s (57 threshold swaps, 30 upsizes, 3 buffers); read back after detailed placement the worst slack is -6.4 ps. Each mode's SDC was read on the placed database: ``ci_checks.tcl`` found no failure in func and no open supply pin. In shift, OpenSTA leaves 7,711 endpoints unclocked behind clock gates that scan enable holds open, and every path that it times meets. The worst paths are still the victim's ports and the ``QUEUE_STATE`` capture::

    -6.4  25 u_admit u_apb      u_admit/admit_queue[1]$_DFF_P_/QN -> u_apb/read_shadow[11]$_SDFF_PP0_/D
    -2.7  25 u_victim u_victim  u_victim/cand_queue[2]$_DFF_P_/QN -> u_victim/cand_score[1]$_DFF_P_/D
    -2.4  21 u_dequeue u_victim u_dequeue/unlink_queue[0]$_DFF_P_/QN -> u_victim/g_queue[91].high[10]$_DFF_P_/D
    -0.8  21 u_shadow u_victim  u_shadow/count_up$_SDFF_PP0_/QN -> u_victim/g_queue[28].high[10]$_DFF_P_/D

They are closed by threshold swaps at 20.2% SLVT, against the cap of 28%, so they leave little room for the tree and the routed parasitics. Registering the selected entry before the add in these ports would take 5 to 8 levels off each.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
     - Run 4
     - Run 5
   * - partition view
     - stand-in
     - stand-in
     - placed qmb
     - placed qmb
   * - die (um)
     - 170.586 x 341.010
     - 181.818 x 363.420
     - 171.774 x 343.440
     - 171.774 x 343.440
   * - band height (um)
     - 66.7
     - 89.1
     - 126.9
     - 126.9
   * - cells (no taps or fill)
     - 71,380
     - 53,414
     - 51,098
     - 53,196
   * - cell area (um2, taps included)
     - 9,198
     - 7,662
     - 7,372
     - 7,666
   * - cells in the band, utilization of its rows
     - 32,273, 59.3%
     - 41,498, 45.6%
     - 50,098, 40.8%
     - 52,201, 42.6%
   * - SLVT share of cells
     - 14.9%
     - 18.8%
     - 19.0%
     - 20.2%
   * - worst setup slack (ps)
     - -296.3
     - -114.9
     - -135.1
     - -6.4
   * - total negative slack (ps)
     - -51,858
     - -146,587
     - -59,339
     - -38.1
   * - worst hold slack, ideal clocks (ps)
     - -199.1
     - -198.5
     - 11.0
     - 11.1
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - rows without a tap
     - 0
     - 0
     - 0
     - 0

Run 4's timing is before the added repair step. Hold in runs 1 and 3 comes from the stand-in view's hold time. Run 5 took 33 minutes from synthesis on three threads: synthesis 8, floorplan 2, global placement 11, repair and detailed placement 7, reports 5. The power estimate at 10% input activity is 46.8 mW for the top alone.

The outline script reports for run 5::

  logic with scan        7489.5 um2, band units 7212.4, strip units 277.1
  partition outline      59.616 x 107.190 um
  west strip             38.382 um
  band height            126.900 um
  die                    171.774 x 343.440 um
  band rows              17760.9 um2, utilization 40.6%
  power estimate         106.9 mW, 1.81 W/mm2
  bump pitch per rail    58 um, 16 um pads

The power estimate takes the top's 47 mW from run 5 and each partition at the top's 4.4 mW per 1,000 um2 of cells plus its six macros. The bump pitch scales the reference drop of 1.3% at 1.6 W/mm2 and 50 um to the top's 2% share at 1.81 W/mm2. ``flow/qm/bumps.tcl`` puts 10 bumps of each rail on a 58 um lattice, the VSS lattice offset by half a pitch, and writes three feed points on every M9 strap of the bump's net under its 16 um pad to ``build/qm/floorplan/bumps.toml``. The estimate had first used run 1's 71 mW, which gave 50 um. The floorplan and placement were run again with the new figure, and placement came out the same to the last figure.

``signoff run signoff/qm.toml --early`` passed lock, placement (taps), sdc, constrained and exceptions on both the synthesized netlist and the placed database::

  PASS  placement    2 of 2 items passed, 9 s
          note: only taps were judged, by the rows and by the 53196 of 53196 cells that lie on one
  PASS  constrained  19 of 19 items passed, 84 s
          note: timed by set_max_delay alone, with no port budget: presetn, rst_n
  PASS  sdc          23 of 23 items passed, 84 s
  PASS  exceptions   3 of 3 items passed, 84 s

Its first reading also named ``scan_out[0]`` there, because chain 0 ends on its pclk segment while the shift SDC gave the port a delay against core. The shift SDC now times ``scan_out[0]`` against pclk.

Not checked
-----------

- Hold, clock latency and skew wait for the clock tree; the SRAM clock pins are still to be moved onto the register tree there.
- In shift mode ``ci_checks.tcl`` stops with a Tcl error when an unconstrained endpoint is a port (``apb_prdata[0]``, launched behind a clock gate held open by scan enable).
- The grid's vias from M5 to M8 and from M8 to M9 are not checked against the design rules, and no drop analysis was run.
- The power figure behind the bump pitch is an estimate at 10% input activity, with the partitions scaled from the top.
