Nemertean-QM interface
======================

This note specifies what is seen at the pins and registers of ``qm``. It is written to be verified from: every encoding, ordering rule and reset behaviour that a testbench needs is given here once. The internal structure is in the plan.

All core-domain ports are sampled and driven on the rising edge of ``clk``. The APB port is on ``pclk``. Times are in cycles of the clock of the port concerned.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 1,067 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low, asserted at any time, released through a synchronizer
   * - ``pclk``
     - 1
     - in
     - 
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - async
     - APB reset, active low, released through a synchronizer
   * - ``ing_desc_valid``
     - 1
     - in
     - clk
     - descriptor offered
   * - ``ing_desc_ready``
     - 1
     - out
     - clk
     - descriptor taken in a cycle with ``ing_desc_valid`` and ``ing_desc_ready`` both high
   * - ``ing_desc``
     - 48
     - in
     - clk
     - flow hash (47:16), queue (15:9), attributes (8:0)
   * - ``ing_adm_valid``
     - 1
     - out
     - clk
     - one pulse per accepted descriptor, in acceptance order
   * - ``ing_adm``
     - 24
     - out
     - clk
     - admit (23), queue (22:16), cell pointer (15:0)
   * - ``egr_deq_req``
     - 8
     - in
     - clk
     - request valid (7) and queue (6:0), one credit per request
   * - ``egr_deq_credit``
     - 1
     - out
     - clk
     - one pulse per credit granted
   * - ``egr_cell_valid``
     - 1
     - out
     - clk
     - one pulse per dequeue request, in request order
   * - ``egr_cell``
     - 16
     - out
     - clk
     - dequeued cell pointer, or the empty code
   * - ``egr_evict_valid``
     - 1
     - out
     - clk
     - one pulse per evicted cell
   * - ``egr_evict``
     - 16
     - out
     - clk
     - evicted cell pointer
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - pclk
     - APB control
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - 32 each
     - in, out
     - pclk
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - 1 each
     - out
     - pclk
     - APB completion and error
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - 
     - scan shift enable, test mode (held low in ``func``)
   * - ``scan_in``, ``scan_out``
     - 5 each
     - in, out
     - clk
     - scan chains: chain 0 is the top's own, chain 1 + n runs through ``u_qmb<n>``

Cell pointers
-------------

A cell pointer is 16 bits. Bits 12:0 name one of the 8,192 cells of the buffer, and bits 15:13 are zero. Bits 12:11 name the owning partition, bits 10:9 the link macro in that partition, bits 8:2 the row and bits 1:0 the slot in the row. This mapping is visible to the user only through the pointers that the block hands out, and every cell is handed out by ``ing_adm`` before it appears on ``egr_cell`` or ``egr_evict``.

Ingress
-------

The descriptor fields are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:16
     - flow hash
   * - 15:9
     - queue
   * - 8
     - first cell of a packet
   * - 7
     - last cell of a packet
   * - 6:0
     - reserved, ignored

``ing_desc_ready`` is low while the core is in reset, during the initialisation sweep, and for one cycle when an APB indirect read takes an ingress slot. It is otherwise high, so the block takes one descriptor every cycle. The ingress side may drive ``ing_desc_valid`` and ``ing_desc`` at any time, and a descriptor is taken only in a cycle in which both are high.

Every taken descriptor gives exactly one ``ing_adm_valid`` pulse, in the order taken, 14 cycles or less after the cycle in which it was taken. The admission latency is fixed, so it is the same for every descriptor.

``ing_adm`` carries the admit bit, the descriptor's queue and, when admitted, the cell pointer into which the ingress side writes the cell's data. When dropped, bits 15:0 are zero.

Admission rule
~~~~~~~~~~~~~~

A descriptor is admitted when all of these hold:

- a free cell is available to replace the queue's spare (see below);
- for a first cell, the drop test passes, or AFD is disabled in ``CTRL``;
- for a cell that is not a first cell, the queue's previous cell was admitted, so that a packet is admitted whole or cut at the first cell that could not be stored. The previous cell is the one most recently taken for that queue.

A free cell is available to every arrival wherever it lies in the buffer, so with AFD disabled the block admits one descriptor a cycle for as long as any cell is free. A cell that left on ``egr_cell`` or ``egr_evict`` is free at the latest 64 cycles later.

The ingress side must not interleave the cells of two packets on one queue. A first cell with the last-cell bit set is a one-cell packet.

Each queue owns a spare cell at its tail. An admitted descriptor is given the spare, and a new spare is taken from the free pool in the same step. The block therefore never hands out the same cell twice before it has been dequeued or evicted, and an admitted cell is appended to its queue in the order of admission.

Drop test
~~~~~~~~~

The drop test is AFD. Each arrival's flow hash selects a count of recent samples of that flow. A flow whose count ``c`` exceeds its queue's fair share ``s`` is dropped with probability ``(c - s) / c``. With a 16-bit uniform draw ``r`` the test drops when ``c > s`` and ``r * c < (c - s) * 65536``. The count is the one seen by the lookup, which includes every increment and decrement applied before it, and a decrement still queued is not included. The count read is fixed to its 16 bits. When the flow-count shard's read port is needed for a queued decrement (plan, flow counts), an unsampled first cell whose row is not held in the row window skips the test and is admitted. The draw comes from a 16-bit LFSR per partition.

Sampling
~~~~~~~~

Accepted descriptors are counted in groups of four. In each group exactly one descriptor is sampled, at a position drawn from an LFSR at the start of the group. A sample adds one to its flow's count and to its queue's shadow count. The shadow buffer keeps the last 2,048 samples, so that a flow's count is its number of samples among the last 2,048, once the buffer has wrapped. When a sample is written over an older one, the older one is retired and its flow count and queue's shadow count lose one. Nothing is retired until the buffer has wrapped once after a core reset.

Fair share
~~~~~~~~~~

Each queue's fair share ``s`` (16 bits, in samples) lives in the tail table with a 4-bit epoch. A global epoch counter advances every ``2^EPOCH_LOG2`` cycles (``SHARE_CONFIG``). When an arrival reaches write-back and its queue's stored epoch differs from the current one, the share is updated once, from the queue's occupancy ``q``:

``s_new = clamp(s + ((SHARE_TARGET - q) >>> SHARE_GAIN), 1, 65535)``

where ``>>>`` is an arithmetic shift of the signed 17-bit difference, and the stored epoch becomes the current one. ``q`` counts the queue's cells admitted with an ``ing_adm_valid`` pulse at least four cycles before this arrival's, less those reported on ``egr_cell`` or ``egr_evict`` up to two cycles after it, so it never counts the arrival itself. The lag does no harm in an update made once an epoch. The drop test of an arrival uses the share as read when that arrival was taken, so an update by an arrival that is still in flight is not seen. After a core reset every queue's share is ``SHARE_INIT`` and every epoch is zero, with the global epoch at zero.

Egress
------

Credits
~~~~~~~

The request buffer holds 16 requests. After a core reset the egress side holds no credit, and once the initialisation sweep has ended the block grants 16 credits with one ``egr_deq_credit`` pulse in each of the 16 cycles from the one in which ``ing_desc_ready`` is first high. After that, one credit is granted for each request that leaves the buffer. A credit granted by a pulse in cycle n can be spent by a request in cycle n + 1 or later, and not by one in cycle n. A request sent without a credit is lost, and the ``STATUS`` overflow bit is set.

Dequeue responses
~~~~~~~~~~~~~~~~~

Every request gives exactly one ``egr_cell_valid`` pulse, in request order. For a queue that holds at least one cell when the request is issued, ``egr_cell`` is the queue's head cell, which leaves the queue. For an empty queue, ``egr_cell`` is the empty code: bits 15:13 are ``3'b111``, bits 12:7 are zero and bits 6:0 are the queue.

A request is issued from the head of the buffer, in order. It waits there while its queue has an unlink in flight. So two requests for one queue are answered at least one unlink loop apart, and requests for different queues overlap. The spacing of two cell pointers of one queue requested back to back is at most 14 cycles.

Reuse of dequeued and evicted cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dequeued or evicted cell returns to the free pool when its unlink completes. Its pointer appears on ``ing_adm`` again no sooner than ``REUSE_MIN`` (12) cycles after it left on ``egr_cell`` or ``egr_evict``. The buffer must serve the egress read of a dequeued cell within that time.

Eviction
--------

When the free cells (pool and partitions) fall below ``EVICT_THRESHOLD`` and eviction is enabled in ``CTRL``, the block evicts head cells, at most one a cycle, from queues whose excess is positive. The evictions already issued when the free cells reach ``EVICT_THRESHOLD`` still complete, so evictions alone can leave the free cells up to 20 above it. Each evicted cell is reported once on ``egr_evict`` and returns to the free pool. An evicted cell was handed out by ``ing_adm``, was the head of its queue, and was never reported on ``egr_cell``.

The excess of queue ``q`` is ``e = occ + 4 * shadow - (OCC_TOTAL + 4 * SAMPLES) / 128`` where ``occ`` is its occupancy in cells, ``shadow`` its shadow count, ``OCC_TOTAL`` the sum of the occupancies and ``SAMPLES`` the number of samples in the shadow buffer. The first two terms weigh what a queue holds against what it has recently received, and the last one is the mean over the 128 queues. A queue is in the eviction set when ``e > 0`` and ``occ > 0``. Dequeue requests take precedence over evictions for the unlink slot. A queue with no positive excess is never evicted, and arrivals are dropped when no free cell remains.

The choice of the eviction issued in cycle ``t`` is made from the state of cycle ``t - 3``:

- Queue ``q`` belongs to search group ``q mod 16``.
- A queue is ready in cycle ``t - 3`` when, at the start of that cycle, it has no unlink in flight and holds a cell, counting the admissions written back before that cycle. An unlink is in flight from the cycle after its issue up to the cycle in which it writes the new head, so a queue issued in cycle ``t - 3`` is still ready in it and its name is dropped by the rule below. An eviction cancelled for want of credit is in flight up to the second cycle after its issue.
- Each group names its ready queue of highest score, lowest queue number first among equals. The score is ``occ + 4 * shadow``, counting the admissions, unlinks and shadow samples of cycle ``t - 5`` and earlier (``SCORE_LAG``, 4 cycles). An admission counts from its write-back cycle, an unlink from the second cycle after its issue.
- A name is dropped when an unlink of its queue, dequeue or eviction, is issued in cycle ``t - 3``, ``t - 2`` or ``t - 1``. Its group then names no queue for cycle ``t``.
- Cycle ``t`` takes the name of highest score, lowest queue number first among equals. It is evicted when its score is above the mean ``(OCC_TOTAL + 4 * SAMPLES) / 128``, with ``OCC_TOTAL`` counting the events of cycle ``t - 4`` and earlier and ``SAMPLES`` as in cycle ``t - 3``, and when no dequeue takes the slot. Otherwise no eviction is issued in cycle ``t``.

The taken queue is therefore always ready in cycle ``t`` itself. A queue of higher excess can be passed over only when it became ready after cycle ``t - 3``, or when its group's name was dropped. An exact choice over the state of cycle ``t`` would need all 128 scores ranked against the busy bits of that cycle, which does not fit in one cycle at 1,067 ps.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - enqueue and dequeue of one queue close together
     - a request sees every admission of its queue whose ``ing_adm_valid`` pulse comes at most two cycles after the request is taken, so a queue made non-empty by an admission can be dequeued by a request taken two cycles before that pulse
   * - dequeue and eviction of one queue
     - they serialize: a queue has at most one unlink in flight, and the dequeue request waits at the head of the buffer
   * - eviction of a queue emptied by a dequeue still in flight
     - not issued: issue requires the occupancy net of issued unlinks to be non-zero
   * - link write to a cell whose unlink is in flight
     - occurs when an admission makes an empty queue non-empty, since its old spare becomes the head that the next unlink reads; the link write reaches the macro at least three cycles before that read, and the partition also forwards a link write that meets the link read of the same cell, so the read returns the written value
   * - a cell freed and reallocated while an operation in flight names it
     - a cell is recycled only after the top has written the queue's new head and every unlink that could carry the old head has drained; a request that still names a held cell sets the ``STATUS`` protocol-error bit and is answered from the link memory unchanged
   * - two read-modify-writes of one flow-count row
     - applied in arrival order; the row window forwards the newest value, so neither is lost
   * - a decrement meeting a lookup of the same count
     - the lookup sees the decrement only if it was applied first; both are applied, and the count never wraps because a decrement is only sent for a sample that was counted
   * - the pool and the free lists
     - each pointer is in exactly one place at a time: a partition's free list, the flight to the top, the pool, a queue as spare or as cell, or a held unlink
   * - an empty-queue dequeue request
     - answered with the empty code in request order, and its credit returned
   * - dequeue requests for one queue back to back
     - answered in order, one loop apart

Registers
---------

All registers are 32 bits, in the core domain, reached over APB through a handshake. Unlisted addresses read zero and ignore writes. Bits outside the listed fields read zero and ignore writes. A write to an RO register is ignored. ``apb_pslverr`` is high only for an access that meets a core reset or the sweep (Resets). An access completes in at most 12 ``pclk`` cycles when the core is out of reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x514D0001
     - block identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0x3
     - AFD enable (0), eviction enable (1)
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - initialised (0, RO), protocol error (1, W1C), request overflow (2, W1C), free cells (29:16, RO)
   * - 0x00C
     - ``EVICT_THRESHOLD``
     - RW
     - 64
     - free cells below which eviction runs (13:0)
   * - 0x010
     - ``SHARE_TARGET``
     - RW
     - 256
     - target occupancy for the share update (12:0)
   * - 0x014
     - ``SHARE_CONFIG``
     - RW
     - 0x0040_0A03
     - gain shift (3:0), epoch length as a power of two (11:8), initial share ``SHARE_INIT`` (31:16)
   * - 0x018
     - ``QUEUE_SELECT``
     - RW
     - 0
     - queue (6:0); a write starts the queue's table read
   * - 0x01C
     - ``QUEUE_STATE``
     - RO
     - 0
     - occupancy (12:0), shadow count (27:16), read done (31)
   * - 0x020
     - ``QUEUE_ENQUEUED``
     - RO
     - 0
     - admitted cells of the selected queue since reset (27:0)
   * - 0x024
     - ``QUEUE_DEQUEUED``
     - RO
     - 0
     - dequeued cells (23:0) of the selected queue since reset
   * - 0x028
     - ``QUEUE_SHARE``
     - RO
     - 0
     - fair share (15:0), epoch (19:16) of the selected queue
   * - 0x02C
     - ``FLOW_SELECT``
     - RW
     - 0
     - shard (11:10) and count index (9:0); a write starts a count read
   * - 0x030
     - ``FLOW_COUNT``
     - RO
     - 0
     - count (15:0), read done (31)
   * - 0x034
     - ``ADMITTED``
     - RO
     - 0
     - admitted descriptors since reset, wrapping
   * - 0x038
     - ``DROPPED``
     - RO
     - 0
     - dropped descriptors since reset, wrapping
   * - 0x03C
     - ``EVICTED``
     - RO
     - 0
     - evicted cells since reset, wrapping

A write to ``QUEUE_SELECT`` clears the read-done bit and reads the head and tail words of that queue at the next free slot of each table. The occupancy and shadow count of ``QUEUE_STATE`` are read in the same cycle as the tail word and reach the register one core cycle later. A write to ``FLOW_SELECT`` clears its read-done bit and sends a lookup without increment to the shard. Either read can take one ingress cycle, during which ``ing_desc_ready`` is low. A flow-count read whose lookup gives its read slot to a queued decrement (plan, Flow counts) returns zero with the read-done bit set. Software that needs the count must read it twice and take the larger value, and traffic must be quiet for an exact figure.

Resets
------

Both resets are asserted asynchronously at the pins and released through two-stage synchronizers. The logic sees synchronous resets.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` low clears every core-domain register, including the configuration registers, the counters, the occupancies, shadow counts and credits, and the partitions' state. The SRAMs keep their contents. The logic sees the reset through the synchronizer, so ``ing_desc_ready``, ``ing_adm_valid``, ``egr_cell_valid``, ``egr_evict_valid`` and ``egr_deq_credit`` are low at every ``clk`` edge from the third one after the first edge at which ``rst_n`` is seen low, until the sweep ends. A descriptor or request taken at that first edge and the two after it is lost, as are those in flight, with their credits. The egress side must set its credit count to zero when it sees ``rst_n`` low.

An APB access to a core register while the core is in reset, or during the sweep, completes after one wait state with ``apb_pslverr`` high, reads zero and writes nothing. An access in flight when the core reset arrives completes within 12 ``pclk`` cycles. It completes normally, within three ``pclk`` cycles after ``rst_n`` falls, only if the core carried it out before the last ``pclk`` edge ahead of that fall. Otherwise it completes with ``apb_pslverr`` high. This includes an access that the core carried out after that edge, because its acknowledgement then reaches the APB side no sooner than the reset does. A write that ends this way may have been done, and the reset then clears its register.

After ``rst_n`` rises, the sweep clears the head and tail tables (each queue gets its initial spare, ``SHARE_INIT`` and epoch zero), the flow-count shards and the link words, and threads the free lists. ``ing_desc_ready`` is first high at the 136th (``SWEEP_CYCLES``) ``clk`` edge after the first edge at which ``rst_n`` is seen high. The count includes the synchronizer and the wait for the four partitions' sweeps. Then ``STATUS`` bit 0 rises, ``ing_desc_ready`` rises and the 16 credits are granted. No descriptor is taken during the sweep. A request taken at the first or second edge at which ``rst_n`` is seen high is ignored. A later one, before the credits are granted, is lost and sets the ``STATUS`` overflow bit.

APB reset alone
~~~~~~~~~~~~~~~

``presetn`` low clears the APB slave and both sides of the register handshake. The core keeps running, keeps its configuration and counters, and traffic goes on. ``apb_pready`` and ``apb_pslverr`` are low from the third ``pclk`` edge after ``presetn`` is seen low until it rises. A write in flight when ``presetn`` falls is either done once or not at all. The first access after ``presetn`` rises completes normally.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``rst_n``
     - 4 ``clk`` cycles and 4 ``pclk`` cycles
     - two synchronizer stages in each domain, and one more cycle for the synchronized reset to clear every register and the partitions' reset pipeline
   * - ``presetn``
     - 4 ``pclk`` cycles and 4 ``clk`` cycles
     - two synchronizer stages in each domain, so that both sides of the handshake are cleared together

Both clocks must run during a reset. The resets may be asserted together, in either order, and released in either order.
