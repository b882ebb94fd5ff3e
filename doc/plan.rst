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

Unlink protocol
---------------

A queue is a linked list from its head cell to its spare cell. The head table holds the head, the tail table the spare, and ``link[c]`` of each cell that is not the spare holds the next cell. An enqueue writes only ``link[old spare]``, and an unlink reads only ``link[head]``, so the two meet on one cell only when the queue is empty, which the live occupancy rules out.

A partition keeps every unlink from its acceptance until its cell is back on a free list:

1. The request is captured, and its cell is compared with every cell that the tracker holds. A match sets the protocol-error flag, which the top gathers into ``STATUS``. The request is still answered.
2. The link word is read. A link write to the same cell that is captured in the read's window is forwarded into the answer.
3. The response carries the queue, the unlinked cell and the next pointer.
4. The cell stays held until the top's acknowledgement arrives and then for ``DRAIN_CYCLES`` more, which covers a head-table read that began before the new head was written.
5. The cell is pushed on its macro's free list. An eviction's entry is then freed and one eviction credit is returned.

Dequeues hold a cell for the fixed time between steps 1 and 5 and need no credit, because at most one unlink is issued per cycle. Evictions take one of ``ENTRIES`` entries, which the top rations by credits: each partition grants ``ENTRIES`` credits after its sweep and one more for each entry freed. The top checks the credit after the head-table read, because only then is the owner known.

Sizing the tracker
~~~~~~~~~~~~~~~~~~

An eviction credit is away from the top for the whole loop: request launch and flight, residency in the partition, credit flight and the counter update. If every victim's head lies in one partition and one eviction is issued every cycle, that partition needs as many entries as the credit loop has cycles. ``ENTRIES`` is therefore at least the credit loop, measured in the bench, and lies in the accepted range of 16 to 32.

Free lists and pool
-------------------

Each link macro threads its own free list through its words. After the sweep the first two rows of each macro are the initial spares, and rows 2 to 127 are threaded in order, so each list starts with 504 cells. Queue ``q`` starts with the spare in partition ``q[1:0]``, macro ``q[3:2]``, row ``q[6]`` and slot ``q[5:4]``.

A partition offers one free pointer for each take pulse that it receives from the top. ``qm_pool`` keeps four pointers per partition, sends a take pulse whenever it uses one, and grants four takes to each partition after its sweep. Write-back takes from the fullest of the four, lowest number first.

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
     - ``st_free[11:0]``, ``st_init_done``, ``st_error``
     - 14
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
     - 14
     - M6/M7
     - 1
   * - configuration
     - top station, partition, static while running
     - 1
     - M6/M7
     - 1
