Nemertean-QM integration notes
==============================

Nemertean-QM is the queue manager of one 1.6 Tb/s pipeline, and a 12.8 Tb/s switch carries eight of them. Each is delivered as one hardened block, ``qm``, which holds four placed copies of the hardened partition ``qmb``. The ingress buffer writer sits on its west edge, the egress scheduler on its east edge and the APB host on its south edge. The ports, registers and resets are specified in the interface note. The floorplan, clocking, power feed and budgets are derived in the plan.

The figures below come from the release run (run 2026-12-26-release), which rebuilt both levels from an empty build at commit ``c6f33f2``, and each names its run. The release run rebuilt the same partition as run 2026-12-26-qmb-chain, with the same final DEF and views, so the partition's figures still name that run. Both levels pass their release sign-off on this run, so the block is signed off.

Neighbours
----------

The block needs the following from the blocks around it.

- Ingress buffer writer (west). It may offer a descriptor in any cycle, and a descriptor is taken only when ``ing_desc_ready`` is high. It must not interleave the cells of two packets on one queue, and it writes each admitted cell's data at the pointer returned on ``ing_adm`` (the interface note, Ingress).
- Egress scheduler (east). It sends one dequeue request for each credit it holds, and sets its credit count to zero whenever it sees ``rst_n`` low. It must take every ``egr_cell`` and ``egr_evict`` report in the cycle it is driven, because these outputs have no ready signal.
- Cell buffer. A dequeued or evicted cell can be handed out again ``REUSE_MIN`` cycles after it leaves on ``egr_cell`` or ``egr_evict``, so the buffer must serve the egress read of a dequeued cell within that time (the interface note, Reuse of dequeued and evicted cells).
- APB host (south). A 32-bit APB master on ``pclk``. An access to a core register during a core reset or the sweep that follows it completes after one wait state with ``apb_pslverr`` high, and the host must allow for that.
- Clock. The neighbours balance their port registers to the mean clock arrival at the block's port registers (see Clock insertion). The chip's tree therefore treats the ``clk`` pin as one sink with that insertion behind it.
- Supply. Both rails come from bumps on M9 over the whole die, at the pitch and pad size that the plan derives (Power). The bump places are listed under Supply.

Clocks and resets
-----------------

``clk`` runs at 1,067 ps in ``func`` and 10 ns in ``shift``, and ``pclk`` at 10 ns, asynchronous to ``clk`` (the interface note, Ports). ``clk`` enters at the centre of the channel between the two southern partitions, and ``pclk`` under the west strip (the plan, Floorplan).

The resets follow the interface note (Resets). For the chip this means:

- Both clocks must run during every reset. The resets can be asserted together or apart, and released in either order.
- ``rst_n`` must stay low for at least four ``clk`` and four ``pclk`` cycles, and ``presetn`` for at least four ``pclk`` and four ``clk`` cycles (the interface note, Resets, Minimum lengths).
- The resets are asserted asynchronously at the pins. The block releases each one through two-stage synchronizers in both of its clock domains, so the chip adds no synchronizer of its own. The chip drives one ``rst_n``, and the block passes the synchronized core reset to its partitions itself.
- ``ing_desc_ready`` is first high at the 136th (``SWEEP_CYCLES``) ``clk`` edge after the first edge at which ``rst_n`` is seen high, and the 16 dequeue credits are granted from that cycle on (the interface note, Resets, Core reset alone). The workload run of the sign-off of run 2026-12-26-release measured the sweep at 136 cycles.
- ``test_mode`` is held low in functional operation. When it is high, the synchronizers are bypassed and both resets act straight from their pins, so scan controls every reset.

The flight from each reset pin is bounded at 1.0 ns, to the first synchronizer stage in ``func`` and to every reset flop in ``shift``. The timing logs of the sign-off of run 2026-12-26-release give the worst path into every register. At SS the bound holds with +878.3 ps for ``rst_n`` and +911.7 ps for ``presetn`` in ``func``, and with +127.5 ps for ``rst_n`` and +772.2 ps for ``presetn`` in ``shift``. The ``rst_n`` path in ``shift`` (into ``u_admit/admitted_last[40]``) is the worst ``shift`` path at SS.

``make reset-xsim`` holds both resets low for four ``pclk`` cycles from an unknown start, releases them together, and checks the 400 ``clk`` cycles that follow. On the routed netlists of run 2026-12-26-release it passed, with no control output unknown in 400 ``clk`` and 42 ``pclk`` cycles, and it read ``ID`` as 0x514D0001 after the sweep.

Port timing
-----------

The sign-off limits of the top set these budgets. Each delay counts from the mean clock arrival at the block's port registers, so the neighbours' share includes the chip's wire to the pins and the skew between the neighbours and that mean. Every minimum delay is zero. Inputs are driven by a BUFx4_ASAP7_75t_L and every output drives 10 fF. The clock uncertainty is 32 ps for setup and 8 ps for hold.

The slack columns are the worst path at each group of ports, setup at SS and hold at FF, all on run 2026-12-26-release. The output figures are from its sign-off's timing logs, which give the slack at every output but only the worst path into each register. The input figures are measured by ``make port-slack``, which times the top's sign-off netlist and extracted parasitics with the partition's slow and fast views, the SDC of each mode and the same derates, and reports the worst path from and to each group of ports. It reads the same output figures as the sign-off, and the same worst setup and hold of each mode at SS and FF. On that run every path in ``func``, ports included, keeps at least +21.4 ps of setup at SS and +8.2 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input and output delay (max)
     - Setup slack, inputs
     - Setup slack, outputs
     - Hold slack, inputs
     - Hold slack, outputs
   * - ``ing_*``
     - ``func``
     - ``core``
     - 430 ps
     - +98.4 ps
     - +284.3 ps
     - +15.7 ps
     - +55.8 ps
   * - ``egr_*``
     - ``func``
     - ``core``
     - 530 ps
     - +243.2 ps
     - +290.6 ps
     - +18.7 ps
     - +53.8 ps
   * - ``apb_*``
     - ``func``
     - ``pclk``
     - 4.5 ns
     - +5,180.5 ps
     - +5,323.7 ps
     - +18.5 ps
     - +46.3 ps
   * - every port
     - ``shift``
     - ``core`` or ``pclk``
     - 3.0 ns
     - +6,461.4 ps
     - +6,528.3 ps
     - +6.2 ps
     - +46.3 ps

- On run 2026-12-26-release the worst output for setup at SS is ``ing_desc_ready``, and the worst output for hold at FF is ``apb_prdata[30]`` in both modes. The worst ``shift`` output is ``scan_out[1]``. At TT and FF the worst setup path of the whole block starts at ``ing_desc_valid``. The worst input path at SS starts there too and ends at ``u_ingress/sample_valid``, in both modes.
- The thinnest input hold on run 2026-12-26-release is in ``shift``, from ``scan_in[0]`` into the scan input of a ``u_apb`` register. In ``func`` it is from ``ing_desc[11]`` into the sampler's queue register (``u_ingress/sample_queue[2]``). The hold figures assume the zero minimum delays, so the chip's own wire and skew add to them.
- ``scan_out`` is sampled only in ``shift``, so it has no budget in ``func``.
- The budgets between the top and its partitions are internal to the block, and they are handed over with the bus plan (the plan, Budgets and Bus plan).

Clock insertion
---------------

Insertion from ``clk`` is capped at 595 ps across both levels, with a spread within 100 ps (the plan, Clocking). ``make signoff-clock-tree`` times the flat design on extracted parasitics, late, in ``func``, and reads every register and macro clock pin. The clock enters at ``clk`` in the south channel, runs up a trunk to the centre of the band and reaches the four partitions through an H of equal branches, and the top's own tree hangs on the same centre buffer.

.. list-table:: Insertion from ``clk`` (make signoff-clock-tree on run 2026-12-26-release)
   :header-rows: 1

   * - Sinks
     - Count
     - SS
     - FF
   * - the top's own registers and SRAMs
     - 7,595
     - 410 to 466 ps
     - 260 to 298 ps
   * - each of ``u_qmb0`` to ``u_qmb3``
     - 1,963
     - 445 to 493 ps
     - 268 to 303 ps
   * - all sinks
     - 15,447
     - 410 to 493 ps, spread 84 ps
     - 260 to 303 ps, spread 44 ps

The cap and the spread hold at both corners. At SS the earliest sink is ``u_dequeue/busy[29]`` at 409.7 ps and the latest a write clock of a partition's link memory at 493.3 ps, a spread of 83.6 ps. On run 2026-12-26-qm-scanfix the spread at SS was 110 ps, because three of the top's registers (``u_dequeue/req_queue[6]``, ``u_victim/w_admit_unlink`` and ``g_station[0].u_station/part_lw_valid``) hung on nets of the tree's fourth level beside the leaf buffers that those nets feed, with one buffer fewer from the clock than the registers around them. The tree stage now moves such a register to the nearest leaf buffer of its net, and in run 2026-12-26-release it moved those three. It read both levels at 437.1 to 497.4 ps at SS on placement parasitics. On run 2026-12-26-qm-trunk, before the tree stage split the widest gated leaves, the routed figure was 407 to 493 ps (86 ps), and on run 2026-12-25-qm-grid, before the trunk, 117 ps.

The port budgets count from the mean arrival at the port registers, which is the figure that the neighbours balance to. In the sign-off of run 2026-12-26-release the mean at the 133 ``clk`` port registers is 410.6 ps at SS, 314.8 ps at TT and 259.7 ps at FF, and those registers lie within 20.2 ps of it at SS, against the sign-off's limit of 53.35 ps. The 77 ``pclk`` port registers have a mean of 134.1 ps at SS and lie within 5.1 ps of it. The slew at the top's 7,676 clock pins is at most 54.2 ps at TT (``u_victim/g_queue[20].high[8]``), so none is over ASAP7's 60 ps. Run 2026-12-26-qm-trunk had read up to 90.2 ps at 14 pins.

Latency and throughput
----------------------

The top-level testbench measures both loops at the pins and the sustained rates. Its workload run offers one descriptor and one dequeue request every cycle over 32 queues, so each queue is asked at most once in 32 cycles and its own unlink loop is hidden. The rates are counted over a steady window of 3,000 cycles. Admission is the time from the cycle in which a descriptor is taken (``ing_desc_valid`` and ``ing_desc_ready`` high) to its ``ing_adm_valid`` pulse, and the reference model fails the run if any descriptor's latency exceeds 14 cycles or differs from the first one's. The head unlink is the spacing of the ``egr_cell_valid`` pulses of two requests for one queue sent in consecutive cycles and both answered with a cell, taken over every such pair. A phase of the run offers 40 one-cell packets to queue 100 and then requests it 30 times back to back to make these pairs.

.. list-table:: Workload run (sign-off of run 2026-12-26-release)
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - admission, descriptor taken to its ``ing_adm_valid`` pulse
     - at most 14 cycles
     - 12 cycles, the same for every descriptor
   * - head unlink, spacing of back-to-back answers of one queue
     - at most 14 cycles
     - 10 cycles
   * - enqueue rate
     - 1,000 per 1,000 cycles
     - 1,000
   * - unlink rate, dequeues and evictions
     - 1,000 per 1,000 cycles
     - 1,000

The report gives the same minimum and maximum for each of the four figures. In the same sign-off every test of the testbench passed on the RTL and on the synthesized and routed netlists, the netlists each from four start states. The partition's sign-off (run 2026-12-26-qmb-chain) measured the same four figures.

Scan
----

Every flop is a scan flop, and every clock gate passes the clock while ``scan_en`` is high, so every flop shifts.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - high for the whole shift, low in ``func``
   * - ``test_mode``
     - 1
     - high in test, low in ``func``
   * - ``scan_in``, ``scan_out``
     - 5 each
     - one bit a chain

.. list-table:: Chains (make scan-shift on the routed netlists of run 2026-12-26-release)
   :header-rows: 1

   * - Chain
     - Runs through
     - Order
     - Flops
   * - 0
     - the top's own ``pclk`` flops, a lockup latch on ``pclk`` (``scan_lockup_1_qm``), then the top's ``clk`` flops
     - the ``pclk`` segment by location from ``scan_in[0]`` in strips 5 um wide, then the ``clk`` segment by clock leaf, reordered once the tree is built
     - 7,675, inverting end to end
   * - 1 + n
     - ``u_qmb<n>``, one partition each
     - by location from the partition's ``scan_in``, in strips 5 um wide
     - 1,951 each, inverting end to end

To shift the chains:

- Hold ``test_mode`` and ``scan_en`` high, and ``rst_n`` and ``presetn`` high, for the whole shift. With ``test_mode`` high a reset pin acts straight on the flops.
- Run ``clk`` and ``pclk`` at 10 ns, as the ``shift`` mode times them. Chain 0 shifted correctly with the clocks together and with either one 2.5 ns late on run 2026-12-26-release, because the lockup latch holds the bit between its two segments.
- ``scan_in[0]`` is captured by a ``pclk`` flop and ``scan_out[0]`` is launched by a ``clk`` flop. Chains 1 to 4 are on ``clk`` alone.
- The scan flop of ASAP7 (SDFH) has only a QN output, so every flop inverts and the lockup latch does not. All five chains have an odd length and invert end to end, and the pattern generator must model that.
- No chain ends on the first stage of a synchronizer. Chain 0's order in the final netlist differs from the placed one, because the ``clk`` segment is reordered after the tree is built.

``make scan-shift`` shifts twice the longest chain plus 64 bits in five runs (zeros, ones and random start states with the clocks together, ``pclk`` 2.5 ns late, ``clk`` 2.5 ns late). On the routed netlists of run 2026-12-26-release it found every chain at its length and inverting, with no wrong bit in any run.

Supply
------

Both rails are fed from bumps on M9 with 16 um pads, 45 um apart on each rail, the VSS array offset by half a pitch in both directions (the plan, Power). Each bump feeds every M9 strap of its net under its pad, at ten points 1.6 um apart along the pad's height. ``flow/qm/bumps.tcl`` places them from the floorplan, ``make qm-bumps`` writes the feed points to ``signoff/qm_bumps.toml``, where the top's sign-off reads them as its sources, and ``make qm-bumps-check`` finds that copy equal to the floorplan of run 2026-12-26-release. The sign-off of run 2026-12-26-release fed its static drop analysis from the 630 points of each rail in that file.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Bump centres (um)
     - M9 straps under each pad
     - Feed points
   * - VDD
     - 21 (3 x 7)
     - x = 40.887, 85.887, 130.887 and y = 36.72 + 45k, k = 0 to 6
     - 3
     - 630
   * - VSS
     - 21 (3 x 7)
     - x = 63.387, 108.387, 153.387 and y = 59.22 + 45k, k = 0 to 6
     - 3
     - 630

The M8 and M9 straps are 1.6 um wide, each net at 5.4 um, and via stacks join M8 to the partitions' M5 supply pins. The static drop of the two levels adds, and the specification's 3% a rail is shared as 1% for the partition and 2% for the top.

.. list-table:: Static drop, share of the supply
   :header-rows: 1

   * - Rail
     - Partition (run 2026-12-26-qmb-chain)
     - Top (run 2026-12-26-release)
     - Sum (``make signoff-ir``, run 2026-12-26-release)
     - Limit
   * - VDD
     - 0.187%
     - 1.674%, 11.7 mV at the head table
     - 1.860%
     - 3%
   * - VSS
     - 0.200%
     - 1.575%, 11.0 mV at the head table
     - 1.775%
     - 3%

The partition's sign-off read 41.7 mW for one copy on the workload run at TT (run 2026-12-26-qmb-chain), 38.2 mW of it in the register files, whose views are typical-only. The top's drop analysis draws that figure from each copy (the plan, Power), and 1.2 mW for each of its own 128x64 macros and 3.5 mW for the 2048x39, as the specification asks.

Layers
------

The block uses every layer up to M9 over its whole die, so the chip routes nothing across it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use over the block
     - Routed wire, top (run 2026-12-26-release)
   * - M1, M2
     - cell pins and supply rails at both levels, and signals on M2
     - none on M1, 97,973 um on M2
   * - M3, M4
     - signals at both levels, over a partition only the partition's own wires, and the ``egr_*`` pins on M4
     - 184,940 and 137,734 um
   * - M5
     - signals at both levels, the top's straps at 5.4 um, each partition's supply straps and pins, and the south-edge pins (``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*`` and the test ports)
     - 115,842 um
   * - M6, M7
     - the top's signals, the only layers on which top buses cross a partition, and the ``ing_*`` pins on M6
     - 60,492 and 18,419 um
   * - M8, M9
     - the supply mesh over the whole die, with the bumps on M9
     - supply only

The sign-off of run 2026-12-26-release finds no net above M7, and that of run 2026-12-26-qmb-chain none above M5 in the partition.

Hand-off views
--------------

The block is handed over as the views below. Each Liberty view is written in a session that loads only its own corner, from an SDC without a driving cell on ``clk``, so that no view takes another corner's clock-to-output and the clock port's driver is not counted into every arc. The SRAMs have typical views only, so every timing figure that passes through them carries a 10% derate and is an estimate.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - State
   * - GDS
     - ``qm/qm.gds`` with its four partitions, ``qmb/qmb.gds``
     - both from run 2026-12-26-release, ``qm`` with no router violation, no DRC marker outside the rules that stock blocks also break, and LVS clean
   * - LEF
     - ``qm/qm.lef`` for the chip, with every M9 strap in its supply pin, and ``qmb/qmb.lef`` for the top
     - ``qm`` written from the routed database of run 2026-12-26-release, and ``qmb`` from the views of run 2026-12-26-qmb-chain, which the release run rebuilt unchanged
   * - Liberty
     - ``qm/qm_slow.lib``, ``qm_typical.lib``, ``qm_fast.lib`` and the same three of ``qmb``
     - ``qm`` written from the routed database of run 2026-12-26-release with its extracted parasitics and the partition's views, and ``qmb`` from run 2026-12-26-qmb-chain with extracted parasitics and its built tree
   * - netlist
     - ``qm/qm.v`` (the top, partitions as blocks), ``qm/qm_flat.v`` (with the four copies) and ``qmb/qmb.v``
     - routed, as the release sign-offs of both levels in run 2026-12-26-release wrote them
   * - SPEF
     - ``qm_SS.spef``, ``qm_TT.spef``, ``qm_FF.spef`` and the same three of ``qmb``
     - from the same sign-off runs
   * - SDC
     - ``qm_func.sdc``, ``qm_shift.sdc``, ``qmb_func.sdc``, ``qmb_shift.sdc``, and ``qmb/qmb_budgets.sdc``
     - the constraints of each mode, and the partition's final SDC of run 2026-12-26-release with its port budgets
   * - partition budgets and bus plan
     - the plan, Budgets and Bus plan
     - bus plan held to the layout of run 2026-12-26-release by ``make signoff-bus-plan``

``make handoff`` wrote these 24 views and a manifest (``manifest.tsv``) on run 2026-12-26-release, and the flat checks read their netlist and parasitics from them.

Open items
----------

The block is signed off at both levels on run 2026-12-26-release. The partition's release sign-off gives SIGNOFF PASS with 29 checks, and the top's gives SIGNOFF PASS with 30 checks. Flat timing passes in both modes at SS and FF (``func`` +21.4 ps of setup at SS and +6.4 ps of hold at FF, ``shift`` +127.5 ps and +6.2 ps), and so does the clock insertion across both levels (409.7 to 493.3 ps at SS, a spread of 83.6 ps). The SLVT share (19.8% in the top, 7.9% in the partition and 14.0% over the design), utilization (65.9% in the top, channels of 11.688 um), the bus plan, the bump check, the scan shift, the four-state reset and the static drop of both levels added (1.860% on VDD and 1.775% on VSS) pass on the same run.

- The ECO stage is part of ``make signoff`` and edits only where the extracted routes miss. On the release run it read +21.45 ps of setup and +8.19 ps of hold in ``func`` and no clock pin over 60 ps at TT, so it made no edit. Forced on the same layout (run 2026-12-27-eco-forced), it added 4 cells, routed them clean and went through fill and the final stage, and that layout passes the top's sign-off and the flat checks.
- The partition's timing views are optimistic for hold on its outputs. On a trial layout (run 2026-12-27-ndr-chain, not the release) the top read the path from ``u_qmb0`` output ``ur_next[0]`` to its station register at +14.4 ps of hold at FF with the partition's fast view, and flat timing read -6 ps on the same layout. Hold at the partition boundary should therefore be judged flat, as ``make signoff-flat-timing`` does. On the release layout the same path reads +25.9 ps with the view and +6 ps flat. Over all 86 registered outputs of the partition, the fast view's clock-to-output arc exceeds the partition's earliest path with the early derate by 19 to 40 ps at 10 fF, and the top's early derate takes back about 10 ps of it.
