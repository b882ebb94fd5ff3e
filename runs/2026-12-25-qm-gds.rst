QM to GDS with the band spread out and the routing layers adjusted, 2026-12-25
=============================================================================

``make qm-final`` rebuilt the top from its RTL (the pair order of ``qm_victim`` packed, the one change after freeze) against the views of the partition's run 5. The previous top run (2026-12-25-qm-clock) stopped in detailed routing with about 39,000 violations after the first pass, most of them end-of-line keep-outs on M2. Three changes went into this run:

- Placement pads every cell by a site on each side at a density of 0.66, in place of 0.70 without padding. At 0.70 the band's logic sat at about 70% locally and left a third of the band empty.
- Core flops that global placement pulls more than 5 um out of the band are moved to its edge before legalization (``flow/qm/scan_stitch.tcl``), so that no leaf of the register tree reaches out to the APB pins.
- Global routing holds back 0.5 of M2, 0.4 of M3, 0.3 of M4 and 0.15 of M5 to M7 (``flow/qm/grt_layers.tcl``), in place of the platform's 0.25 on every layer.

.. image:: 2026-12-25-qm-gds.png

Placement
---------

::

  scan_stitch: 663 core flops moved into the band
  cells 56480
  slvt_pct 20.8
  band_utilization_pct 43.9
  wns_ps 4.1
  hold_ps -0.3

Most of the 663 moved flops are victim-selection registers that the placer had put a few microns into the north channel. The seven synchronizer flops of the APB handshake and the resets, which had sat next to the APB pins, are among them. The logic now covers most of the band (compare the picture of run 2026-12-25-qm-clock).

Clock tree
----------

::

  clock balance start: both levels 420.5 to 556.6 ps, spread 136.0 ps
  clock balance: top median 524.8 ps against 463.9 ps, 2 stages of 30.3 ps to remove
  clock balance end: top 7593 sinks 429.8 to 509.0 ps, median 477.4 ps
  clock balance end: both levels 429.8 to 514.0 ps, spread 84.2 ps
  scan reorder: 7590 flops of chain 0 on 788 leaves, links across leaves 5412 before and 787 after
  [INFO RSZ-0032] Inserted 1757 hold buffers.
  worst slack max 10.07
  worst slack min 13.98

Both levels now arrive within 84.2 ps of each other at SS (placement parasitics, clock wires at M5), against 116.5 ps in the previous run, and the latest sink is at 514.0 ps against 559.0 ps. The balance script needed no padded leaves.

Global routing
--------------

The route stage's global routing, with the new adjustments, moved demand off M2 and onto M4 to M7::

  M2   525305   197259   37.55%   0 / 0 / 0
  M3   802151   305150   38.04%   0 / 0 / 0
  M4   709353   234889   33.11%   0 / 0 / 0
  M6   907980   111205   12.25%   0 / 0 / 0
  M7  1236114    62873    5.09%   0 / 0 / 0

A first attempt of the route stage then failed in two ways, both in ``flow/common/scan_ports.tcl``, which buffers the scan enable between global and detailed routing:

- It sourced the platform's routing setup before routing globally again, so the guides that detailed routing read were made at 0.25 on every layer after all (M2 demand 269,472). The first pass of detailed routing took 42 minutes on 12 threads and left 38,887 violations (14,667 end-of-line keep-outs on M2), as many as the previous run. It was stopped in the second pass.
- Legalizing the 310 scan enable buffers moved cells up to 21.2 um, and the new routes left -17.7 ps of setup and 13 slew misses (up to 345.7 ps against 320 ps) on the long nets of the moved synchronizer flops.

The step now applies the level's own adjustments and repairs slew and setup once more on its routes, in the functional mode. A second attempt repaired with the test ports free, as the tree stage does, and started from 4,865 endpoints up to 508 ps short, where the functional mode had read 17.7 ps. It was stopped at once.

Detailed routing
----------------

The third attempt routed globally once more in the scan port step with the top's adjustments, repaired on those routes and went on to detailed routing on 15 threads::

  M2   525306   197138   37.53%   0 / 0 / 0
  [INFO RSZ-0032] Inserted 16 hold buffers.
  worst slack max 11.24
  worst slack min 15.02
  u_apb/u_sync_presetn_clk/_2_/A        320.00  320.61   -0.61 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - M2 end-of-line keep-outs
     - Time
   * - 0, previous run (10 threads)
     - 39,567
     - 14,199
     - 55 min
   * - 0, first attempt (12 threads, guides at 0.25)
     - 38,887
     - 14,667
     - 42 min
   * - 0
     - 30,564
     - 11,937
     - 31 min
   * - 1
     - 6,369
     - 2,709
     - 50 min
   * - 2
     - 5,688
     - 2,478
     - 36 min
   * - 3
     - 241
     - 114
     - 22 min

The last pass is set to 3 in ``mk/flow_qm.mk`` (``DETAILED_ROUTE_END_ITERATION``), which gives passes 0 to 3. Detailed routing took 2 h 20 min on 15 threads (32.5 CPU hours, 31 GB at its peak) and left 241 violations::

  Viol/Layer          M1     M2     V2     M3     V3     M4     M6
  CutSpcTbl            0      0      0      0      3      0      0
  EOL                  0     16      0      1      0      2      0
  Metal Spacing       15     10      0     16      0      9      2
  Short                0     15      1      8      1     10      1
  eolKeepOut           0    114      0     10      0      7      0

Against the previous run, the spread placement and the adjusted guides took a quarter off the first pass's violations and its time. The end-of-line keep-outs on M2 stay the largest group at every pass, so pin access on M2 is still what the router works at longest.

Finish
------

The first GDS merge stopped with ``[ERROR] LEF Cell 'qmb' has no matching GDS/OAS cell``, since the final stage never named the partition's layout. It now passes the partition's ``6_final.gds`` as ``ADDITIONAL_GDS``, and the merge wrote ``6_final.gds`` (138 MB). The flow's own grid analysis, fed by the platform's default sources rather than by the bumps, read a drop of 7.41% (``Worstcase IR drop: 4.67e-02 V``); sign-off reads the bumps of ``signoff/qm_bumps.toml``.

Sign-off
--------

``signoff run signoff/qm.toml --record`` ran on the routed top in both modes. What it printed, in the order the checks ended, is below. The printed lines of lock, size, structure, placement, grid and antenna were lost from the log, since a second start of the run in the same folder (which stopped at once with ``another run is using``) wrote to the same file. Its ``report.json`` gives them as passed (lock, size 65 s, structure 115 s, placement 54 s, grid 85 s) and not applicable (antenna, since the kit has no antenna rules)::

  PASS  design       14 of 14 items passed, 118 s
  PASS  bench        16 of 16 items passed, 146 s
  PASS  crossings    7 of 7 items passed, 158 s
  PASS  macros       15 of 15 items passed, 178 s
  PASS  coverage     5 of 5 items passed, 187 s
  PASS  equiv        6 of 6 items passed, 227 s
  PASS  parasitics   3 of 3 items passed, 247 s
  FAIL  electrical   10 of 13 items passed, 247 s
  FAIL  slack        29 of 36 items passed, 253 s
  PASS  corners      11 of 11 items passed, 258 s
  PASS  gatesim      24 of 24 items passed, 472 s
  PASS  power        4 of 4 items passed, 562 s
  PASS  constrained  19 of 19 items passed, 582 s
  PASS  clocks       16 of 16 items passed, 582 s
  PASS  exceptions   3 of 3 items passed, 582 s
  PASS  sdc          23 of 23 items passed, 583 s
  PASS  mutants      2 of 2 items passed, 602 s
  PASS  rtl          7 of 7 items passed, 766 s
  FAIL  lvs          6 of 7 items passed, 792 s
  FAIL  ir           0 of 2 items passed, 814 s
  FAIL  routing      4 of 23 items passed, 1395 s
  FAIL  drc          3 of 9 items passed, 1792 s
  FAIL  levels       0 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL qm (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The misses and their causes:

- ``slack``: functional setup at SS misses by 44.6 ps on 29 endpoints (``u_admit/admit_queue[0]`` to ``u_victim/admit_score[12]``), where global routing read +11.2 ps. In shift, ``scan_in[0]`` to ``u_apb/access_wdata[20]/SI`` reads -2.48 ns and ``u_dequeue/egr_cell[3]`` to ``scan_out[0]`` -2.21 ns. The shift SDC still gives ``scan_in[0]`` the clock ``core`` and ``scan_out[0]`` the clock ``pclk``, from when chain 0 ran from its core segment to its pclk segment. ``flow/qm/scan_stitch.tcl`` now stitches the pclk segment first and the core segment last, so both ports cross between the clocks, where the 1 ns bound counts their 3 ns port delays in. The shift SDC now times ``scan_in[0]`` on ``pclk`` and ``scan_out[0]`` on ``core``. The timing checks alone were run again with it on the same layout (``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``, own folder), and both port misses are gone. That run found one new miss, hold in shift at ``scan_in[0]`` (-25.2 ps at SS, -18.4 ps at FF), because the port drives ``u_apb/access_wdata[20]/SI`` directly, with no buffer, and that flop's clock arrives late through the tree::

  fail setup/func/SS: -0.044628 ns (at least 0), u_admit/admit_queue[0]$_DFF_P_/QN to u_victim/admit_score[12]$_DFF_P_/D; 29 of 16193 endpoints miss
  fail setup/shift/SS: -0.40898 ns (at least 0), rst_n to u_admit/admitted_last[40]$_SDFFE_PP0P_/D; 4752 of 16310 endpoints miss
  fail hold/shift/SS: -0.025169 ns (at least 0), scan_in[0] to u_apb/access_wdata[20]$_DFF_P_/SI; 1 of 16184 endpoints miss
 The other 4,753 shift misses at SS are ``rst_n`` to the flops that it resets directly in test mode, through the reset tree (1.38 ns against the 1 ns bound that the shift SDC gives the resets). The same paths are what the scan port step met when it repaired with the test ports free (4,865 endpoints, up to 508 ps short of 1,067 ps).
- ``electrical``: 55 pins are over the 320 ps slew limit (worst ``u_apb/_1363_/A``, 453 ps). They sit on the long nets from the APB logic next to its pins to the synchronizer and read-data flops that placement now pulls into the band, which repair at global route had brought to one miss of 0.6 ps. ``scan_in[0]`` to ``scan_in[4]`` have no port buffer, since the scan port step buffers outputs only.
- ``routing`` and ``lvs``: the 241 violations that detailed routing left (114 end-of-line keep-outs on M2 among them), and 19 shorts among those.
- ``drc``: 28,841 of ``V6.S.1-2-3`` (V6 spacing, 45 nm) and 443 of ``M6.W.2`` (M6 at most 640 nm wide) in the top's supply grid, where the via arrays between M6 and M7 need a wider ``-cut_pitch`` in ``flow/qm/pdn.tcl``; and 31 on M4 and V3 (``M4.AUX.3``, ``M4.S.1``, ``M4.S.2``, ``V3.W.1``) at the routing's leftover violations.
- ``levels``: the partition's report predates the RTL change of ``qm_victim`` (``build/signoff/qmb/report.json says PASS, but changed since: rtl/qm_victim.sv``). The partition's whole run was repeated on the same layout after this run and gave ``SIGNOFF PASS qmb: 27 passed`` with the same figures.
- ``ir``: 7.46% on VDD (52.2 mV at ``u_qmb1``) and 6.07% on VSS (42.5 mV at ``u_qmb3``), against the top's 2%, with the 105 bump points of ``signoff/qm_bumps.toml`` as sources. The worst points are over the partitions, so the path from the M8 and M9 mesh down to the partitions' M5 pins is the first place to look.

Checks across the levels
------------------------

::

  qm                          60483    15223    33272    11988   19.8% ok
  design (4 x qmb)           116619    28007    72216    16396   14.1% ok
  qm utilization 66.1% (start 54%)
  u_qmb0 to u_qmb1: plain channel 11.688 um (at most 12 um)
  PASS: scan shift through 5 chains in 5 runs
  PASS: no control output unknown after reset
  FAIL: unlink response: wires over a partition on M4, M5 at u_qmb0
  SS: ERROR 76947 loaded drivers have no parasitics, such as clkbuf_0_g_station\[0\].u_station\/dc_clk/Y

The bus plan check finds top wires on M2 to M5 inside the partitions' outlines on 5 of the 11 buses. A script that lists them found every such shape at 0.53 to 0.59 um inside an outline, along the partition's edge next to its pins (for example an M5 wire of ``part_st_free[5]`` 15 um long, 0.58 um inside the east edge of ``u_qmb0``), so the partition's abstract leaves a strip at its edge open to the top's router. The flat timing and clock checks read the top's extraction with ``read_spef`` and find 76,947 loaded drivers without parasitics, such as clock buffers whose names hold a ``/``; they have no figure on the routed top yet. The IR sum, on the top's report and the partition's repeated one::

  rail         qmb        qm       sum  (% of the supply)
  VDD        0.187     7.459     7.646  over 3%
  VSS        0.200     6.073     6.273  over 3%

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Other
   * - placement
     - +4.1 ps
     - -0.3 ps
     - 56,480 cells, 65.2% utilization (band 43.9%)
   * - clock tree
     - +10.1 ps
     - +14.0 ps
     - 1,757 hold buffers; both levels 429.8 to 514.0 ps, spread 84.2 ps (SS, late, clock wires at M5)
   * - global routing (scan port step)
     - +11.2 ps
     - +15.0 ps
     - no overflow; one slew miss of 0.6 ps
   * - detailed routing
     -
     -
     - 241 violations after four passes, 2 h 20 min on 15 threads
   * - sign-off
     - -44.6 ps (func, SS)
     - +10.9 ps (FF)
     - 60,483 cells; 19 shorts; IR 7.46% on VDD

Not done
--------

- Routing to zero violations, and an ECO stage for the last setup and slew misses.
- A derived bound for the resets' flight in shift, or timing of ``rst_n`` as a tester input in test mode.
- Input buffers on the scan ports.
- The supply path into the partitions, which sets the top's IR drop.
- Routing blockages on M2 to M5 over the partitions, or a fuller abstract, for the bus plan's layer rule.
- The flat checks' reading of the top's extraction, and with it flat timing and the clock figures across the levels on the routed top.
