Nemertean-QM integration notes
==============================

Nemertean-QM is the queue manager of one 1.6 Tb/s pipeline, and a 12.8 Tb/s switch carries eight of them. Each is delivered as one hardened block, ``qm``, which holds four placed copies of the hardened partition ``qmb``. The ingress buffer writer sits on its west edge, the egress scheduler on its east edge and the APB host on its south edge. The ports, registers and resets are specified in the interface note. The floorplan, clocking, power feed and budgets are derived in the plan.

The block routes signals on M1 to M7 and covers the whole die with its power mesh on M8 and M9, so the chip routes nothing across it.

Neighbours
----------

The block needs the following from the blocks around it.

- Ingress buffer writer (west). It may offer a descriptor in any cycle, and a descriptor is taken only when ``ing_desc_ready`` is high. It must not interleave the cells of two packets on one queue, and it writes each admitted cell's data at the pointer returned on ``ing_adm`` (the interface note, Ingress).
- Egress scheduler (east). It sends one dequeue request for each credit it holds, and sets its credit count to zero whenever it sees ``rst_n`` low. It must take every ``egr_cell`` and ``egr_evict`` report in the cycle it is driven, because these outputs have no ready signal.
- Cell buffer. A dequeued cell can be handed out again ``REUSE_MIN`` cycles after it leaves on ``egr_cell``, so the buffer must serve the egress read of that cell within that time (the interface note, Reuse of dequeued cells).
- APB host (south). A 32-bit APB master on ``pclk``. An access to a core register during a core reset or the sweep that follows it ends at once with ``apb_pslverr``, and the host must allow for that.
- Clock. The neighbours balance their port registers to the block's insertion delay, which the plan caps (Clocking). The chip's tree therefore treats the ``clk`` pin as one sink with that insertion behind it.
- Supply. Both rails come from bumps on M9 over the whole die, at the pitch and pad size that the plan derives (Power).

Clocks and resets
-----------------

The clock periods, the reset behaviour and the minimum reset lengths are specified in the interface note (Ports, Resets). For the chip this means:

- Both clocks must run during every reset. The resets can be asserted together or apart, and released in either order.
- The resets are asserted asynchronously at the pins. The block releases each one through two-stage synchronizers in both of its clock domains, so the chip adds no synchronizer of its own. The flight from each reset pin to the first synchronizer stage is bounded at 1.0 ns.
- The chip drives one ``rst_n``. The block passes the synchronized core reset to its partitions itself.
- ``test_mode`` is held low in functional operation. When it is high, the synchronizers are bypassed and both resets act straight from their pins, so scan controls every reset.
- ``clk`` enters at the centre of the channel between the two southern partitions, and ``pclk`` under the west strip (the plan, Floorplan).

Port budgets
------------

The sign-off limits of the top set these budgets. Each delay counts from the mean clock arrival at the block's port registers, so the neighbours' share includes the chip's wire to the pins and the skew between the neighbours and that mean. Every minimum delay is zero. Inputs are driven by a BUFx4_ASAP7_75t_L and every output drives 10 fF. The clock uncertainty is 32 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay (max)
     - Output delay (max)
     - Left inside the block
   * - ``ing_*``
     - ``func``
     - ``core``
     - 430 ps
     - 430 ps
     - 605 ps
   * - ``egr_*``
     - ``func``
     - ``core``
     - 530 ps
     - 530 ps
     - 505 ps
   * - ``apb_*``
     - ``func``
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
     - 5.468 ns
   * - every port
     - ``shift``
     - ``core`` or ``pclk``
     - 3.0 ns
     - 3.0 ns
     - 6.968 ns

The last column is the period less the delay and the setup uncertainty. ``scan_out`` is sampled only in ``shift``, so it has no budget in ``func``. The budgets between the top and its partitions are internal to the block, and they are handed over with the bus plan (the plan, Budgets and Bus plan).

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

.. list-table::
   :header-rows: 1

   * - Chain
     - Runs through
     - Flops
   * - 0
     - the top's own ``pclk`` flops, then its ``clk`` flops behind a lockup latch on ``pclk``
     - 7,675, inverting end to end (scan shift simulation on the routed top of run 2026-12-25-qm-gds)
   * - 1 to 4
     - ``u_qmb0`` to ``u_qmb3``, one partition each
     - 1,951 each, inverting end to end (same simulation, clock tree stage of run 2026-12-25-qmb-route)

- The scan flop of ASAP7 (SDFH) has only a QN output, so every flop inverts. A chain inverts end to end when its length is odd, and the pattern generator must model that.
- ``scan_in[0]`` feeds a ``pclk`` flop and ``scan_out[0]`` follows a ``clk`` flop, and the shift SDC times each of them on that clock.
- Shift runs with both clocks at 10 ns, within the budgets above.
- No chain ends on the first stage of a synchronizer.
- Chain 0 is ordered by location at placement and again by clock leaf once the tree is built, so its order in the final netlist differs from the placed one.

Hand-off views
--------------

The block is handed over as the views below. Each Liberty view is written in a session that loads only its own corner, from an SDC without a driving cell on ``clk``, so that no view takes another corner's clock-to-output and the clock port's driver is not counted into every arc. The SRAMs have typical views only, so every timing figure that passes through them carries a 10% derate and is an estimate.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - State
   * - GDS
     - ``qm`` with its four partitions
     - ``qmb`` from its routed run 5 (run 2026-12-25-qmb-route), ``qm`` not built
   * - LEF
     - ``qm`` for the chip, ``qmb`` for the top
     - ``qmb`` from its routed run 5, ``qm`` not built
   * - Liberty
     - ``qm`` and ``qmb``, slow and fast corners
     - ``qmb`` from its routed run 5 with extracted parasitics and its built tree, ``qm`` not built
   * - netlist
     - flat ``qm`` with its partitions, and ``qmb``
     - ``qmb`` routed, ``qm`` at global route (run 2026-12-25-qm-clock)
   * - SPEF
     - ``qm`` and each ``qmb`` copy, slow and fast corners
     - ``qmb`` from its sign-off run, ``qm`` not built
   * - SDC
     - ``func`` and ``shift`` for ``qm`` and ``qmb``
     - written
   * - partition budgets and bus plan
     - the plan, Budgets and Bus plan
     - written, derived at the planned outline

Open items
----------

- The block is not signed off. The partition passes its sign-off run (run 5 of 2026-12-25-qmb-route). The top is globally routed (run 2026-12-25-qm-clock), but its detailed routing did not finish, so it has no GDS and no sign-off run.
- Hold across the partition boundary is seen only in flat timing, which needs the routed top. The partition's own hold margin is +6.9 ps at FF.
- Clock insertion across both levels is 442.5 to 559.0 ps at the top's tree stage with placement parasitics, a spread of 116.5 ps against the 100 ps that the neighbours balance to (the plan, Clocking).
- The top's static drop has not been run, since it needs the routed top. The partition's own drop is 0.20%.
- The partition's outputs are timed into 10 fF, while the top's band wire adds up to 21 fF. The difference, about 10 ps, falls on the top's side of each bus.
