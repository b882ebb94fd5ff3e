Nemertean-QM plan
=================

Nemertean-QM is the queue manager of one 1.6 Tb/s switch pipeline. It admits or drops every arriving 256-byte cell with approximate fair dropping (AFD), links admitted cells into 128 queues in an 8,192-cell buffer, and unlinks cells for the egress scheduler. When the buffer runs short it evicts head cells from the queues that most exceed their share. The block runs at 937.5 MHz (1,067 ps), which is the cell rate of 781.25 M cells/s plus 20% speedup, in ASAP7.

The pins and registers are specified in the interface note. This plan gives the structure, the pipelines, the buses between the levels, the floorplan and the clocking, and derives the main sizes and margins.

Levels and units
----------------

The top ``qm`` holds the head table, the tail table and the shadow buffer, and the per-queue flip-flop state. The partition ``qmb`` is hardened once and placed four times as ``u_qmb0`` (north-west), ``u_qmb1`` (north-east), ``u_qmb2`` (south-west) and ``u_qmb3`` (south-east). Each copy owns a quarter of the cells and a quarter of the flow counts. A partition learns its number from the pins ``part_id[1:0]``, which the top ties, because a hardened block is placed without parameter overrides.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``qm_ingress``
     - qm
     - west input register, sampler, tail-table read, lookup dispatch
   * - ``qm_admit``
     - qm
     - in-order write-back, tail forwarding, admit or drop, link write, fair-share update, ``ing_adm``
   * - ``qm_shadow``
     - qm
     - sample buffer, shadow buffer as a circular FIFO, retirement, decrements, shadow counts
   * - ``qm_victim``
     - qm
     - excess scores, eviction set, best ready member each cycle
   * - ``qm_dequeue``
     - qm
     - request buffer and credits, unlink arbitration, head-table read, busy bits, unlink completion, ``egr_cell`` and ``egr_evict``
   * - ``qm_pool``
     - qm
     - free pointers from the four partitions, take signals, free-cell count
   * - ``qm_apb``
     - qm
     - APB slave on ``pclk``, register handshake to the core, error response while the core is in reset
   * - ``qm_init``
     - qm
     - reset synchronizers, sweep of the head and tail tables, wait for the partitions' sweeps, credit grant
   * - ``qm_station``
     - qm
     - launch and capture registers of every bus, one instance per partition
   * - ``qmb_link``
     - qmb
     - four link macros, port arbitration, link-write forwarding
   * - ``qmb_free``
     - qmb
     - four free lists threaded through the link macros, supply of free pointers to the top
   * - ``qmb_count``
     - qmb
     - flow-count shard (two macros as one 128 x 128 array), row window, decrement queue
   * - ``qmb_drop``
     - qmb
     - drop test with a 16-bit LFSR and a two-stage multiply and compare
   * - ``qmb_walker``
     - qmb
     - unlink requests, link read, response, recycling of unlinked cells
   * - ``qmb_tracker``
     - qmb
     - ``ENTRIES`` eviction entries and the in-flight unlinks, collision checks, recycle timing, eviction credits

Shared constants stand in ``rtl/qm_pkg.sv``. Every SRAM is reached through ``mem_1r1w_128x64`` or ``mem_1rw_2048x39``, every clock gate through ``cg_icg`` and every synchronizer through ``sync_2ff``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Memory
     - Wrapper (macro)
     - Count
     - Word
   * - qm
     - head table
     - ``mem_1r1w_128x64`` (``fakeregfile_128x64``)
     - 1
     - head (15:0), dequeue count (39:16), eviction count (63:40)
   * - qm
     - tail table
     - ``mem_1r1w_128x64``
     - 1
     - spare (15:0), fair share (31:16), epoch (35:32), enqueue count (63:36)
   * - qm
     - shadow buffer
     - ``mem_1rw_2048x39`` (``fakeram7_2048x39``)
     - 1
     - queue (38:32), flow hash (31:0)
   * - qmb
     - link macro
     - ``mem_1r1w_128x64``
     - 4
     - four 16-bit next pointers, slot ``k`` in bits ``16k+15:16k``
   * - qmb
     - flow-count shard
     - ``mem_1r1w_128x64``
     - 2
     - four 16-bit counts each; macro 0 holds columns 0 to 3, macro 1 columns 4 to 7

The 1R1W macro registers its read address on the rising edge and drives the word about 220 ps later, so a read is registered into a flip-flop on the next edge: two cycles from address to registered data. A write takes effect at the edge, and a read of the same row at the same edge returns the old word. The 1RW macro behaves alike, with one access per cycle. The shipped ``fakeregfile_128x64`` model has other ports than its LEF, so the project keeps its own model of each macro under ``rtl/macros``. The SRAMs keep their contents through reset.

Flow counts are indexed by the flow hash: bits 11:10 name the shard partition, bits 9:3 the row and bits 2:0 the count in the row.

Admission pipeline
------------------

An arrival is taken into the west input register, reads its queue's tail word, and is sampled or not. Its lookup goes to the shard partition with the count index, the increment bit and the fair share just read. The partition reads the count row, merges the row window and its own increment, and runs the drop test in two stages. The result comes back to ``qm_admit``, which handles arrivals in order, one per cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - west input register
     - 1
   * - tail-table read, data registered
     - 2
   * - lookup launch at the top station, flight, capture in the partition
     - 1
   * - shard row read, data registered, window merge
     - 2
   * - drop test, 16 x 16 multiply and compare
     - 2
   * - result launch, flight, capture at the top
     - 1
   * - write-back and cell pointer
     - 1
   * - output register to the west pins
     - 1
   * - margin
     - 3
   * - total
     - 14

Write-back takes the descriptor's spare pointer, the new spare from the pool, and the fair share and counts, with forwarding from every older arrival to the same queue that has passed write-back since this arrival's tail read. It writes the tail word back once, issues the link write ``link[spare] = new spare`` to the spare's partition, adds one to the queue's occupancy and updates the fair share when the epoch has moved. A dropped arrival writes the tail word back unchanged but for the share and epoch.

Unlink pipeline
---------------

``qm_dequeue`` chooses one unlink each cycle: the request at the head of the buffer when its queue is not busy, else the eviction from ``qm_victim``. Issue sets the queue's busy bit and takes one from its live occupancy. The head-table read gives the head pointer, whose bits 12:11 name the owning partition. An eviction is cancelled at this point when that partition has no eviction credit, which clears the busy bit and gives the cell back to the occupancy. The request flies to the partition, which checks it against its tracker, reads the link word and returns the next pointer. The top writes the new head, clears the busy bit, reports the cell on ``egr_cell`` or ``egr_evict``, and sends the partition an acknowledgement.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - issue register
     - 1
   * - head-table read, data registered
     - 2
   * - request launch, flight, capture in the partition
     - 1
   * - tracker check and link read, data registered
     - 2
   * - forward from colliding link writes
     - 1
   * - response launch, flight, capture at the top
     - 1
   * - new head written and forwarded to issue
     - 1
   * - margin
     - 5
   * - total
     - 14

An empty-queue request skips the head-table read and the partition. Its empty code passes through a delay line as long as the round trip, so responses leave in request order.

Victim search
-------------

``qm_victim`` keeps each queue's occupancy (13 bits), the bits of its score above the lowest two (12 bits) and a non-empty bit. The score's lowest two bits are those of the occupancy, so the search reads scores without adders. Three read-modify-write ports update the arrays: admission, unlink and shadow sample. Events on one queue in one cycle are merged into the admission or the unlink port.

Each port reads its entry in the event cycle through an AND-OR tree and registers it, and the add and the write follow in the next cycle. A port that reads an entry while the write stage holds an update of the same queue takes that update's result, so two updates of one queue in consecutive cycles both count. An admission sets the non-empty bit in its own cycle, because a dequeue may follow it in the next cycle. An unlink clears the bit with its write, one cycle later, which no reader sees because the queue stays busy until the unlink completes. The ``QUEUE_STATE`` read uses the admission port's registered read, so it reaches ``qm_apb`` one cycle after the tail word.

The 128 queues form 16 search groups of eight (queue ``q`` in group ``q mod 16``), so that neighbouring queues fall in different groups. The search takes three cycles before issue:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - t - 3
     - A
     - ready bits (non-empty and not busy) and scores read; best of each half group of four, two comparator levels
   * - t - 2
     - B
     - best of each group, one comparator level; the 120 pairwise orders of the 16 names and each name against the mean, registered
   * - t - 1
     - S
     - names of busy queues dropped; the first standing name by the stored order found three times (no issue, head request issued, candidate issued) and the one matching this cycle's issue registered as the candidate
   * - t
     - issue
     - the candidate issued when no dequeue takes the slot and its score is above the mean

Stage S compares nothing. It masks and picks with AND-OR terms, and the issue of the same cycle, which waits on the head request's busy lookup, only selects among the three picks at the candidate register. Every unlink issued since stage A has dropped its queue's name, so the candidate is neither busy nor empty at issue, and the issue check reads only its registered mean bit.

A group whose name was dropped offers nothing for that cycle. We accept this instead of carrying each group's runner-up, which would need the order of 32 names (496 comparators) in stage B. The eviction runs of the testbench measure one eviction a cycle with 16 members spread over all groups.

Unlink protocol
---------------

A queue is a linked list from its head cell to its spare cell. The head table holds the head, the tail table the spare, and ``link[c]`` of each cell that is not the spare holds the next cell. An enqueue writes only ``link[old spare]``, and an unlink reads only ``link[head]``, so the two meet on one cell only when the queue is empty, which the live occupancy rules out.

A partition keeps every unlink from its acceptance until its cell is back on a free list:

1. The request is captured, and its cell is compared with every cell that the tracker holds. A match sets the protocol-error flag, which the top gathers into ``STATUS``. The request is still answered.
2. The link word is read. A link write to the same cell that is captured in the read's window is forwarded into the answer.
3. The response carries the queue, the unlinked cell and the next pointer.
4. The cell stays held until the top's acknowledgement arrives and then for ``DRAIN_CYCLES`` more, which covers a head-table read that began before the new head was written.
5. The cell is pushed on its macro's free list. An eviction's entry is then freed and one eviction credit is returned.

The tracker is one first-in, first-out list of ``ENTRIES`` slots that holds dequeues and evictions alike. Every unlink stays 4 + A + ``DRAIN_CYCLES`` + 1 cycles, where A (4) is the time from the response register to the capture of its acknowledgement, 13 cycles in all. At most one unlink reaches a partition per cycle, so the list can never hold more than 13, and a dequeue always finds a slot as long as ``ENTRIES`` is at least 13. Evictions are also rationed by credits: each partition grants ``ENTRIES`` credits after its sweep and one more for each eviction slot freed, when its cell leaves for the free list. The top checks the credit after the head-table read, because only then is the owner known, and a cancelled eviction clears its busy bit and gives its cell back to the occupancy. The protocol models showed that a tracker smaller than the hold time would refuse a dequeue once evictions fill it.

A queue can issue its next unlink only after its new head has been written. The busy bit is cleared at the edge after the head-table write, and the next issue reads the table, so no bypass of the new head is needed.

Sizing the tracker
~~~~~~~~~~~~~~~~~~

An eviction credit is away from the top for the whole loop: request launch and flight (2), residency in the partition (13), credit flight and the counter update (2), 17 cycles in all. If every victim's head lies in one partition and one eviction is issued every cycle, that partition needs as many entries as the credit loop has cycles, so ``ENTRIES`` must be at least 17. The accepted range is 16 to 32, and we set ``ENTRIES`` to 32 because the partition came out well under its first estimate of 22,000 cells (see Floorplan). With 32 entries the credit stall cannot occur in legal traffic, and the eviction runs of the testbench measure one eviction a cycle into one partition instead.

Free lists and pool
-------------------

Each link macro threads its own free list through its words. After the sweep the first two rows of each macro are the initial spares, and rows 2 to 127 hold 504 free cells. Queue ``q`` starts with the spare in partition ``q[1:0]``, macro ``q[3:2]``, row ``q[6]`` and slot ``q[5:4]``.

A partition offers one free pointer for each take pulse that it receives from the top. ``qm_pool`` keeps ``POOL_DEPTH`` (24) pointers per partition, sends a take pulse whenever it uses one, and grants 24 takes to each partition after its sweep. Write-back takes from the fullest of the four, lowest number first, except that a partition that reports a backlog (below) goes before the others.

Admission needs one pointer a cycle wherever the free cells lie, even when every free cell of the buffer sits in one macro. Three things stand in the way of a single macro:

- A pop reads the link word of the list's head, and the word is back two cycles later. A single list can therefore give one pointer in three cycles.
- The walker has the macro's read port first. When the unlinks read one macro in every cycle, that macro's list cannot be popped, although every unlinked cell is pushed onto it.
- The top's link write has the macro's write port first. When the admissions write links into one macro in every cycle, no released cell can be pushed onto that macro's list.

The free list of a macro is therefore three sub-lists, each threaded through the macro's words with the link of a cell pointing to the next cell of the same sub-list. The sweep threads cell ``c`` to cell ``c + 3``, so sub-list ``k`` starts with cell ``8 + k`` and holds 168 cells. Pushes go to the three sub-lists in turn and so do pops, which keeps them one first-in, first-out list with lengths that differ by at most one. Because pops take the sub-lists in turn, a sub-list is popped again at the earliest three cycles after its last pop, when its new head is back, and a macro can give a pointer in every cycle. A pop from a one-cell sub-list needs no link read, and a push into an empty sub-list writes no link.

A cell released by the tracker waits in its macro's four-entry push queue until the macro's write port is free of the top's link writes. A macro whose push queue holds a cell gives that cell to the pool directly when a take is owed, with no link read or write, and does not pop its sub-lists in that cycle, so a pop and a push never meet on one macro. The partition answers a take from a push queue first, round robin over the macros whose queue holds a cell, and otherwise pops a sub-list, round robin over the macros whose next sub-list holds a cell and whose read port the walker leaves free. The choice is made from registered state and the take just captured. ``st_free`` counts the cells on the sub-lists and in the push queues.

The two exits from the push queue cover the two ports:

- The direct path needs no read port, so the cells that the walker frees in its macro reach the pool at the rate at which they are freed.
- A partition raises ``st_backlog`` while any of its push queues holds two or more cells, and the pool then takes from it first. Only one link write is made per cycle, so only one macro's write port is held in a cycle, and its queue drains through the takes that the backlog draws. The tracker releases a cell only when its push queue has room, so cells wait in the tracker while the pool reacts, and its 32 entries cover that.

The pool covers the loop of a take and the time in which a partition that holds every free cell cannot answer takes. A used slot is filled again five cycles later (take launch and flight, the choice in the partition, the pointer's flight back), so five of a partition's slots are in flight at one admission a cycle. When the walker starts to read the macro that holds the free cells in every cycle, no pop of that macro is possible until the first cell that it unlinked comes back through the direct path, 15 cycles later. The remaining 19 slots cover those 15 admissions. Each partition counts the takes that it owes, up to ``POOL_DEPTH``.

A released cell reaches the pool no sooner than through the direct path, one cycle after it enters the push queue. A dequeued or evicted cell then appears on ``ing_adm`` at the earliest 13 cycles after it left on ``egr_cell`` or ``egr_evict``, one cycle more than ``REUSE_MIN``.

Flow counts
-----------

The shard reads one row per cycle. A sampled arrival's increment rides on its lookup and is written with the read-modify-write of that row. A decrement for a retiring sample waits in a four-entry queue and takes a read cycle that no lookup needs. When the queue holds two or more decrements, the oldest one takes the read slot of an unsampled lookup whose row is not in the window, and that lookup skips the drop test and is admitted. A decrement never takes the slot of a sampled lookup, so the single write port is never booked twice. The row window holds the last three rows written, so a run of lookups to one row does not use the macro.

Samples are one in four, so at most one decrement is queued for every three unsampled lookups, and the queue cannot overflow. The skip rule costs the drop test on at most one arrival in four, and only when the arrivals' rows miss the window.

Reset and initialisation
------------------------

``qm_init`` synchronizes ``rst_n`` into ``clk`` and ``pclk``, and ``qm_apb`` synchronizes ``presetn`` into both. The synchronized core reset reaches each partition's ``rst_n`` pin through one register at the top station. ``test_mode`` bypasses the synchronizers so that scan controls every reset.

After the reset is released, the top sweeps the 128 rows of the head and tail tables, and each partition sweeps its four link macros and two count macros and threads its free lists. Each partition reports the end of its sweep on its status bus. When all four are done, ``qm_init`` raises ``ing_desc_ready`` and the credits are granted.

Partition interface
-------------------

Every input of ``qmb`` is captured in a register at the partition's edge, and every output is driven from one. The top has the matching registers in ``qm_station``. A bus therefore has one full cycle of flight. All buses below are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Bus
     - Ports of ``qmb``
     - Width
     - Direction
   * - lookup
     - ``lk_valid``, ``lk_index[9:0]``, ``lk_inc``, ``lk_share[15:0]``
     - 28
     - in
   * - drop result
     - ``rs_valid``, ``rs_drop``, ``rs_count[15:0]``
     - 18
     - out
   * - decrement
     - ``dc_valid``, ``dc_index[9:0]``
     - 11
     - in
   * - unlink request
     - ``ul_valid``, ``ul_cell[10:0]``, ``ul_evict``, ``ul_queue[6:0]``
     - 20
     - in
   * - unlink response
     - ``ur_valid``, ``ur_evict``, ``ur_queue[6:0]``, ``ur_cell[15:0]``, ``ur_next[15:0]``
     - 41
     - out
   * - link write
     - ``lw_valid``, ``lw_addr[10:0]``, ``lw_data[15:0]``
     - 28
     - in
   * - free pointer supply
     - ``fp_valid``, ``fp_cell[15:0]``
     - 17
     - out
   * - pool take
     - ``fp_take``
     - 1
     - in
   * - unlink done
     - ``ud_ack``
     - 1
     - in
   * - eviction credit
     - ``ec_credit``
     - 1
     - out
   * - status
     - ``st_free[11:0]``, ``st_init_done``, ``st_error``, ``st_backlog``
     - 15
     - out
   * - configuration
     - ``cfg_afd_enable``
     - 1
     - in
   * - control
     - ``clk``, ``rst_n``, ``part_id[1:0]``
     - 4
     - in
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 4
     - in, out

The lookup and unlink latencies of a partition are fixed, from input capture to output register: ``QMB_LOOKUP_LAT`` (5) and ``QMB_UNLINK_LAT`` (4). Results and responses therefore come back in the order their requests left the top, across partitions too. ``rs_count`` carries the count that the drop test used, for the register read of a flow count. ``ud_ack`` pulses once for each unlink response, in response order, in the cycle after the top writes the new head.

Bus plan
--------

.. list-table::
   :header-rows: 1

   * - Bus
     - Launch, capture
     - Width
     - Layer
     - Cycles
   * - lookup
     - top station, shard partition
     - 28
     - M6/M7
     - 1
   * - drop result
     - partition, top station
     - 18
     - M6/M7
     - 1
   * - decrement
     - top station, shard partition
     - 11
     - M6/M7
     - 1
   * - unlink request
     - top station, owning partition
     - 20
     - M6/M7
     - 1
   * - unlink response
     - owning partition, top station
     - 41
     - M6/M7
     - 1
   * - link write
     - top station, owning partition
     - 28
     - M6/M7
     - 1
   * - free pointer supply
     - partition, top station
     - 17
     - M6/M7
     - 1
   * - pool take
     - top station, partition
     - 1
     - M6/M7
     - 1
   * - unlink done and eviction credit
     - both ways
     - 2
     - M6/M7
     - 1
   * - status
     - partition, top station
     - 15
     - M6/M7
     - 1
   * - configuration
     - top station, partition, static while running
     - 1
     - M6/M7
     - 1

``make signoff-bus-plan`` holds this table to the routed top. On run 2026-12-28-supply it passes. Every bus has its planned width at each of the four copies, one cycle from the station register to the partition's edge register, and no top wire below M6 over a partition. In the band the router also uses M2 to M5. The wire of each bus is summed over its bits, and the table gives the copy with the least and the copy with the most.

.. list-table:: Bus plan as routed in run 2026-12-28-supply
   :header-rows: 1

   * - Bus
     - Width at each copy
     - Cycles at each copy
     - Routed wire (um)
     - Of it on M6 and M7 (um)
   * - lookup
     - 28
     - 1
     - 190 to 570
     - 0 to 219
   * - drop result
     - 18
     - 1
     - 83 to 101
     - 0
   * - decrement
     - 11
     - 1
     - 53 to 65
     - 0
   * - unlink request
     - 20
     - 1
     - 110 to 639
     - 0 to 177
   * - unlink response
     - 41
     - 1
     - 175 to 834
     - 0 to 331
   * - link write
     - 28
     - 1
     - 297 to 1,314
     - 0 to 476
   * - free pointer supply
     - 17
     - 1
     - 135 to 1,849
     - 0 to 933
   * - pool take
     - 1
     - 1
     - 6 to 60
     - 0 to 6
   * - unlink done and eviction credit
     - 2
     - 1
     - 15 to 129
     - 0 to 73
   * - status
     - 15
     - 1
     - 143 to 938
     - 0 to 318
   * - configuration
     - 1
     - 1
     - 4 to 20
     - 0

The most wire is at a western copy (``u_qmb0`` or ``u_qmb2``) on every bus but the drop result and the configuration. The timing of every bus is under Budgets (Partition ports).

Floorplan
---------

The partition was hardened first. The top's outline follows from the partition's die and from the shadow buffer, which is 166.6 um tall and must stand upright.

The RTL is frozen at commit ``ea8fb2e``, and with it both outlines. The partition's die is 59.616 x 107.190 um (core 57.456 x 105.030 um), unchanged since run 2026-12-24-qmb-place. The top's die is 171.774 x 343.440 um with a 126.9 um band, as ``flow/qm/floorplan.py`` derived it in run 2026-12-25-qm-route. The sign-off limits hold both die areas as goals (6,390 um2 and 58,994 um2). After freeze an RTL change needs a reason from a report, a review or a failing test.

Partition
~~~~~~~~~

The partition was planned at 11,800 cells, which is what synthesis gave for the frozen RTL with ``ENTRIES`` at 32, and the sign-off limits set its planned size to 24,000 cells, about twice that. The first estimate was 22,000 cells on an outline of 59 x 136 um, and nothing was added to make up the difference, so the outline came out smaller. Its height is one stack of three macros with the 2 um gaps between them, rounded up to whole rows. Its width was set in run 2026-12-24-qmb-place for 54% utilization of the cells after the scan swap, the taps and the macros, and it is fixed since the freeze. The free-list repairs of design review S7 to S10, made after the freeze, bring the partition to 13,613 cells at synthesis on the same outline, so its utilization is above the 54% that it started at.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - die
     - 59.616 x 107.190 um
     - fixed at RTL freeze
   * - core
     - 57.456 x 105.030 um, 1.08 um inside the die edge
     - fixed at RTL freeze
   * - macros
     - six ``fakeregfile_128x64`` (8.36 x 33.6 um) in two stacks of three against the side edges, MY on the left and R0 on the right, the flow-count pair at the pin edge
     - fixed at RTL freeze
   * - cells at synthesis
     - 13,613
     - sign-off of run 2026-12-28-supply
   * - cells after routing (taps and fill excluded)
     - 15,870, of which 3,166 buffers
     - run 2026-12-28-supply
   * - flops, clock gates
     - 2,196, 53
     - run 2026-12-28-supply (scan chain length, placement report)
   * - taps
     - 973
     - run 2026-12-28-supply
   * - utilization (cells, taps and macros over the core)
     - 59.4% placed, 63.8% routed
     - run 2026-12-28-supply (floorplan check, ``make signoff-utilization``)
   * - SLVT share of cells
     - 9.0%, against a cap of 28%
     - ``make signoff-slvt`` on run 2026-12-28-supply
   * - pins
     - 190 signal pins
     - view of run 2026-12-28-supply

Every pin is on the bottom edge of the master, which faces the band in all four placed copies, in the 36.7 um between the two stacks. The 190 pins need at least 18 um there at two M5 tracks a pin. Each bus has a stretch of its own, sized by its pin count, in this order from the inner corner:

- clock
- unlink request, unlink response, unlink done and eviction credit
- link write, free pointer supply and pool take
- lookup, drop result and decrement
- status
- configuration, reset, partition number and test

The buses of the unlink loop are therefore the nearest to the centre of the die.

Top outline
~~~~~~~~~~~

The outline is derived as follows.

- The west strip holds the shadow buffer (20.33 um), a 2 um halo, 14 um of rows and another 2 um halo, 38.33 um in all. The rows between the buffer and the partitions must be at least 14 um wide to get taps, so the strip is wider than the 30 um first estimated.
- The core is as wide as the strip, two partitions of 59.616 um and a 12 um channel, 169.614 um on the site grid.
- With 1.08 um margins the die is 171.774 um wide. The height is twice the width cut to whole rows, which gives a core of 341.280 um and a die of 343.440 um (2:1 within 0.1%).
- The band is the core height less two rows of partitions of 107.190 um, which leaves 126.900 um.

The floorplan script applies the same rules, and it widens the strip, and the die with it, when the band or the strip cannot hold the top's synthesized logic at 54%. At this outline the top has 17,761 um2 of rows in the band and 7,253 um2 in the strip outside the macro keep-outs, which hold 13,500 um2 of logic with scan at 54%. The top is planned at 58,515 cells, the synthesis of the frozen RTL, where the first estimate was 19,000, and the sign-off limits set its planned size to 117,000 cells, about twice that. The 128 queues' occupancy and shadow counts in flops, their update ports and the victim search make most of the difference. At the partition's 0.139 um2 a cell (run 2026-12-24-qmb-synth, scan swap included) the 58,515 cells need about 8,130 um2, and the routed top of run 2026-12-26-release has 8,473 um2 of cells, buffers included. Both fit in the 13,500 um2, so the outline is set by the partitions and the shadow buffer, and not by the top's logic.

.. list-table::
   :header-rows: 1

   * - Object
     - Lower-left corner (um)
     - Orientation
     - Notes
   * - die
     - 0, 0
     -
     - 171.774 x 343.440 um, 0.0590 mm2
   * - ``u_qmb0``
     - 39.744, 235.170
     - R0
     - north-west
   * - ``u_qmb1``
     - 111.024, 235.170
     - MY
     - north-east
   * - ``u_qmb2``
     - 39.744, 1.080
     - MX
     - south-west
   * - ``u_qmb3``
     - 111.024, 1.080
     - R180
     - south-east
   * - tail table
     - 90.720, 154.980
     - R0
     - west of the channels' centre line
   * - head table
     - 111.456, 154.980
     - MY
     - east of the centre line
   * - shadow buffer
     - 1.080, 88.560
     - MY
     - pins facing east, reaching about 20 um into each row of partitions

The partitions sit on the 0.432 um grid that sites and M5 tracks share, which leaves channels of 11.664 um. The band runs from y = 108.270 to 235.170 um. Its centre, where the channels' centre line crosses it, is at (105.192, 171.720), and all distances below are measured from there.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Place
   * - west
     - ``ing_*``
     - M6
     - middle 80% of the band's height, on M6 because the shadow buffer blocks M1 to M4 there
   * - east
     - ``egr_*``
     - M4
     - middle 80% of the band's height
   * - south
     - ``pclk``, ``presetn``, ``apb_*``
     - M5
     - under the west strip
   * - south
     - ``clk``
     - M5
     - centre of the channel between ``u_qmb2`` and ``u_qmb3``
   * - south
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - M5
     - west half of that channel
   * - south
     - ``scan_out``
     - M5
     - east half of that channel

Clocking
--------

Insertion from ``clk`` to any flop or macro is capped at 595 ps across both levels, with skew within 100 ps, because the ingress and egress neighbours balance to that figure. The cap binds at the slow corner, where insertion is longest.

The clock enters at the centre of the south channel and runs north through it to the centre of the band, 171.7 um from the pin. From there four branches of 80.8 um (17.4 um across and 63.5 um up or down) reach the partition clock pins at the partitions' inner corners. The copies are mirrored, so the four branches are equal. The top's own tree hangs from the same point. Its farthest sink is the shadow buffer's clock pin, 165 um away in the strip, and the east end of the band is 129 um away.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
     - Basis
   * - trunk, ``clk`` to each partition clock pin
     - 200 ps
     - 148 ps derived for 252 um of M5 and three BUFx12f
   * - partition tree, clock pin to any flop or macro
     - 250 ps
     - about 300 ps for a flat 52,000-cell block in the closing notes
   * - margin
     - 145 ps
     -
   * - total
     - 595 ps
     - the cap

We derived the trunk delay from the slow-corner LVT Liberty and the platform's M5 resistance and capacitance (19.3 ohm and 0.172 fF a um), with the clock wire set to M5 as the sign-off tool's closing notes for ASAP7 advise. A model of the trunk alone, timed in OpenSTA with the 5% late derate, has three BUFx12f (at the pin, halfway up the channel and at the band centre) and four branches into the partitions' root buffers. It reaches the partition pins at 148 ps with a 72 ps slew. We budget 200 ps, since the placed trunk will detour round the keep-outs and its buffers will move in legalization.

The partition's 250 ps rests on the closing notes, where a flat block of 52,000 cells had about 300 ps of insertion in LVT with a BUFx12 tree and the clock wire set to M5. A partition has 1,842 flops, 37 clock gates and six macros on 59.6 x 107.2 um, a small part of that, so we expect its tree, gate level included, to stay inside 250 ps.

The margin covers the difference between the partition views the top is built against and the routed partition. In the closing notes, an abstract taken right after a block's tree put its clock latency 40 ps above the routed block's, and a top balanced to it missed hold. We therefore build the top's tree against the routed partition's views. The top's own sinks are balanced to the partitions' pin latency plus 250 ps, about 400 ps, so the top's tree is padded rather than stretched.

.. list-table::
   :header-rows: 1

   * - Skew component
     - Budget
   * - within a partition
     - 40 ps
   * - between the four partition clock pins
     - 15 ps
   * - the top's own sinks against the partitions' mean
     - 45 ps
   * - total
     - 100 ps

The tree builder puts SRAMs and hardened blocks on one macro tree, which in the closing notes clocked a top's SRAM 150 ps before its flops. At both levels we disconnect the SRAM clock pins before the tree is built and hang them on the register tree afterwards.

Trunk
~~~~~

The trunk is built by ``flow/qm/clock_trunk.tcl`` in the tree stage, on placement parasitics with the clock wires at M5. The partitions' clock pins leave the root net before the tree builder runs (``flow/qm/cts_pre.tcl``), so the builder balances only the top's own registers and adds no delay chains for the partitions' insertion. After the tree is built:

- Three buffers run from the clock pin in the south channel to the centre of the partition pins (105.2, 171.7 um), at most 60 um apart: two BUFx12f and a BUFx16f at the centre.
- The centre buffer feeds the root of the builder's tree and an H of its own. A BUFx16f at the centre drives one BUFx12f halfway to the north pins and one halfway to the south pins, and each of those drives the BUFx12f branch buffers of its two partitions, which stand in the band 1 um from the partition edge beside the clock pin. Every path from the centre to a partition pin has the same shape, so the four pins see the same latency.
- The trunk's nets take the non-default rule that the builder gives its root nets.
- The middle of the top's sinks is then brought to the middle of the partitions' flops, one BUFx4 at a time, on every branch alike or between the centre and the builder's tree. A partition's flops are its pin's arrival plus the clock tree path of its slow view, 187.9 to 243.2 ps in run 2026-12-26-qmb-chain (187.4 to 240.3 ps in run 5 of 2026-12-25-qmb-route).

The previous structure hung the partition pins on leaves of the builder's tree and took delay stages out of it afterwards. Its flat check read the four partitions' pins up to 48 ps apart and both levels over 431 to 548 ps at SS (spread 117 ps, run 2026-12-25-qm-grid).

.. list-table:: Tree stage of run 2026-12-26-qm-trunk (SS, late arrivals, placement parasitics)
   :header-rows: 1

   * - Sinks
     - Latency
   * - partition clock pins
     - 253.2 to 253.5 ps, after one BUFx4 on each branch
   * - partition flops (pin plus the view's 187 to 240 ps)
     - 440.6 to 493.8 ps
   * - the top's registers and SRAMs
     - 432.6 to 503.6 ps, median 476.6 ps
   * - the top's sinks west of the partitions (1,801)
     - 440.6 to 503.6 ps
   * - both levels
     - 432.6 to 503.6 ps, spread 71.0 ps

On the extracted routes of the same run, the flat check reads every flop and macro clock pin of both levels at 407 to 493 ps at SS (spread 86 ps) and 257 to 325 ps at FF, with each partition at 447 to 492 ps at SS.

Run 2026-12-26-qm-make adds a step that splits every gated leaf whose sinks span more than 50 um, and its tree stage read both levels at 410.5 to 497.4 ps at SS on placement parasitics (spread 87.0 ps). Its flat check ended in error and gave no figure, because 5 loaded drivers of the flat netlist have no parasitics, the first of them the buffer on the net that the scan reordering left named ``scan_out[0]``.

The builder can leave a register on a tree net beside the buffers of the next level, with one buffer fewer from the clock pin than its neighbours. The tree stage of the release run (run 2026-12-26-release) therefore moves every such register to the nearest leaf buffer of its net. It moved three registers (``u_dequeue/req_queue[6]``, ``g_station[0].u_station/part_lw_valid`` and ``u_victim/w_admit_unlink``), and read both levels at 437.1 to 497.4 ps at SS on placement parasitics (spread 60.3 ps). On the extracted routes of the same run, the flat check reads every flop and macro clock pin of both levels at 409.7 to 493.3 ps at SS (spread 83.6 ps) and 259.8 to 303.4 ps at FF, with each partition at 445 to 493 ps at SS.

The west strip's sinks stay in the builder's tree and are among the latest at the tree stage. A branch of their own was tried by moving the strip's registers to a net of their own ahead of the tree builder, which then balanced the whole tree against that net and spread the band's sinks to 510 to 833 ps, so the strip has no branch of its own yet.

Power
-----

The grid is built per level.

- The partition has M1/M2 rails, M5 straps at 2.976 um that are its supply pins, and an M4/M5 ring in the die margin that joins the straps over the macro stacks. The macros' M4 rails are joined by the M5 straps.
- The top has M1/M2 rails in its own rows, M5 straps at 5.4 um, and M8 and M9 straps of 1.6 um with 1.1 um spacing, each net at 5.4 um, over the whole die. A via stack joins M8 to each partition's M5 pins.
- Each stack from M5 to M8 has seven rows of cuts at an 80 nm pitch. The default arrays put V6 cuts 34 nm apart, against the 45 nm of the rules, and made M6 pads as tall as the M8 strap (1.57 um, against at most 0.64 um).
- The supply comes from bumps on M9, each feeding every strap of its net under its pad, along the pad's whole height.
- The partition's abstract gives its supply straps as segments of 5.4 um. Grid analysis draws a block's current at the centre of each of its pin shapes, so a whole strap as one shape puts the partition's current on one line across its middle, where the rails draw it along the whole strap.

Power estimate
~~~~~~~~~~~~~~

Macro power is the figure used for IR analysis, 1.2 mW per 128x64 and 3.5 mW per 2048x39. Logic power is an estimate from the cell counts, at the typical corner (0.7 V) where sign-off reads power, and at 937.5 MHz.

- Every flop counts 2.2 uW. This is its clock pin's internal energy with a data activity of 0.2 (1.24 uW from the LVT Liberty of SDFHx1), its 0.49 fF pin, and 1.5 fF of tree wire and buffers, all switched every cycle. No credit is taken for clock gating.
- Every other cell counts 0.15 uW, for 0.2 transitions a cycle into 2.5 fF of pins and wire and its internal energy.
- Leakage is a few uW a partition at the typical corner and is left out.

The top is taken at its 57,448 cells from the synthesis of the frozen RTL, 7,675 of them flops (sign-off of run 2026-12-26-release). The partition row rests on the 10,966 cells and 1,842 flops of run 2026-12-24-qmb-place, from which the bump pitch below was derived.

.. list-table::
   :header-rows: 1

   * - Part
     - Logic (mW, estimate)
     - Macros (mW)
     - Total (mW)
     - Area (mm2)
     - Density (W/mm2)
   * - one partition
     - 5.4
     - 7.2
     - 12.6
     - 0.00639
     - 1.98
   * - top outside the partitions
     - 24.4
     - 5.9
     - 30.3
     - 0.03343
     - 0.90
   * - die
     - 46.0
     - 34.7
     - 80.7
     - 0.05899
     - 1.37

The density over a partition is the one that sizes the feed, because the bumps are as far apart there as anywhere else. At the frozen RTL's 11,800 cells and 1,951 flops a partition takes 5.8 mW of logic and 2.03 W/mm2 in all, at which the mesh below reads 1.34% at the chosen pitch, still inside its 1.5%. The sign-off of run 2026-12-26-qmb-chain read 3.5 mW outside the register files of one partition on the workload run at TT, so the logic estimate errs on the safe side.

Static drop and bump pitch
~~~~~~~~~~~~~~~~~~~~~~~~~~

Static drop is held to 3% per rail. The drops of the two levels add, so the sign-off limits give 1% to the partition, from its M5 pins to its cells, and 2% to the top, from the bumps to the partition pins and to the top's own cells. Of the top's 2% we give 1.5% to the M8/M9 mesh and keep 0.5% for the via stacks, the top's own straps and rails, and the die edge.

The closing notes give a reference grid on ASAP7 at 1.6 W/mm2 with each rail's bumps 50 um apart. Fed at one point a bump it read 2.7%, and fed at points on the straps under a 16 um pad it read 1.3%, with the block's own drop of 0.2% on top. M9 is thin (0.4 ohm a square at sign-off), so we feed on the straps under the pad as that grid did. The mesh drop grows with the power density and with the square of the pitch::

  drop = 1.3% x (density / 1.6 W/mm2) x (pitch / 50 um)^2

At 1.98 W/mm2 the 1.5% share allows a pitch of 48.3 um, and the whole 2% would allow 55.8 um.

.. list-table::
   :header-rows: 1

   * - Pitch a rail
     - Mesh drop at 1.98 W/mm2
     - Logic power at which the mesh reads 2%
     - Bumps a rail
   * - 40 um
     - 1.03%
     - 3.2 times the estimate
     - the VSS array, offset by half a pitch, does not fit the die's width
   * - 45 um
     - 1.30%
     - 2.3 times the estimate
     - 3 x 7 of each rail
   * - 50 um
     - 1.60%
     - 1.6 times the estimate
     - 3 x 6 of each rail

We take 45 um a rail with 16 um pads. The mesh then reads 1.30% at the estimate and leaves 0.70% of the top's share for the stacks, rails and edge. The logic power can grow to 2.3 times the estimate before the mesh alone takes the whole 2%, which covers the doubt in the estimate. Both rails get the same whole array, VSS offset by half a pitch in both directions. The scaling assumes an array without edges. At 45 um the west edge lies 41 um from the nearest VDD column and 63 um from the nearest VSS column, and the shadow buffer stands there, so the IR runs of both levels must confirm the figure.

The first routed top (run 2026-12-25-qm-gds) had M8 and M9 straps at 10.8 um a net and was fed at three points on each strap under a pad. Sign-off read 7.46% on VDD, all of it at the partitions. A trial on that layout, with the grid rebuilt and with the sign-off run's instance power and layer resistances, gave these figures:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop
   * - straps at 10.8 um, three feed points a strap
     - 7.28%
   * - straps at 5.4 um, feed points along the pad
     - 3.91%, at the middle of each partition
   * - the same, with the partition's supply pins in 5.4 um segments
     - 1.65%, at the head table

With each strap of the partition as one pin shape, the analysis draws the partition's 41.7 mW through the middle of every strap, so the whole current enters the mesh on one line across the partition. The segments spread it along the straps, as the partition's rails draw it. The grid of the later runs is the last one in the table. On it, the sign-off of run 2026-12-26-release read 1.674% on VDD and 1.575% on VSS, and with the partition's own 0.187% and 0.200% in the same run the two levels add up to 1.860% and 1.775%.

Budgets
-------

Loops
~~~~~

The workload run of the testbench measures 12 cycles for admission and 10 for the unlink loop, against 14 each, in the top's sign-off of run 2026-12-28-supply, where the testbench passed on the RTL and on the synthesized and routed netlists alike. The tables set the plan's steps beside the RTL's. The bench measures only the totals, and the split is read from the RTL's pipeline registers. In both loops the partition holds one register more than the step tables above planned. The shard registers the row read and the window merge apart, and the walker registers its response after the merge. The partition latencies ``QMB_LOOKUP_LAT`` (5) and ``QMB_UNLINK_LAT`` (4) already count these registers.

.. list-table::
   :header-rows: 1

   * - Admission step
     - Plan
     - RTL
   * - west input register
     - 1
     - 1
   * - tail-table read, data registered in the station's launch register
     - 2
     - 2
   * - lookup flight, capture in the partition
     - 1
     - 1
   * - shard row read, data registered, window merge
     - 2
     - 3
   * - drop test
     - 2
     - 2
   * - result flight, capture at the top
     - 1
     - 1
   * - write-back and cell pointer
     - 1
     - 1
   * - output register to the west pins
     - 1
     - 1
   * - total
     - 11
     - 12
   * - margin left of 14
     - 3
     - 2

.. list-table::
   :header-rows: 1

   * - Unlink step
     - Plan
     - RTL
   * - issue register
     - 1
     - 1
   * - head-table read, data registered in the station's launch register
     - 2
     - 2
   * - request flight, capture in the partition
     - 1
     - 1
   * - tracker check and link read, data registered
     - 2
     - 2
   * - merge with colliding link writes
     - 1
     - 1
   * - response register
     - 0
     - 1
   * - response flight, capture at the top
     - 1
     - 1
   * - new head written and busy bit cleared
     - 1
     - 1
   * - total
     - 9
     - 10
   * - margin left of 14
     - 5
     - 4

The margin is held for stations that placement may need. The bus flight below shows that no bus needs one at this outline. In the same run the workload's steady window of 3,000 cycles admitted 3,000 descriptors and unlinked 3,000 cells, 1,000 of each per 1,000 cycles, which is the one of each a cycle required. The partition's sign-off in the same run runs the same testbench and measured the same four figures.

Partition ports
~~~~~~~~~~~~~~~

Each bus between the levels has one cycle of flight, from a register on one side to a register on the other. Of the 1,067 ps, the top side takes 640 ps for its launch register's clock-to-output, or its capture register's setup, and the wire through the band. The partition side keeps 427 ps, uncertainty included, for its edge register or port buffer and the route to its pin. The partition's functional SDC and its sign-off configuration carry 640 ps input and output delays against the mean clock arrival, zero minimum delays, a BUFx4 driver on every input and 10 fF on every output. In ``shift`` the delays are 3.0 ns. The top's registers of every bus stand in the station of that copy (``g_station[n]``, a ``qm_station``).

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Direction at ``qmb``
     - Top side
     - Partition side
     - Layer over a partition
     - Launch, capture
     - Cycles
   * - lookup
     - 28
     - in
     - 640 ps
     - 427 ps
     - M6/M7
     - station ``part_lk_*``, ``lk_*_q``
     - 1
   * - drop result
     - 18
     - out
     - 640 ps
     - 427 ps
     - M6/M7
     - ``u_drop``, station ``rs_*``
     - 1
   * - decrement
     - 11
     - in
     - 640 ps
     - 427 ps
     - M6/M7
     - station ``part_dc_*``, ``dc_*_q``
     - 1
   * - unlink request
     - 20
     - in
     - 640 ps
     - 427 ps
     - M6/M7
     - station ``part_ul_*``, ``ul_*_q``
     - 1
   * - unlink response
     - 41
     - out
     - 640 ps
     - 427 ps
     - M6/M7
     - ``u_walker``, station ``ur_*``
     - 1
   * - link write
     - 28
     - in
     - 640 ps
     - 427 ps
     - M6/M7
     - station ``part_lw_*``, ``lw_*_q``
     - 1
   * - free pointer supply
     - 17
     - out
     - 640 ps
     - 427 ps
     - M6/M7
     - ``u_free``, station ``fp_*``
     - 1
   * - pool take
     - 1
     - in
     - 640 ps
     - 427 ps
     - M6/M7
     - station ``part_fp_take``, ``take_q``
     - 1
   * - unlink done
     - 1
     - in
     - 640 ps
     - 427 ps
     - M6/M7
     - station ``part_ud_ack``, ``ack_q``
     - 1
   * - eviction credit
     - 1
     - out
     - 640 ps
     - 427 ps
     - M6/M7
     - ``u_tracker``, station ``ec_credit``
     - 1
   * - status
     - 15
     - out
     - 640 ps
     - 427 ps
     - M6/M7
     - ``u_free`` and the partition's own registers, station ``st_*``
     - 1
   * - configuration
     - 1
     - in
     - 640 ps
     - 427 ps
     - M6/M7
     - station ``part_cfg_afd_enable``, ``afd_enable_q``
     - 1

Unlink done and eviction credit are one row of the bus plan, one bit each way. The partition's reset pin (``rst_n``) has the same budget, launched from the station's ``part_rst_n``, and ``part_id`` is tied.

Both sides are measured on the hand-off views of run 2026-12-28-supply. They hold the partition's netlist and parasitics as its in-chain sign-off wrote them, on the layout that its release sign-off passed. Setup is at SS and hold at FF, in ``func``. The partition's side is measured by ``make partition-bus-slack``, with ``HANDOFF`` set to that run's hand-off folder. It times the partition's netlist and extracted parasitics alone, with the functional SDC that its sign-off reads, against the budgets above, and takes the worst path from each bus's input ports or to its output ports. The flight is measured by ``make bus-slack`` in flat timing on the netlists, parasitics and SDC that ``make signoff-flat-timing`` reads, taken through each bus's partition pins in all four copies.

The partition's sign-off on this layout gives its worst port paths as +131.7 ps of output setup at ``fp_cell[9]``, +145.9 ps of input setup at ``lk_share[3]`` and +57.0 ps of output hold at ``ur_queue[2]``, and the partition's columns below read them again within 0.2 ps. The difference comes from the register that the port budgets count from, because under sta the mean clock arrival also counts the register files' clock pins. The worst hold path of that sign-off (+11.2 ps at FF) lies inside the partition. Against Release 1.0 (run 2026-12-26-release) the thinnest partition side went from +105.4 to +131.7 ps in setup and from +5.9 to +17.5 ps in hold, and the thinnest flight from +540.0 to +523.9 ps in setup and from +6.4 to +10.2 ps in hold.

.. list-table:: Worst slack of each bus (ps)
   :header-rows: 1

   * - Bus
     - Partition side, setup (run 2026-12-28-supply)
     - Partition side, hold (run 2026-12-28-supply)
     - Flight, setup (run 2026-12-28-supply)
     - Flight, hold (run 2026-12-28-supply)
   * - lookup
     - +145.8
     - +22.8
     - +554.3
     - +52.4
   * - drop result
     - +191.4
     - +62.6
     - +693.1
     - +11.7
   * - decrement
     - +166.8
     - +25.7
     - +659.7
     - +51.5
   * - unlink request
     - +177.6
     - +18.5
     - +571.5
     - +51.2
   * - unlink response
     - +177.1
     - +57.2
     - +576.2
     - +10.2
   * - link write
     - +182.4
     - +17.5
     - +523.9
     - +53.9
   * - free pointer supply
     - +131.7
     - +60.1
     - +611.2
     - +12.3
   * - pool take
     - +209.1
     - +21.6
     - +629.8
     - +50.5
   * - unlink done
     - +184.6
     - +31.2
     - +587.1
     - +57.4
   * - eviction credit
     - +246.0
     - +60.8
     - +765.4
     - +33.1
   * - status
     - +206.6
     - +62.6
     - +709.9
     - +19.9
   * - configuration
     - +204.1
     - +24.3
     - +694.7
     - +58.6

- Every flight has at least 523.9 ps of setup slack, so no bus needs a repeater or a second cycle, and the margin of the loops is untouched.
- The thinnest partition side in setup is the output ``fp_cell[9]`` at +131.7 ps, on a path that starts at ``u_link.pop_macro_q[0]``. The thinnest input is the lookup's ``lk_share[3]`` at +145.8 ps, into ``lk_share_q[3]``. In hold the thinnest is the link write's ``lw_data[12]`` at +17.5 ps, into ``lw_data_q[12]``. The partition's reset pin keeps +171.0 ps of setup and +26.6 ps of hold on the partition side.
- The partition's hold figures count from a zero minimum delay, so only the flight's figures apply across the edge. The thinnest bus is the unlink response at +10.2 ps (into the station's ``ur_queue[3]`` from ``u_qmb0``), and the partition's reset pin reads +59.1 ps of hold and +685.5 ps of setup in the same flat timing. The worst hold path of the flat timing at FF (+7.0 ps) lies inside the top and crosses no bus.
- The station clocks the data registers of the drop result, the unlink response and the free pointer supply through a clock gate enabled by the bus's valid bit, so the worst setup flight of all three ends at the gate's enable.

.. list-table:: The partition's other budgets
   :header-rows: 1

   * - Item
     - Budget
     - Measured
     - Run
   * - clock insertion, clock pin to any flop or macro, SS
     - 250 ps
     - mean 232.8 ps
     - sign-off of run 2026-12-28-supply
   * - skew within the partition, SS
     - 40 ps
     - 31.7 ps in the partition's sign-off, and a span of 44 ps over the sinks of each copy inside the top
     - sign-off of run 2026-12-28-supply, and ``make signoff-clock-tree`` on the same run
   * - clock-pin slew, TT
     - 60 ps
     - 22.8 ps
     - sign-off of run 2026-12-28-supply
   * - static drop, from the M5 pins to the cells
     - 1% a rail, of the 3%
     - 0.187% on VDD, 0.201% on VSS (1.31 mV and 1.41 mV)
     - sign-off of run 2026-12-28-supply
   * - signal layers
     - M1 to M5
     - M2 to M5 (18,811, 40,470, 18,552 and 6,226 um), nothing above M5
     - sign-off of run 2026-12-28-supply
   * - supply pins
     - M5
     - the M5 straps at 2.976 um, written as 5.4 um segments in the abstract
     - view of run 2026-12-28-supply
   * - pin edge
     - bottom edge of the master, between the macro stacks, facing the band in every copy
     - 190 signal pins on M5 from x = 11.52 to 48.024 um, 0.084 um deep
     - view of run 2026-12-28-supply
   * - keep-outs inside
     - 2 um around each macro
     - rows cut 2 um around each macro
     - run 5
   * - keep-outs from the top
     - no top wire on M1 to M5 over a partition, buses across it on M6/M7 only
     - an obstruction on M1 to M5 over each copy but its 0.084 um pin strip, and no top wire below M6 inside a partition
     - ``make signoff-bus-plan`` on run 2026-12-28-supply

Across both levels the insertion is 404 to 499 ps at SS on run 2026-12-28-supply, inside the 595 ps cap, with a spread of 96 ps against the limit of 100 ps (the integration notes, Clock insertion, give the figures by level).

Bus flight
~~~~~~~~~~

The table gives each bus's longest wire, from a top station at the band centre to the bus's farthest partition pin, measured as the Manhattan distance at the derived outline. A station placed nearer its partition only shortens the wire. The delays were derived as for the clock trunk, from the slow-corner LVT Liberty, the platform's M6 resistance and capacitance (11.9 ohm and 0.176 fF a um) and the 5% late derate. Towards the partition, the path is the station's SDFHx1 clock-to-output, a BUFx4 and the wire, up to the partition pin. Towards the top, it is the partition's BUFx4 port buffer, the wire and the station's setup time. That buffer belongs to the partition's side, so these figures are pessimistic.

.. list-table::
   :header-rows: 1

   * - Bus
     - Towards
     - Width
     - Longest wire (um)
     - Delay (ps)
     - Left of 640 ps
   * - unlink request
     - partition
     - 20
     - 84.8
     - 110
     - 530
   * - unlink response
     - top
     - 41
     - 92.8
     - 97
     - 543
   * - unlink done
     - partition
     - 1
     - 93.0
     - 112
     - 528
   * - eviction credit
     - top
     - 1
     - 93.2
     - 97
     - 543
   * - link write
     - partition
     - 28
     - 98.6
     - 114
     - 526
   * - free pointer supply
     - top
     - 17
     - 102.1
     - 102
     - 538
   * - pool take
     - partition
     - 1
     - 102.1
     - 115
     - 525
   * - lookup
     - partition
     - 28
     - 107.5
     - 116
     - 524
   * - drop result
     - top
     - 18
     - 111.0
     - 106
     - 534
   * - decrement
     - partition
     - 11
     - 113.2
     - 118
     - 522
   * - status
     - top
     - 14
     - 115.9
     - 108
     - 532
   * - configuration
     - partition
     - 1
     - 116.1
     - 119
     - 521

No bus needs a repeater at this outline, and M7 is a few ps faster than M6 for the same length, since its capacitance is lower. With a BUFx6f every 200 um on M6 a repeated wire costs about 0.47 ps a um, so 640 ps would carry a bus about 1.2 mm. That is more than the die's half perimeter of 515 um, so the budget holds for any station placement.

Three effects use part of the spare time:

- The partition's outputs are timed into 10 fF, and the band wire adds up to 21 fF (117 um of M6). That costs the partition's BUFx4 about 10 ps, which falls on the top's side in flat timing.
- The budgets count from the mean clock arrival, so the skew between a station and a partition edge register, within the 100 ps above, falls on the bus.
- The minimum input and output delays are zero, so hold across the boundary is seen only in flat timing, and is repaired on the top's side.

In run 2026-12-28-supply every flight keeps at least 523.9 ps of setup slack and 10.2 ps of hold in flat timing, with all three effects included (Partition ports).
