# Nemertean-QM

Nemertean-QM is the queue manager of one 1.6 Tb/s switch pipeline. It admits or drops each arriving 256-byte cell with approximate fair dropping (AFD), links admitted cells into 128 queues in an 8,192-cell buffer, serves dequeue requests from the egress scheduler, and evicts head cells from the queues that most exceed their share when the buffer runs short. It runs at 937.5 MHz (1,067 ps) in ASAP7 and has two levels: the top `qm`, with the head table, the tail table and the shadow buffer, and the partition `qmb`, hardened once and placed four times, each copy with a quarter of the link memory and of the flow counts.

![qmb routed](runs/2026-12-25-qmb-route.png)

The partition `qmb` after detailed routing (run 2026-12-25-qmb-route): link and flow-count macros in two stacks against the side edges, pins on the bottom edge, which faces the band of the top.

This repository is not signed off. The partition is routed to GDS and passes a whole `signoff run` in both modes (SIGNOFF PASS). The top is routed to GDS against the partition's views (run 2026-12-25-qm-grid), with 6 routing violations left after the router's passes, and its whole `signoff run` in both modes passes the IR drop (1.67% against 2%), the supply grid's DRC, slew and port buffers, and the partition's verdict. It misses by 6.0 ps of setup on one endpoint at SS, on clock-pin slew at 13 pins (87.5 ps at TT against 60 ps), and on the 2 shorts and 4 DRC markers at the router's leftover violations. Across the levels the clock spread is 117 ps against 100 ps. Every miss stands in `signoff/pending` with its figure. The RTL is frozen (see below).

## Targets and results

Figures come from the commits that runs/runs.csv names for each run: the RTL and bench of `ea8fb2e` and later testbench commits, the partition's run 5 at `d9e2fef`, and the top's run 2026-12-25-qm-grid (placement at `9840a9a`, clock tree at `498ee24`, routing and final stage at `b90fe32`, sign-off and the checks across the levels at `1b69cd2` with the pending rows of the commit that follows). Function figures are from `signoff run --only lock,design,bench,coverage,mutants` at each level on the RTL of `ea8fb2e`, at both levels again on the RTL and bench of `ca13b29` (the same figures), and from the top's whole run on run 2026-12-25-qm-grid. Timing is at SS (0.63 V, 100 C) with scan flops, clock gates, 5% derates, 10% on the typical-only SRAM views and 32 ps of setup uncertainty, so every path through an SRAM is an estimate.

| Item | Target | Measured | Source |
|---|---|---|---|
| Enqueue rate | 1,000 per 1,000 cycles | 1,000 | bench run `test=workload` |
| Unlink rate (dequeues and evictions) | 1,000 per 1,000 cycles | 1,000 | same run |
| Admission, descriptor to admit/drop | at most 14 cycles | 12 | same run |
| Head unlink, back-to-back pointers of one queue | at most 14 cycles | 10 | same run |
| Testbench runs on the RTL | all pass | 12 of 12 | `signoff run --only bench` at both levels |
| Line and branch coverage | 90% | qm 100% and 99.2%, qmb 100% and 100% | `--only coverage` |
| Mutants caught, 30 over all modules (20 in control logic) | at least 26 (14) | qm 26 (20), qmb 26 (17) | `--only mutants` |
| Partition size | about 22,000 cells | 10,933 logic cells with `ENTRIES` at 32 | sign-off of run 2026-12-25-qmb-route, run 5 (not padded) |
| Top size | about 19,000 cells | 56,518 placed, 61,091 routed | run 2026-12-25-qm-grid (victim selection is most of it) |
| Partition utilization | 54% at the start | 55.7% placed, 59.9% routed | run 2026-12-25-qmb-route, run 5 |
| Partition setup and hold slack, routed | 0 or more | +105.2 ps (SS), +6.9 ps (FF) | sign-off of run 2026-12-25-qmb-route, run 5 |
| Partition clock latency and skew | inside 250 ps | 228 ps mean, 31 ps skew, 19.5 ps clock-pin slew | same |
| Partition static IR drop | 1% | 0.20% | same |
| Top static IR drop | 2% | 1.67% on VDD, 1.58% on VSS | sign-off of run 2026-12-25-qm-grid, fed at the bumps of `signoff/qm_bumps.toml` |
| Static IR drop, both levels added | 3% per rail | 1.861% on VDD, 1.777% on VSS | `make signoff-ir` on the sign-off of run 2026-12-25-qm-grid and run 5 |
| Partition DRC, LVS | clean | 0 DRC, LVS traced clean (no device extraction in ASAP7) | same |
| Top utilization | | 65.2% placed, 66.2% routed (macros included); band 44.5% placed | run 2026-12-25-qm-grid |
| Top setup and hold slack | 0 or more | func: -6.0 ps setup (SS, one endpoint), +4.6 ps hold (FF); shift: no miss | sign-off of run 2026-12-25-qm-grid |
| Flat setup and hold slack, both levels | 0 or more | func SS -6.0 ps setup (the same endpoint), +4.6 ps hold at FF; shift +139 ps setup | `make signoff-flat-timing` on run 2026-12-25-qm-grid and run 5 |
| Clock insertion and skew across levels | 595 ps, 100 ps | 431 to 548 ps at SS, 117 ps of spread (the top's own sinks 431 to 546 ps); 259 to 342 ps at FF | `make signoff-clock-tree` on run 2026-12-25-qm-grid and run 5 |
| SLVT share | at most 28% | qmb 7.9% routed, qm 19.7% routed, 14.0% over the design | `make signoff-slvt` on run 5 and run 2026-12-25-qm-grid |
| Scan chains | every flop on a chain | chain 0 7,675 flops, chains 1 to 4 1,951 each, 0 wrong bits in 5 runs | `make scan-shift` on the routed top (run 2026-12-25-qm-grid) with the routed partition (run 5) |
| Control outputs after reset, four-state | never unknown | 0 unknown in 400 `clk` and 42 `pclk` cycles | `make reset-xsim` on the same netlists |
| Bus plan | plan's width, cycles and layers | 11 buses at each copy as planned, no top wire below M6 inside a partition | `make signoff-bus-plan` on run 2026-12-25-qm-grid |
| Sign-off at both levels | SIGNOFF PASS | qmb: SIGNOFF PASS, 27 checks (run 5); qm: SIGNOFF FAIL, 21 checks pass; routing, drc, lvs and slack are open; clocks fails; electrical, ir and levels passed but still had pending rows, removed since | runs/2026-12-25-qmb-route.rst, runs/2026-12-25-qm-grid.rst, runs/signoff.csv |

## RTL freeze

The RTL is frozen at commit `ea8fb2e`. The partition outline is 59.616 x 107.190 um (die, core 57.456 x 105.030 um), fixed since run 2026-12-24-qmb-place, and the top's die is 171.774 x 343.440 um with a 126.9 um band, as `flow/qm/floorplan.py` derived it in run 2026-12-25-qm-route. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

| Change after freeze | Reason |
|---|---|
| `qm_victim`: the pair order `b_before` is a packed 16 x 16 vector, not an unpacked array | the sign-off `rtl` check of the top paired 15 registers with the wrong RTL registers and left 7 without a partner, because synthesis named the unpacked array's 120 bits as one word (run 2026-12-25-qm-clock); on a fresh synthesis of the new RTL the check passes. Synthesis gives `qm_victim` 1,728 more cells (189 um2). Run 2026-12-25-qm-gds has this RTL, and the top's `rtl` check passes on it. |


## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking and derived budgets), the interface note (pins, registers, ordering, resets), the design review, the protocol models, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` has the models of the two SRAM macros with the ports of their LEF views |
| `tb/`, `model/` | the top-level testbench `qm_tb` and its reference model; the Murphi models in `model/murphi/` |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and hooks per level, and the scripts both levels share (scan, grid, reports, pictures) |
| `signoff/`, `designs/` | sign-off configurations, the locked limits, pending items, and the design descriptions |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | testbench cases found by the protocol models, and the bad inputs that each of the project's own checks was seen to fail on |
| `scripts/` | the floorplan check, the checks across the levels (`scripts/signoff/`) and the netlist simulations (`scripts/sim/`) |

## Tools

The project needs the tools installed on its build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3, and Rumur (Debian package `rumur`) for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing test: function checks at both levels, the partition's flow through placement, early constraint checks on both levels, the floorplan and scan check; ends with a line `N passed, N failed` |
| `make sim` | the testbench's runs on the RTL with Verilator |
| `make model` | the Murphi protocol models and their mutants (outside CI) |
| `make qmb-final`, `make qm-final` | each level to GDS (`qmb-place`, `qm-place` and the other stages alone) |
| `make qm-eco` | the ECO round on the top's routed database (`flow/qm/eco.tcl`): scan input buffers, slew, setup and hold repair on extracted parasitics, incremental routing; `make qm-final QM_ECO=1` puts it ahead of the final stage. Its detailed routing has not yet run to the end |
| `make qmb-abstract` | the partition's LEF and Liberty views, one corner a session, from its routed database; the LEF's supply straps are written as 5.4 um segments (see the plan, Power) |
| `make qm-bumps` | the bumps' feed points from the top's floorplan into `signoff/qm_bumps.toml`, which the top's sign-off reads as its supply sources |
| `make signoff` | every level to GDS, `signoff run` on `qmb` and then `qm`, the checks across the levels below, and the hand-off views in `build/handoff` |
| `make scan-shift`, `make reset-xsim` | the scan shift simulation through every chain, and the four-state reset simulation in Icarus |
| `make flat-cases` | the flat checks on their bad inputs in `tests/cases/`, each of which must fail |
| `signoff run signoff/qmb.toml`, `signoff run signoff/qm.toml` | sign-off of each level; `--only` and `--out` for part of it |

Build results go to `build/`, which may be a link to a cache folder.

## Checks across the levels

Each level's sign-off run judges that level alone. `make signoff` builds both levels to GDS, runs `signoff run` on `qmb` and then on `qm`, and then runs the project's own checks of what neither run measures. Each check exits non-zero on a miss and on anything it cannot read, and every one runs even after another fails. Their misses stand in `signoff/pending` under keys without a colon, and the bad input that each was seen to fail on is kept in `tests/cases/`.

| Target | What it holds | Limit |
|---|---|---|
| `make signoff-flat-timing` | setup and hold of the flat design in OpenSTA, func and shift, SS and FF | no negative slack |
| `make signoff-clock-tree` | insertion from `clk` to every flop and macro clock pin, and its spread | 595 ps, 100 ps |
| `make signoff-ir` | static drop of both levels added per rail | 3% |
| `make signoff-slvt` | SLVT share per level and over the whole design | 28% |
| `make signoff-utilization` | frozen partition outline, utilization, plain channel width | at least 54%, at most 12 um |
| `make signoff-bus-plan` | the plan's bus table against the routed top | plan's width, cycles, layers |
| `make scan-shift` | a pattern through every chain of both levels, with lengths and inversions | every bit |
| `make reset-xsim` | no control output unknown after both resets at their minimum length | no X or Z |
| `make qm-bumps-check` | the bumps' feed points in `signoff/qm_bumps.toml`, which the top's sign-off reads, against a fresh floorplan | equal |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of each level in `build/handoff` | |

Neither SDC limits clock-path slew, so that has no check of its own. `make flat-cases` runs the flat checks on their bad inputs. On the routed top of run 2026-12-25-qm-grid, `make signoff-slvt`, `make signoff-utilization`, `make signoff-bus-plan`, `make signoff-ir`, `make scan-shift`, `make reset-xsim` and `make qm-bumps-check` pass, and `make signoff-flat-timing` (-6.0 ps of setup) and `make signoff-clock-tree` (117 ps of spread) fail (see the open items).

## Open items

Every miss of the sign-off command and of the checks above stands in `signoff/pending` with its reason. The main open items are:

- The top's routing leaves 6 violations after the router's pass 7, among them 2 shorts that sign-off's `lvs` finds, and 4 DRC markers (M5 and M6 spacing) at two of them (run 2026-12-25-qm-grid).
- Functional setup at SS misses by 6.0 ps on one endpoint (`u_admit/admit_queue[0]` to `u_victim/admit_score[12]`), where the route stage's repair on global routes read +36.3 ps. Flat timing across both levels gives the same figure.
- Thirteen clock pins in `u_admit` read 87.5 ps of slew at TT, against ASAP7's 60 ps (sign-off's `clocks`).
- The clock spread across the levels is 117 ps at SS, against 100 ps. The top's own sinks span 431 to 546 ps, so the balance against the partitions (now aimed 30 ps later) does not close it alone.
- The ECO stage (`make qm-eco`, `flow/qm/eco.tcl`) repairs timing and slew on the routed database, but its detailed routing has not run to the end, and on its trial it left a hold miss of about 11 ps on nets that it had repaired, which it cannot see before routing. It stays out of the chain unless `QM_ECO=1` is given.
- The partition's abstract gives its supply straps as 5.4 um segments (plan, Power). The top's grid analysis draws a block's current at the centre of each pin shape, so with whole straps it put the partition's 41.7 mW on one line across its middle (3.91% in the trial, against 1.65% with the segments). The figure of the top's IR drop rests on that description of the pins.
- The RTL change after freeze moved the top's mutant sample. A new phase of the `registers` run (`deep_queues`, queues 121 to 127 past 1,024 cells) catches one of its five survivors, which gives 26 of 30. The other four cannot change the ports or registers: the tracker's match feeds only the protocol-error flag, one term of `qm_dequeue` is never true, hash bits 31:12 are stored in the shadow buffer but never read, and bit 15 of a flow count never rises. The top's mutant figure therefore has no margin, and the unread hash bits and the dead term are RTL that serves no function.
- `make signoff` would rebuild the partition from its clock tree stage, because the shared tree hook changed after run 5, and the shared scan port step now buffers chain inputs, repairs on its routes with slew margin and repairs again with the test ports free, which the partition's run 5 did not. The partition's next run can therefore differ from run 5, and the top would then be rebuilt against its new views.
- The levels are off their planned sizes: the partition at about half, the top at nearly three times. Nothing was padded or cut.
- The flow-count register read can return zero when its lookup gave its read slot to a queued decrement (interface note, Registers).
- The eviction choice reads the ready state three cycles before the issue (interface note, Eviction), so a queue of higher excess can be passed over for a few cycles.
- The eviction credit stall of design review row R3 cannot be seen at the pins with `ENTRIES` at 32, because the eviction loop needs 13 entries.
- The flow stamps take the whole of `designs/qmb.json`, bench entries included, so a change to the bench rebuilds the partition from synthesis.
