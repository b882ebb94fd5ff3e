QMB placement, 2026-12-24
=========================

``make ci-flow`` runs synthesis, floorplan (outline, pins, macros, taps, grid, scan swap), global placement with scan stitching, repair and detailed placement, then ``qmb-report`` and the landing checks of ``flow/common/ci_checks.tcl`` in each mode. Timing is at the slow corner (SS, 0.63 V, 100 C) with scan flops, the RTL clock gates, 5% derates on cells and nets, 10% on the register files, 32 ps of setup uncertainty and estimated placement parasitics. Clocks are ideal, since the tree is not built yet, so hold figures mean nothing yet.

The RTL changed between runs as its units were finished. Each run used the tree as it stood.

.. image:: 2026-12-24-qmb-place.png

Colours show the units. The flow-count pair is the bottom macro of each stack, next to the pins, with ``u_count`` and ``u_drop`` above them. ``u_free`` and ``u_tracker`` sit between the link macros.

First run: supply pins and grid
-------------------------------

Setup met with 73.4 ps to spare. The landing checks then failed in both modes::

  FAIL: place1616/VDD is not on a POWER net
  [ERROR PSM-0069] Check connectivity failed on VDD.
  checks: .../qmb_func.sdc on 3_place, 12 failures, 6 macros, 1196 open supply pins

Two causes were found. The buffers that placement and repair add stay off the supply nets until the flow's last stage, so ``flow/qmb/connect_supplies.tcl`` now runs ``global_connect`` after detailed placement. The grid was in islands: the straps over each macro stack reach only the macro's M4 rails, which join nothing else. A ring in the die margin (M4 across, M5 up the sides) now joins every strap. The ring was at first cut by the 2 um halo of the macro grid. That halo is now zero, because the row cut of the tapcell step already keeps cells 2 um from each macro. After the change::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

Second run: shift mode
----------------------

With ``scan_en`` held at 1, OpenSTA passes no clock edge through an ICG whose SE is high, so 1,352 endpoints behind clock gates showed as unconstrained in shift. The check now excuses an endpoint only when the register that captures it, or every register that launches into it, is behind a clock gate, and prints the count. Sign-off times these registers itself.

Final run
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Final run
   * - cells (no taps or fill)
     - 10,859
     - 10,966
   * - flops, clock gates
     - 1,756, 37
     - 1,842, 37
   * - taps
     - 973
     - 973
   * - utilization (cells, taps, macros over the core)
     - 53.5%
     - 54.2%
   * - SLVT share of cells
     - 17.1%
     - 10.3%
   * - worst setup slack
     - 73.4 ps
     - 116.3 ps
   * - total negative slack
     - 0
     - 0
   * - worst hold slack, ideal clocks
     - -10.7 ps
     - -10.6 ps
   * - global route overflow (M2 to M5)
     - 0
     - 0
   * - scan chain
     - 1,756 flops
     - 1,842 flops

Global routing at placement uses 27% of M2, 36% of M3, 15% of M4 and 7% of M5, with no overflow. Stage times on five threads, with other jobs on the machine: synthesis 40 s, floorplan 40 s (the scan swap included), global placement 61 s, repair 31 s, detailed placement 29 s. An unchanged tree rebuilds nothing, and ``make ci-flow`` then takes about a minute for the report and the checks.

Worst paths
-----------

In the first run the worst path ran from ``u_tracker.head[1]`` to ``u_free.g_list[1].queue_cell[16]`` through 17 logic stages (+73.4 ps). ``head`` selects the entry to release (``entry_cell[head]``, ``held[head]``) and fans out to 116 loads through two buffers, which took 190 ps before the first gate. The release then gated ``push_room`` and the push queue's write enable in ``qmb_free``. The release is now registered (``rel_valid``), and that path is 517 ps from the limit.

In the final run the worst path is ``u_free.fp_cell[1]`` to the port ``fp_cell[1]`` (+116.3 ps): the register has QN only and also feeds ten loads inside the partition, so its clock-to-output is 106 ps and the inverter behind it, loaded by the same ten, takes 77 ps before the port buffer. A register of its own for the port would take back about 100 ps. The other outputs follow at +200 ps and more. The worst internal paths are:

.. list-table::
   :header-rows: 1

   * - Slack
     - Stages
     - Start, end
     - RTL construct
   * - +233.8 ps
     - 15
     - ``u_count.s2_col_onehot[1]`` to ``u_count.s3_word[57]``
     - row-window merge in ``qmb_count``: column select, saturating step and write-back into the 128-bit row
   * - +277.6 ps
     - 14
     - ``u_tracker.head[1]`` to ``u_tracker.drained[3]``
     - release test in ``qmb_tracker`` (``held[head]``, ``push_room[rel_cell[10:9]]``) into the ``drained`` counter
   * - +299.3 ps
     - 10
     - ``u_free.g_list[3].queue_count[0]`` to ``u_link`` macro 1 ``raddr_in[2]``
     - pop arbitration in ``qmb_free``: push queue state, list eligibility, round-robin grant, then ``head[pop_macro]`` as the link read address
   * - +331.8 ps
     - 12
     - ``lk_index_q[6]`` to ``u_count`` macro 1 ``raddr_in[1]``
     - read slot choice in ``qmb_count``: the lookup row against the three window rows decides whether a queued decrement takes the read port, then the address mux
   * - +342.4 ps
     - 14
     - ``u_count.cnt_count[5]`` to ``u_drop.mul_sum[17]``
     - first multiply stage in ``qmb_drop``, radix-4 rows and the carry-save tree

No path needs an RTL change at placement. The register files carry the typical-only derate, so every path into or out of them is an estimate.

Checks
------

- ``ci_checks.tcl``: no failures in ``func`` or ``shift`` (shift with 1,360 endpoints excused as above). It was seen to fail on two bad SDC copies under build: a ``get_ports scan_enable`` (``FAIL: get_ports scan_enable matches nothing``) and one without output delays (86 outputs missing ``set_output_delay`` and 86 unconstrained endpoints).
- ``scripts/check_floorplan.py``: PASS. It was seen to fail on a copy of the placed database with one macro turned to R0, the clock pin moved to the top edge, one SI pin opened and ``MAX_ROUTING_LAYER`` set to M7 (seven problems, exit 1).
- ``signoff run signoff/qmb.toml --early``: lock, placement, exceptions and constrained pass. ``sdc`` fails because the configuration has no ``[[timing.port]]`` yet. With the partition's budgets added to a copy of the configuration (inputs and outputs ``[0.0, 0.640]`` ns in ``func``, ``[0.0, 3.0]`` ns in ``shift``, BUFx4_ASAP7_75t_L, 10 fF), the early run gave SIGNOFF PARTIAL with sdc passing 20 of 20.

Not yet checked
---------------

- Hold, clock latency and skew: no tree yet. The abstract in ``build/qmb/abstract`` has ideal clocks.
- The flow times the placed design with ``scan_en`` held low, so shift paths get no hold repair from it yet.
- IR drop and DRC: not run at this stage.

Run at ENTRIES 32
-----------------

``ENTRIES`` was raised from 24 to 32, the top of the accepted range, because the partition came out at about half its planned size. The outline was kept. The run at commit ``f51e65f`` gave 11,573 cells (607 more), 1,951 flops, 45 clock gates, 55.7% utilization, 9.1% SLVT and +152.5 ps of setup slack, with no congestion markers. Clocks are still ideal.
