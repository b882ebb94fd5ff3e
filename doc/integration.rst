Nemertean-QM integration notes
==============================

Nemertean-QM is the queue manager of one 1.6 Tb/s pipeline, and a 12.8 Tb/s switch carries eight of them. Each is delivered as one hardened block, ``qm``, which holds four placed copies of the hardened partition ``qmb``. The ingress buffer writer sits on its west edge, the egress scheduler on its east edge and the APB host on its south edge. The ports, registers and resets are specified in the interface note. The floorplan, clocking, power feed and budgets are derived in the plan.

The figures below come from run 2026-12-28-supply, which ``make signoff`` built from an empty build at commit ``05b4cbc``, and each names its run. That commit carries the repairs of design review rows S7 to S10: the free lists in sub-lists, a direct path from the push queue to the pool, ``st_backlog``, a ``POOL_DEPTH`` of 24, a status bus of 15 bits and the credit pulse counted one cycle later. Run 2026-12-28-release rebuilt the same layout from an empty build and signed it off at both levels (Release 1.1). Release 1.0 (run 2026-12-26-release, at commit ``c6f33f2``) was the layout before these repairs.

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
- ``ing_desc_ready`` is first high at the 136th (``SWEEP_CYCLES``) ``clk`` edge after the first edge at which ``rst_n`` is seen high, and the 16 dequeue credits are granted from that cycle on (the interface note, Resets, Core reset alone). The workload run of the top's sign-off in run 2026-12-28-supply measured the sweep at 136 cycles.
- ``test_mode`` is held low in functional operation. When it is high, the synchronizers are bypassed and both resets act straight from their pins, so scan controls every reset.

The flight from each reset pin is bounded at 1.0 ns, to the first synchronizer stage in ``func`` and to every reset flop in ``shift``. The timing logs of the top's sign-off in run 2026-12-28-supply give the worst path into every register. At SS the bound holds with +870.7 ps for ``rst_n`` and +912.4 ps for ``presetn`` in ``func``, and with +89.8 ps for ``rst_n`` and +757.8 ps for ``presetn`` in ``shift``. The ``rst_n`` path in ``shift`` (into ``u_victim/g_queue[84].high[9]``) is the worst ``shift`` path at SS.

``make reset-xsim`` holds both resets low for four ``pclk`` cycles from an unknown start, releases them together, and checks the 400 ``clk`` cycles that follow. On the routed netlists of run 2026-12-28-supply it passed, with no control output unknown in 400 ``clk`` and 42 ``pclk`` cycles, and it read ``ID`` as 0x514D0001 after the sweep.

Port timing
-----------

The sign-off limits of the top set these budgets. Each delay counts from the mean clock arrival at the block's port registers, so the neighbours' share includes the chip's wire to the pins and the skew between the neighbours and that mean. Every minimum delay is zero. Inputs are driven by a BUFx4_ASAP7_75t_L and every output drives 10 fF. The clock uncertainty is 32 ps for setup and 8 ps for hold.

The slack columns are the worst path at each group of ports, setup at SS and hold at FF, all on run 2026-12-28-supply. The output figures are from the timing logs of the top's sign-off, which give the slack at every output but only the worst path into each register. The input figures are measured by ``make port-slack``, which times the top's sign-off netlist and extracted parasitics with the partition's slow and fast views, the SDC of each mode and the same derates, and reports the worst path from and to each group of ports. It reads the same output figures as the sign-off, and the same worst setup and hold of each mode at SS and FF. On that run every path in ``func``, ports included, keeps at least +10.6 ps of setup at SS and +7.0 ps of hold at FF.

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
     - +88.8 ps
     - +305.6 ps
     - +12.4 ps
     - +46.5 ps
   * - ``egr_*``
     - ``func``
     - ``core``
     - 530 ps
     - +229.0 ps
     - +310.6 ps
     - +20.0 ps
     - +33.1 ps
   * - ``apb_*``
     - ``func``
     - ``pclk``
     - 4.5 ns
     - +5,180.1 ps
     - +5,311.6 ps
     - +19.3 ps
     - +47.4 ps
   * - every port
     - ``shift``
     - ``core`` or ``pclk``
     - 3.0 ns
     - +6,451.8 ps
     - +6,587.7 ps
     - +6.3 ps
     - +33.1 ps

- On run 2026-12-28-supply the worst output for setup at SS is ``ing_desc_ready``, and the worst output for hold at FF is ``egr_cell[12]`` in both modes. The worst ``shift`` output is ``scan_out[1]``. At TT and FF the worst setup path of the whole block starts at ``ing_desc_valid``. The worst input path at SS starts there too and ends at the enable of the clock gate ``u_ingress/u_cg_a0``, in both modes.
- The thinnest input hold on run 2026-12-28-supply is in ``shift``, from ``scan_in[0]`` into the scan input of a ``u_apb`` register. In ``func`` it is from ``ing_desc[35]`` into the sampler's hash register (``u_ingress/sample_hash[19]``). The hold figures assume the zero minimum delays, so the chip's own wire and skew add to them.
- ``scan_out`` is sampled only in ``shift``, so it has no budget in ``func``.
- The budgets between the top and its partitions are internal to the block, and they are handed over with the bus plan (the plan, Budgets and Bus plan).

Clock insertion
---------------

Insertion from ``clk`` is capped at 595 ps across both levels, with a spread within 100 ps (the plan, Clocking). ``make signoff-clock-tree`` times the flat design on extracted parasitics, late, in ``func``, and reads every register and macro clock pin. The clock enters at ``clk`` in the south channel, runs up a trunk to the centre of the band and reaches the four partitions through an H of equal branches, and the top's own tree hangs on the same centre buffer.

.. list-table:: Insertion from ``clk`` (make signoff-clock-tree on run 2026-12-28-supply)
   :header-rows: 1

   * - Sinks
     - Count
     - SS
     - FF
   * - the top's own registers and SRAMs
     - 8,648
     - 404 to 499 ps
     - 258 to 322 ps
   * - each of ``u_qmb0`` to ``u_qmb3``
     - 2,208
     - 453 to 499 ps
     - 274 to 307 ps
   * - all sinks
     - 17,480
     - 404 to 499 ps, spread 96 ps
     - 258 to 322 ps, spread 65 ps

The cap and the spread hold at both corners. At SS the earliest sink is ``u_victim/g_queue[5].count[12]`` at 403.5 ps and the latest the shadow buffer's clock pin at 499.3 ps, a spread of 95.8 ps against the limit of 100 ps. Both ends are the top's own sinks, and the sinks of each partition span 43.6 ps. In Release 1.0 the spread was 83.6 ps (409.7 to 493.3 ps). On run 2026-12-26-qm-scanfix the spread at SS was 110 ps, because three of the top's registers (``u_dequeue/req_queue[6]``, ``u_victim/w_admit_unlink`` and ``g_station[0].u_station/part_lw_valid``) hung on nets of the tree's fourth level beside the leaf buffers that those nets feed, with one buffer fewer from the clock than the registers around them. The tree stage now moves such a register to the nearest leaf buffer of its net. In run 2026-12-28-supply it found none to move, and it read both levels at 427.8 to 524.4 ps at SS on placement parasitics. On run 2026-12-26-qm-trunk, before the tree stage split the widest gated leaves, the routed figure was 407 to 493 ps (86 ps), and on run 2026-12-25-qm-grid, before the trunk, 117 ps.

The port budgets count from the mean arrival at the port registers, which is the figure that the neighbours balance to. In the top's sign-off of run 2026-12-28-supply the mean at the 133 ``clk`` port registers is 436.5 ps at SS, 333.8 ps at TT and 274.8 ps at FF, and those registers lie within 28.2 ps of it at SS, against the sign-off's limit of 53.35 ps. The mean at SS is 25.9 ps later than in Release 1.0 (410.6 ps), so the neighbours must balance to the new figure. The 77 ``pclk`` port registers have a mean of 133.1 ps at SS and lie within 5.1 ps of it. The slew at the top's 8,729 clock pins is at most 51.6 ps at TT (``u_apb/read_enqueued[1]``), so none is over ASAP7's 60 ps. Run 2026-12-26-qm-trunk had read up to 90.2 ps at 14 pins.

Latency and throughput
----------------------

The top-level testbench measures both loops at the pins and the sustained rates. Its workload run offers one descriptor and one dequeue request every cycle over 32 queues, so each queue is asked at most once in 32 cycles and its own unlink loop is hidden. The rates are counted over a steady window of 3,000 cycles. Admission is the time from the cycle in which a descriptor is taken (``ing_desc_valid`` and ``ing_desc_ready`` high) to its ``ing_adm_valid`` pulse, and the reference model fails the run if any descriptor's latency exceeds 14 cycles or differs from the first one's. The head unlink is the spacing of the ``egr_cell_valid`` pulses of two requests for one queue sent in consecutive cycles and both answered with a cell, taken over every such pair. A phase of the run offers 40 one-cell packets to queue 100 and then requests it 30 times back to back to make these pairs.

.. list-table:: Workload run (top's sign-off of run 2026-12-28-supply)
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

The report gives the same minimum and maximum for each of the four figures. In the same sign-off all 15 runs of the testbench passed on the RTL and on the synthesized and routed netlists, the netlists each from four start states. The partition's release sign-off of run 2026-12-28-supply measured the same four figures.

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

.. list-table:: Chains (make scan-shift on the routed netlists of run 2026-12-28-supply)
   :header-rows: 1

   * - Chain
     - Runs through
     - Order
     - Flops
   * - 0
     - the top's own ``pclk`` flops, a lockup latch on ``pclk`` (``scan_lockup_1_qm``), then the top's ``clk`` flops
     - the ``pclk`` segment by location from ``scan_in[0]`` in strips 5 um wide, then the ``clk`` segment by clock leaf, reordered once the tree is built
     - 8,728, not inverting end to end
   * - 1 + n
     - ``u_qmb<n>``, one partition each
     - by location from the partition's ``scan_in``, in strips 5 um wide
     - 2,196 each, not inverting end to end

To shift the chains:

- Hold ``test_mode`` and ``scan_en`` high, and ``rst_n`` and ``presetn`` high, for the whole shift. With ``test_mode`` high a reset pin acts straight on the flops.
- Run ``clk`` and ``pclk`` at 10 ns, as the ``shift`` mode times them. Chain 0 shifted correctly with the clocks together and with either one 2.5 ns late on run 2026-12-28-supply, because the lockup latch holds the bit between its two segments.
- ``scan_in[0]`` is captured by a ``pclk`` flop and ``scan_out[0]`` is launched by a ``clk`` flop. Chains 1 to 4 are on ``clk`` alone.
- The scan flop of ASAP7 (SDFH) has only a QN output, so every flop inverts and the lockup latch does not. A chain therefore inverts end to end when its length is odd. In run 2026-12-28-supply all five chains have an even length and do not invert, and the pattern generator must take the parity from the netlist that it is given.
- No chain ends on the first stage of a synchronizer. Chain 0's order in the final netlist differs from the placed one, because the ``clk`` segment is reordered after the tree is built.

``make scan-shift`` shifts twice the longest chain plus 64 bits in five runs (zeros, ones and random start states with the clocks together, ``pclk`` 2.5 ns late, ``clk`` 2.5 ns late). On the routed netlists of run 2026-12-28-supply it found every chain at its length and not inverting, with no wrong bit in any run.

Supply
------

Both rails are fed from bumps on M9 with 16 um pads, 45 um apart on each rail, the VSS array offset by half a pitch in both directions (the plan, Power). Each bump feeds every M9 strap of its net under its pad, at ten points 1.6 um apart along the pad's height. ``flow/qm/bumps.tcl`` places them from the floorplan, ``make qm-bumps`` writes the feed points to ``signoff/qm_bumps.toml``, where the top's sign-off reads them as its sources, and ``make qm-bumps-check`` finds that copy equal to the floorplan of run 2026-12-28-supply. The top's sign-off in that run fed its static drop analysis from the 630 points of each rail in that file.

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
     - Partition (run 2026-12-28-supply)
     - Top (run 2026-12-28-supply)
     - Sum (``make signoff-ir``, run 2026-12-28-supply)
     - Limit
   * - VDD
     - 0.187%
     - 1.676%, 11.7 mV at the head table
     - 1.862%
     - 3%
   * - VSS
     - 0.201%
     - 1.577%, 11.0 mV at the head table
     - 1.778%
     - 3%

The partition's release sign-off read 42.0 mW for one copy on the workload run at TT (run 2026-12-28-supply), 38.2 mW of it in the register files, whose views are typical-only. The top's drop analysis draws that figure from each copy (the plan, Power), and 1.2 mW for each of its own 128x64 macros and 3.5 mW for the 2048x39, as the specification asks.

Layers
------

The block uses every layer up to M9 over its whole die, so the chip routes nothing across it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use over the block
     - Routed wire, top (run 2026-12-28-supply)
   * - M1, M2
     - cell pins and supply rails at both levels, and signals on M2
     - none on M1, 104,056 um on M2
   * - M3, M4
     - signals at both levels, over a partition only the partition's own wires, and the ``egr_*`` pins on M4
     - 201,271 and 142,624 um
   * - M5
     - signals at both levels, the top's straps at 5.4 um, each partition's supply straps and pins, and the south-edge pins (``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*`` and the test ports)
     - 130,109 um
   * - M6, M7
     - the top's signals, the only layers on which top buses cross a partition, and the ``ing_*`` pins on M6
     - 61,287 and 24,942 um
   * - M8, M9
     - the supply mesh over the whole die, with the bumps on M9
     - supply only

The top's sign-off of run 2026-12-28-supply finds no net above M7, and the partition's release sign-off of that run none above M5 in the partition.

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
     - both from run 2026-12-28-supply, ``qm`` with no router violation, no DRC marker outside the rules that stock blocks also break, and LVS clean
   * - LEF
     - ``qm/qm.lef`` for the chip, with every M9 strap in its supply pin, and ``qmb/qmb.lef`` for the top
     - ``qm`` written from the routed database of run 2026-12-28-supply, and ``qmb`` from the partition's abstract of the same run
   * - Liberty
     - ``qm/qm_slow.lib``, ``qm_typical.lib``, ``qm_fast.lib`` and the same three of ``qmb``
     - ``qm`` written from the routed database of run 2026-12-28-supply with its extracted parasitics and the partition's views, and ``qmb`` from the same run with extracted parasitics and its built tree
   * - netlist
     - ``qm/qm.v`` (the top, partitions as blocks), ``qm/qm_flat.v`` (with the four copies) and ``qmb/qmb.v``
     - routed, as the in-chain sign-offs of both levels in run 2026-12-28-supply wrote them
   * - SPEF
     - ``qm_SS.spef``, ``qm_TT.spef``, ``qm_FF.spef`` and the same three of ``qmb``
     - from the same sign-off runs
   * - SDC
     - ``qm_func.sdc``, ``qm_shift.sdc``, ``qmb_func.sdc``, ``qmb_shift.sdc``, and ``qmb/qmb_budgets.sdc``
     - the constraints of each mode, and the partition's final SDC of run 2026-12-28-supply with its port budgets
   * - partition budgets and bus plan
     - the plan, Budgets and Bus plan
     - bus plan held to the layout of run 2026-12-28-supply by ``make signoff-bus-plan``

``make handoff`` wrote these 24 views and a manifest (``manifest.tsv``) on run 2026-12-28-supply, and the flat checks read their netlist and parasitics from them.

Open items
----------

The block is signed off at both levels on run 2026-12-28-release, which rebuilt the layout of run 2026-12-28-supply from an empty build folder with one ``make signoff SIGNOFF_FLAGS=--release`` (``strmcmp`` finds the GDS of each level equal). The partition's release sign-off gives SIGNOFF PASS with 29 checks, and the top's gives SIGNOFF PASS with 30 checks, with the same figures as run 2026-12-28-supply. Every check across the levels passes on both runs.

Flat timing of run 2026-12-28-supply passes in both modes at SS and FF (``func`` +10.6 ps of setup at SS and +7.0 ps of hold at FF, ``shift`` +89.8 ps and +6.3 ps), and so does the clock insertion across both levels (403.5 to 499.3 ps at SS, a spread of 95.8 ps). The SLVT share (18.9% in the top, 9.0% in the partition and 13.9% over the design), utilization (67.1% in the top and 63.8% in the partition, channels of 11.688 um), the bus plan, the bump check, the scan shift, the four-state reset and the static drop of both levels added (1.862% on VDD and 1.778% on VSS) pass on the same run.

- The ECO stage is part of ``make signoff`` and edits only where the extracted routes miss. In run 2026-12-28-supply it found -32.30 ps of setup and 9 slew and capacitance violators, added 10 buffers, and ended at +10.56 ps of setup and +7.02 ps of hold in ``func``, and +5.29 ps of hold with the test ports free. Its closing count of 257 routing violations is the report of a router run that stopped on DRT-1231 and was started again, so after such a retry the count does not describe the written database, which the top's sign-off finds free of routing violations. Forced on the Release 1.0 layout (run 2026-12-27-eco-forced), the stage had added 4 cells, routed them clean and gone through fill and the final stage, and that layout passed the top's sign-off and the flat checks.
- The partition's timing views are optimistic for hold on its outputs. On a trial layout (run 2026-12-27-ndr-chain, not the release) the top read the path from ``u_qmb0`` output ``ur_next[0]`` to its station register at +14.4 ps of hold at FF with the partition's fast view, and flat timing read -6 ps on the same layout. Hold at the partition boundary should therefore be judged flat, as ``make signoff-flat-timing`` does. On the layout of run 2026-12-28-supply the thinnest such path is from ``u_qmb0`` output ``ur_queue[3]`` to its station register, at +26.6 ps of hold at FF with the fast view in the top's sign-off and +10.2 ps flat (``make bus-slack``). On the partition of run 2026-12-27-chain, over all 86 registered outputs, the fast view's clock-to-output arc exceeded the partition's earliest path with the early derate by 19 to 40 ps at 10 fF, and the top's early derate takes back about 10 ps of it. That comparison was not repeated on the partition of run 2026-12-28-supply.
