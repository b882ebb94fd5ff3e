QMB synthesis and outline, 2026-12-24
======================================

``make qmb-synth`` on the first RTL of the partition (ORFS, Yosys with slang, slow corner libraries, LVT first, adder map off, ``-noabc``, DFFHQx4 barred), then ``make qmb-outline``. Synthesis took 50 s.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells (no macros)
     - 11,002
   * - flops (all DFFHQNx1, LVT)
     - 1,756
   * - clock gates (ICGx2, from ``cg_icg``)
     - 37
   * - cell area, LEF sizes
     - 1,398.6 um2
   * - area added by the scan swap to SDFHx1
     - 128.0 um2
   * - macros (six ``fakeregfile_128x64``)
     - 1,685.4 um2

The plan expected about 22,000 cells. The RTL gives half of that, so the outline is smaller than the first estimate of 59 x 136 um. No logic was added to make up the difference.

Outline
-------

``flow/qmb/floorplan.py`` sets the core height to one macro stack (three macros of 33.6 um and two 2 um gaps, rounded up to rows) and the width to 54% utilization of cells after the scan swap, taps (45 um2 estimated) and macros:

- core 57.456 x 105.030 um, die 59.616 x 107.190 um (1.08 um margin)
- 54.0% of the core at synthesis
- 189 pins, which need at least 18 um of the bottom edge at two M5 tracks a pin, against 36.7 um between the stacks

The outline is in ``flow/qmb/outline.mk``. Later RTL versions of the same day (1,818 and then 1,834 flops) were placed in this outline at 53.8% and 53.9%, so it was kept.
