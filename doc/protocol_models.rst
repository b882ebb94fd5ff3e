Nemertean-QM protocol models
============================

The unlink protocol between ``qm`` and its partitions is checked by two Murphi models in ``model/murphi``. The message model follows the messages on the partition buses and lets them arrive with any delay. The pipeline model steps the head table, the tail table, the link memory, the free list, the tracker, the busy bits and the live occupancy cycle by cycle, with the stalls and bypasses that the plan states. Both run under Rumur (Debian package ``rumur``), whose C output we compile with ``cc -O2 -mcx16``, on two threads.

``make model`` runs both models, two configurations of the pipeline model and a set of mutants, and fails when a model reports an error, when a mutant is not caught by the check it aims at, or when a run does not finish in five minutes. It is not part of CI.

What the models check
---------------------

Both models carry a reference of their own, which holds the admitted cells of each queue in admission order and, in the pipeline model, the dequeue requests in the order they were taken. Against it they check the following.

- Ownership. Every cell is in exactly one place, which is a partition's free list, the supply bus, the pool, a queue as its spare, a queue as one of its cells, or the tracker.
- Data. An unlink names the oldest cell of its queue, and its next pointer is the queue's next cell (or the spare when the queue empties). No link word is read before it is written, and a queue at rest has its oldest cell in the head table.
- Order. Dequeue answers leave in request order, and acknowledgements reach the partition in the order of its responses.
- Messages. A message that its receiver cannot take in its present state is an error. These are an unlink of a cell that the tracker holds (the ``STATUS`` protocol error), an unlink with no free tracker entry, an acknowledgement with no response waiting, a response for a queue with no unlink, a supply with no take outstanding, a take beyond the pool depth, a credit with none outstanding, and a link write to a cell on a free list.
- Deadlock. No state is without a next step, and from every state one can be reached in which no request, unlink, hold, credit or refill is outstanding.

The idle fields of every register and message are left undefined, so a read of one is reported as an error too.

Message model
-------------

``qm_messages.m`` has the top and two partitions. The top admits into any queue from any partition's pool slot, takes a new spare and sends a take and the link write ``link[old spare] = new spare``. It issues an unlink to a queue that is not busy and holds a cell, checking the owner's eviction credit at issue. It takes responses, writes the new head and acknowledges, and it takes supplies and credits. A partition takes link writes, unlink requests, acknowledgements and takes. It recycles an acknowledged cell at any later time and returns an eviction credit with it, and it supplies one free pointer for each take.

The buses in each direction between the top and one partition keep their order, because they leave the same station registers and have the same flight. Between partitions there is no order.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - queues
     - 2
   * - partitions
     - 2
   * - cells
     - 5 (three in partition 0, two in partition 1), two of them the first spares
   * - eviction entries per partition
     - 1
   * - pool slots per partition
     - 1
   * - messages in flight, each direction and partition
     - at most 6, never reached (the state count is the same at 8)

Left out: all timing, so the top's pipeline, the cancelled eviction and the drain are not seen. Victim choice and the drop test are free choices.

Pipeline model
--------------

``qm_pipeline.m`` has one partition. Each step is one clock cycle, in which an arrival, a dequeue request and an eviction candidate may each come in, and the drop test may drop. The loops are shorter than the plan's but keep their order of events:

.. list-table::
   :header-rows: 1

   * - Path
     - Model
     - Plan
   * - unlink, issue to new head written
     - 4 cycles: issue with head read, credit check and launch, capture and link read, response at the top
     - 14 cycles
   * - admission, tail read to write-back
     - 1 cycle
     - 8 cycles
   * - link write, write-back to macro write
     - 2 cycles: launch, capture
     - 2 cycles
   * - acknowledgement to recycle
     - capture, then ``DRAIN_CYCLES`` = 1
     - capture, then ``DRAIN_CYCLES`` = 4

The stated bypasses and stalls are all in: tail forwarding at write-back (the arrival taken in the write-back cycle gets the new spare), new-head forwarding to issue (the queue can issue again in the cycle its new head is written and then takes the written value), link-write forwarding into the unlink read (from the read's edge up to the edge at which the response leaves), the issue check of the busy bit and of the live occupancy, the credit check after the head-table read with its cancel, and the walker's priority over a free-list pop on the link macro's read port. Empty-queue answers pass down the same stages as unlinks.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - queues
     - 2
   * - partitions
     - 1
   * - cells
     - 5, two of them the first spares, modelled as a symmetric type
   * - eviction entries
     - 1
   * - request buffer
     - 2 entries
   * - pool slots
     - 1

Left out: a second partition, so acknowledgement routing and the pool's choice between partitions are only in the message model. The free list is a stack whose link words are left undefined rather than threaded through the macro. The four link macros and their write-port arbitration, with the queue in which a free push waits, are not modelled. Eviction candidates are any queue (the issue checks decide), so the excess score, the threshold and the score lag are not modelled. Egress credits are replaced by sending requests only while the buffer has room. ``REUSE_MIN`` is not checked, because the loops are shortened.

Two further configurations run in ``make model``. In the late link-write configuration the link write reaches the partition two cycles later, so that it lands at the read's edge or at the response's edge. It keeps one request buffer entry to stay short. In the registered-release configuration the busy bit clears at the edge after the new head is written and issue reads the head table with no forwarding. In the recycle-at-response configuration a cell goes back to the free list as its response leaves the partition, with no acknowledgement and no drain.

Results
-------

Measured on two threads of a shared machine, where the run times vary by about a quarter with the load. The whole of ``make model``, mutants included, takes about 11 minutes. The mutant that breaks the cancel takes about 3 minutes, because the liveness check needs the whole state space. The others stop within seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - message model
     - no error
     - 2,182,198
     - 6,915,468
     - 89 s
   * - pipeline model
     - no error
     - 384,898
     - 4,071,078
     - 143 s
   * - pipeline, late link write
     - no error
     - 168,520
     - 1,373,646
     - 52 s
   * - pipeline, registered release
     - no error
     - 251,494
     - 2,619,834
     - 91 s
   * - pipeline, recycle at response
     - no error
     - 79,837
     - 861,201
     - 30 s

Each check was seen to fail on a mutant. Every mutant below gives a counterexample with the error named, and ``make model`` fails if one does not.

.. list-table::
   :header-rows: 1

   * - Model
     - Mutant
     - Error reported
   * - message
     - credit returned at the acknowledgement, before the recycle
     - unlink with no free tracker entry
   * - message
     - acknowledgement sent to the owner of the next cell
     - acknowledgement with no response waiting
   * - message
     - no link write when the queue was empty
     - link read returns a word that was never written
   * - message
     - supply that leaves the cell on the free list
     - every cell is in exactly one place
   * - message
     - no take sent for a pool pointer used
     - deadlock
   * - pipeline
     - no tail forwarding at write-back
     - every cell is in exactly one place
   * - pipeline
     - no new-head forwarding
     - unlink names a cell that the tracker holds
   * - pipeline, late link write
     - no link-write forwarding
     - link read returns a word that was never written
   * - pipeline
     - link write three cycles late, past the read's window
     - link read returns a word that was never written
   * - pipeline
     - no busy check at issue
     - unlink names a cell that the tracker holds
   * - pipeline
     - no live occupancy check at issue
     - unlink issued for a queue that holds no cell
   * - pipeline
     - no credit check after the head read
     - unlink with no free tracker entry
   * - pipeline
     - dequeue holds counted in the eviction entries
     - unlink with no free tracker entry
   * - pipeline
     - request buffer read at its newest entry
     - dequeue response out of request order
   * - pipeline
     - cancelled eviction keeps its busy bit
     - drains when traffic stops (liveness)

Each counterexample that a design could meet is written up as a testbench case in ``tests/cases`` (``unlink_*.txt``).

Findings and decisions
----------------------

The models found no error in the protocol as the plan states it. They forced the following decisions, which belong in the specification.

- Release and new head. A queue may be issued again in the cycle its new head is written only if that issue takes the new head by forwarding, because its head-table read starts at the edge of the write and returns the old word. Without the forward the second unlink names the cell just unlinked. The alternative, clearing the busy bit at the edge after the write and reading the table, is also correct (registered-release configuration) and costs one cycle of the 14-cycle loop. The specification must name one of the two.
- Link-write window. The partition must forward every link write that it captures from the edge of the unlink's link read up to the edge at which the response leaves. A link write captured later is lost to the unlink, whose next pointer is then wrong. At the plan's latencies the link write of an admission reaches the macro at least three cycles before the earliest link read of the same cell, so the forward acts only when the link-write bus is given more stations than the unlink request's path. The bus plan must not do that by more than the window.
- Link write to an unlinked cell. The ordering table says that a link write cannot meet the unlink of the same cell. It can when an admission makes an empty queue non-empty, because the old spare that the link write names is then the head that the next unlink reads. The forward above covers it.
- Tracker entries. Dequeue holds must not take the ``ENTRIES`` eviction entries. The credits ration evictions only, so when every entry holds an eviction a dequeue would find the tracker full, be left unheld, and set the protocol error. Dequeues are held in a structure of their own, whose depth is the fixed hold time because at most one unlink is issued per cycle.
- Credit return. An eviction credit is returned only when the cell is on its free list. Returned at the acknowledgement, it lets the top send an eviction that finds no free entry.
- Cancel. A cancelled eviction clears its busy bit and gives the cell back to the live occupancy in the same step. Otherwise a dequeue request for that queue waits at the head of the buffer for ever.
- Hold after the response. With either release rule above, no unlink names a cell after its queue's new head is written, and the pipeline model also passes with the cell recycled as its response leaves. The hold until the acknowledgement and the drain therefore add no correctness at the model's latencies. We keep them, because they turn a missed new-head forward into a protocol error where it would otherwise hand out a cell that a queue still holds.
- Bus order. The message model relies on the buses in one direction between a station and a partition keeping their order. Acknowledgements then match responses in order without carrying a cell, and a supply of a recycled cell can never overtake the response that unlinked it.
