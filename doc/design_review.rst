Nemertean-QM design review
==========================

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it. Each fault below has a failing case, and the plan carries every fix. The last column names the testbench run (its plusargs) or the flow step that shows the fix holds. A second reading of the plan, after the specification was written, found the cases S1 to S5, and a bench pass with the eviction set spread over all queues found S6. Traffic driven at the ports after layout found S7 and S8, and a reading of the changed free-list plan found S9 and S10.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A fixed 1-in-4 sampler aliases with round-robin ingress. Four equal flows in strict rotation put every sample on one flow, which is then dropped at 75% while the others never are.
     - serious
     - One sample at an LFSR-drawn position in each group of four, with a one-entry buffer ahead of the shadow RAM because two samples can then fall in adjacent cycles.
     - ``+test=afd_rotation``
   * - R2
     - With a single victim and one unlink per queue per loop, a full buffer frees one cell in 14 cycles while arrivals come every cycle.
     - serious
     - An eviction set, and one eviction a cycle to the best member that is not busy.
     - ``+test=evict_rate``
   * - R3
     - The head loop holds at most 14 unlinks, so tracker entries past 14 could never be used.
     - serious
     - An eviction holds its entry until its cell is recycled, and the top holds credits per partition.
     - ``+test=evict_partition``
   * - R4
     - Six 8.36 x 33.6 um macros in one column are 202 um tall, against a partition of about 136 um.
     - serious
     - Two stacks of three against the side edges, pins facing inward, the flow-count pair at the band end.
     - floorplan script and the CI floorplan check
   * - R5
     - The SRAMs keep their contents through reset, so retiring samples of the first lap decrement counts that were never incremented and a queue's shadow count wraps.
     - serious
     - A sweep after core reset clears the tables, shards and link words and threads the free lists. Retirement waits until the shadow write pointer has wrapped once.
     - ``+test=core_reset``
   * - R6
     - Requests queued at a core reset are lost with their credits, and egress can spend credits during the reset.
     - serious
     - Egress starts from zero credits, and the block grants one per request-buffer entry after the sweep.
     - ``+test=core_reset``
   * - R7
     - A gated register group misses a synchronous reset because its enable never rises during it.
     - serious
     - ``cg_icg`` ORs the synchronized reset into its enable.
     - ``+test=core_reset``, four-state reset simulation
   * - R8
     - An APB access to a core register during a core reset never completes, or a write is done twice after the release.
     - minor
     - The core reset is synchronized into ``pclk``, such accesses complete after one wait state with ``apb_pslverr``, and the handshake is cleared.
     - ``+test=apb_reset``
   * - R9
     - A decrement in the read slot of a lookup that hits the row window meets that lookup's increment at the shard's single write port.
     - minor
     - A decrement takes only the slot of a lookup that carries no increment.
     - ``+test=heavy_flow``
   * - R10
     - The excess score needs each queue's fair share, which sits in the tail table, whose read port is busy every cycle.
     - minor
     - The score uses the shadow count and the occupancy only.
     - ``+test=victim_order`` (open: fails on the current RTL)
   * - R11
     - Nothing tells a partition that the pool has room, so supplied pointers are lost or never offered.
     - minor
     - A take pulse from each top station to its partition.
     - every run ends with the cell count check
   * - S1
     - One queue far over its share and 13 small queues with no excess: a set filled to 14 members evicts the small queues empty while the large one loses a cell in 14.
     - serious
     - Only queues with positive excess are members. With no member ready, no eviction is issued, and arrivals are dropped when no cell is free.
     - ``+test=evict_hog``
   * - S2
     - All flows in one shard over more rows than the window holds: lookups and decrements need 1.25 reads a cycle from one read port, so a stall rule limits ingress to 0.8 arrivals a cycle.
     - serious
     - Ingress never stalls for decrements. When two or more are queued, a decrement takes the slot of an unsampled lookup that misses the window, and that arrival is admitted without the drop test.
     - ``+test=heavy_flow``
   * - S3
     - A set member that empties within the score lag is evicted again. The walker reads the link word of the spare and recycles the spare, so two queues share a cell.
     - serious
     - Issue requires the live occupancy, net of unlinks already issued, to be non-zero, as well as the busy bit to be clear.
     - ``+test=evict_hog``
   * - S4
     - Dequeue responses carry no queue, so a response that passes another, or a request that gets no response, shifts every later match at the scheduler.
     - serious
     - One response per request, in request order, with an empty code that carries the queue.
     - ``+test=workload``, ``+test=evict_rate`` (mixed requests)
   * - S5
     - The tracker was sized from the residency, but a credit is away for the whole credit loop, so one partition takes fewer than one eviction a cycle.
     - serious
     - ``ENTRIES`` is derived from the credit loop, and the credit is checked after the head-table read.
     - ``+test=evict_partition``
   * - S6
     - The victim search tree kept only the winner of each node. When that winner became busy, the whole node (4, 16 or 64 queues) dropped out, so with the set spread over all queues and dequeues mixed in, queue 100 was evicted while queues 13 and 111 had higher excess and no unlink in flight.
     - serious
     - Sixteen search groups each name their best ready queue from the state of three cycles before the issue, a name is dropped only when its own queue is issued in between, and the issue takes the best remaining name. The interface note states the choice exactly. An exact choice over the issue cycle's own state was not taken, because it needs all 128 scores ranked against that cycle's busy bits.
     - ``+test=victim_order``
   * - S7
     - Arrivals are dropped while free cells remain. A free list gives one pointer in three cycles, because a pop waits two cycles for its link word, and the walker's macro is never popped. With the unlinks reading one macro in every cycle, 292 of 300 arrivals were dropped while the free cells rose to 360.
     - serious
     - Three sub-lists per macro taken in turn, and a direct path from the push queue to the pool that needs no read port.
     - ``+test=free_supply_macro``, ``+test=free_supply_fill``
   * - S8
     - A request sent without a credit in the cycle of a credit pulse is taken, and the credited request that follows is lost with the overflow bit set.
     - minor
     - The pulse enters the egress credit count one cycle after it is driven.
     - ``+test=credit_same_cycle``
   * - S9
     - Admissions write links into one macro in every cycle while its cells are unlinked in every cycle. That macro's push queue drains only through takes, which the pool spreads over the four partitions, so the tracker fills and a dequeue is refused.
     - serious
     - A partition with a push queue of two or more cells raises ``st_backlog``, and the pool takes from it first. Push queues answer takes before sub-list pops.
     - ``+test=free_supply_links``
   * - S10
     - When the walker starts to read the macro that holds every free cell, that macro cannot be popped for 15 cycles, and eight pool slots covered only the five-cycle take loop, so about six arrivals are dropped with free cells left.
     - serious
     - ``POOL_DEPTH`` of 24, which covers the take loop and the 15 cycles.
     - ``+test=free_supply_outage``
