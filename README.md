# Nemertean-QM

Nemertean-QM is the queue manager of one 1.6 Tb/s switch pipeline. It admits or drops each arriving 256-byte cell with approximate fair dropping (AFD), links admitted cells into 128 queues in an 8,192-cell buffer, serves dequeue requests from the egress scheduler, and evicts head cells from the queues that most exceed their share when the buffer runs short. It runs at 937.5 MHz (1,067 ps) in ASAP7 and has two levels: the top `qm`, with the head table, the tail table and the shadow buffer, and the partition `qmb`, hardened once and placed four times, each copy with a quarter of the link memory and of the flow counts.

![qm placed](runs/2026-12-28-release-small.png)

The placed top of the release run (run 2026-12-28-release): the four partitions (dark), the shadow buffer in the west strip, the head and tail tables at the centre of the band, and the victim selection (blue) over most of the band.

Release 1.1 is the layout of run 2026-12-28-release, built from an empty build folder by one `make signoff SIGNOFF_FLAGS=--release` with the stage inputs of commit `e393895`; its sign-off runs compared their figures with `runs/signoff.csv` of commit `49e2329`, which changes no stage input. It carries the free-pointer supply and credit repairs of design review S7 to S10 (see RTL freeze). Both levels pass their release sign-off: SIGNOFF PASS qmb with 29 checks and SIGNOFF PASS qm with 30 checks, each run with `--release`. Across the levels, flat timing, the clock insertion (404 to 499 ps at SS, spread 96 ps), the summed IR drop, the SLVT share, utilization, the bus plan, the scan shift and the four-state reset all pass. The targets on the flow's own time are still missed (see Open items). Release 1.0, the layout before those repairs, is that of run 2026-12-26-release at commit `c6f33f2`.

## Targets and results

The figures come from run 2026-12-28-release (stage inputs of commit `e393895`): the top's and the partition's release sign-off runs, and the checks across the levels on the same build (runs/2026-12-28-release.rst). Timing is at SS (0.63 V, 100 C) with scan flops, clock gates, 5% derates, 10% on the typical-only SRAM views and 32 ps of setup uncertainty, so every path through an SRAM is an estimate.

| Item | Target | Measured | Source |
|---|---|---|---|
| Enqueue rate | 1,000 per 1,000 cycles | 1,000 | workload run of the top's release sign-off |
| Unlink rate (dequeues and evictions) | 1,000 per 1,000 cycles | 1,000 | same run |
| Admission, descriptor to admit/drop | at most 14 cycles | 12 | same run |
| Head unlink, back-to-back pointers of one queue | at most 14 cycles | 10 | same run |
| Testbench runs | all pass | qm 12 of 12, qmb 12 of 12 in sign-off; 18 of 18 in `make sim` | release sign-off of both levels (`bench`); `make sim` at `a561688` |
| Line and branch coverage | 90% | qm 100% and 99.3%, qmb 100% and 100% | same (`coverage`) |
| Mutants caught, 30 over all modules (20 in control logic) | at least 26 (14) | qm 27 (20), qmb 26 (16) | same (`mutants`) |
| Partition size | 11,800 cells planned (limit 24,000) | 13,613 at synthesis, 15,870 routed | release sign-off of `qmb`; routed count from its database |
| Top size | 58,515 cells planned (limit 117,000) | 61,113 at synthesis (sign-off's count), 63,380 routed | release sign-off of `qm`; routed count from its database |
| Die areas | 6,390 um2 and 58,994 um2, fixed at RTL freeze | 6,390.2 um2 and 58,994.1 um2 | both release sign-off runs (`goals`) |
| Partition utilization | 54% at the start, outline frozen | 59.4% placed, 63.8% routed | floorplan check and `make signoff-utilization` |
| Partition setup and hold slack, routed | 0 or more | +131.7 ps (SS), +11.2 ps (FF) | release sign-off of `qmb` |
| Partition clock latency and skew | inside 250 ps | 232.8 ps mean, 31.7 ps skew, 22.8 ps clock-pin slew | same (`clocks`) |
| Partition static IR drop | 1% | 0.201% (0.187% on VDD) | same |
| Partition DRC, LVS | clean | 0 DRC, LVS traced clean (no device extraction in ASAP7) | same |
| Top setup and hold slack, routed | 0 or more | func +10.6 ps setup (SS), +7.0 ps hold (FF); shift +89.8 ps setup (SS), +6.3 ps hold (FF) | release sign-off of `qm` |
| Top static IR drop | 2% | 1.68% on VDD, 1.58% on VSS | same, fed at the bumps of `signoff/qm_bumps.toml`; an estimate (see Open items) |
| Top routing, DRC, LVS | clean | 0 violations after the router's pass 5, DRC clean, LVS clean | same |
| Top clock-pin slew | 60 ps at TT | 51.6 ps | same (`clocks`) |
| Top detailed routing | about an hour | 1 h 18 min on 15 threads (missed, see Open items) | run 2026-12-28-release |
| Flat setup and hold slack, both levels | 0 or more | func +11 ps setup at SS, +7 ps hold at FF; shift +90 ps setup at SS, +6 ps hold at FF | `make signoff-flat-timing` |
| Clock insertion and skew across levels | 595 ps, 100 ps | 404 to 499 ps at SS, spread 96 ps; 258 to 322 ps at FF | `make signoff-clock-tree` |
| Static IR drop, both levels added | 3% per rail | 1.862% on VDD, 1.778% on VSS | `make signoff-ir` |
| SLVT share | at most 28% | qmb 9.0%, qm 18.9%, 13.9% over the design | `make signoff-slvt` |
| Plain channels, partition outline | at most 12 um, frozen outline | 11.688 um, outline as frozen; utilization 67.1% in the top and 63.8% in the partition | `make signoff-utilization` |
| Bus plan | plan's width, cycles and layers | 11 buses at each copy as planned, no top wire below M6 inside a partition | `make signoff-bus-plan` |
| Scan chains | every flop on a chain | chain 0 8,728 flops, chains 1 to 4 2,196 each, none inverting, 0 wrong bits in 5 runs | `make scan-shift` |
| Control outputs after reset, four-state | never unknown | 0 unknown in 400 `clk` and 42 `pclk` cycles | `make reset-xsim` |
| Sign-off at both levels | SIGNOFF PASS | SIGNOFF PASS qmb with 29 checks and SIGNOFF PASS qm with 30 checks, each run with `--release` | runs/2026-12-28-release.rst |

## Release 1.1

Release 1.1 is the layout that `make signoff SIGNOFF_FLAGS=--release` built from an empty build folder in run 2026-12-28-release (runs/2026-12-28-release.rst), with the stage inputs of commit `e393895`, signed off with the release bars at both levels:

    signoff run -j 4 --release signoff/qmb.toml     SIGNOFF PASS qmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run -j 11 --release signoff/qm.toml     SIGNOFF PASS qm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both layouts are the same as those of run 2026-12-28-supply, which built them at commit `05b4cbc` (`strmcmp` finds the GDS of each level equal).

The release contains the RTL and testbench, the constraints, the flow and sign-off configuration, and the hand-off views that `make handoff` writes into `build/handoff`: GDS of the whole block and of the partition, the flat netlist, each level's netlist, LEF and Liberty of both levels at SS, TT and FF, SPEF at each corner, SDC of each mode and the partition's budget SDC, 24 files listed with their sha256 sums in `build/handoff/manifest.tsv`. The views are not committed. To rebuild them, check out `49e2329` or later, point `build/` at an empty folder and run `make signoff SIGNOFF_FLAGS=--release`. It rebuilds the partition, signs it off beside the top's flow, rebuilds the top against the partition's views, signs the top off, writes the hand-off views and runs the checks across the levels. On the build machine's 15 cores run 2026-12-28-release took 3 h 58 min to its last check, 1 h 18 min of it in the top's detailed routing. The ECO stage of `make signoff` is the only edit of a routed database; no ECO script or metal patch outside the flow was used.

Release 1.0 was the layout of run 2026-12-26-release at commit `c6f33f2` (runs/2026-12-26-release.rst), before the repairs of design review S7 to S10.

## RTL freeze

The RTL is frozen at commit `ea8fb2e`. The partition outline is 59.616 x 107.190 um (die, core 57.456 x 105.030 um), fixed since run 2026-12-24-qmb-place, and the top's die is 171.774 x 343.440 um with a 126.9 um band, as `flow/qm/floorplan.py` derived it in run 2026-12-25-qm-route. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

| Change after freeze | Reason |
|---|---|
| `qm_victim`: the pair order `b_before` is a packed 16 x 16 vector, not an unpacked array | the sign-off `rtl` check of the top paired 15 registers with the wrong RTL registers and left 7 without a partner, because synthesis named the unpacked array's 120 bits as one word (run 2026-12-25-qm-clock); on a fresh synthesis of the new RTL the check passes. Synthesis gives `qm_victim` 1,728 more cells (189 um2). Run 2026-12-25-qm-gds has this RTL, and the top's `rtl` check passes on it. |
| `qm_dequeue`: the flag of a head-table register read loses its hold term `read_pending & ~init_done`, and the read's issue loses its `init_done` gate | a mutant of the term survived the top's sample (run 2026-12-25-qm-grid). A register read starts only while `init_done` is high, and `init_done` falls only with the core reset, which also clears the flag, so the term was never true and the gate always passed. `make proof-dequeue` proves that invariant on the whole top's RTL with abc pdr and k-induction, before and after the change, and fails on both bad inputs of `make proof-dequeue-cases`. All bench runs pass, and the top's function check then catches 27 of 30 mutants (20 of 20 in control logic) at commit `c0ea68e`. The routed top of run 2026-12-26-qm-trunk has the RTL before this change. |
| `qmb_free`, `qmb_link`: each macro's free list is three sub-lists, threaded three cells apart and taken in turn; a macro's push queue gives its cell to the pool directly and answers a take before any sub-list pop | driven with legal traffic from the ports, the block dropped arrivals while free cells remained: 292 of 300 arrivals with up to 360 free cells when the unlinks read one macro in every cycle (its list was never popped), and one in two or three near the end of a refill when one macro held the last free cells (a list gave one pointer in three cycles) |
| `qmb_free`, `qm_station`, `qm_pool`: a partition raises `st_backlog` while one of its push queues holds two or more cells, and the pool then takes from it first; the status bus has 15 bits | a review of the changed plan: when admissions write links into one macro in every cycle, its push queue drains only through takes, which the pool spread over the partitions, so the tracker would fill and refuse a dequeue |
| `qm_pkg`: `POOL_DEPTH` is 24 (was 8), and the partition's take count is sized from it | the same review: when the walker starts to read the macro that holds every free cell, that macro cannot be popped for 15 cycles, and eight slots covered only the five-cycle take loop, so about six arrivals would be dropped with free cells left |
| `qm_dequeue`: a credit pulse enters the egress credit count one cycle after it is driven | driven from the ports, a request sent without a credit in the cycle of a credit pulse was taken, and the credited request that followed was lost with the overflow bit set |


## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking and derived budgets), the interface note (pins, registers, ordering, resets), the design review, the protocol models, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` has the models of the two SRAM macros with the ports of their LEF views |
| `tb/`, `model/` | the top-level testbench `qm_tb` and its reference model; the formal harness in `tb/formal/`; the Murphi models in `model/murphi/` |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and hooks per level, and the scripts both levels share (scan, grid, reports, pictures) |
| `signoff/`, `designs/` | sign-off configurations, the locked limits, pending items, and the design descriptions |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | testbench cases found by the protocol models, and the bad inputs that each of the project's own checks was seen to fail on |
| `scripts/` | the floorplan check, the checks across the levels (`scripts/signoff/`), the hand-off views (`scripts/handoff/`), the netlist simulations (`scripts/sim/`) and a count of routing violations by region (`scripts/triage/`) |

## Tools

The project needs the tools installed on its build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3, SBY with ABC and Yices for the formal proof, and Rumur (Debian package `rumur`) for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing test: function checks at both levels, the partition's flow through placement, early constraint checks on both levels, the floorplan and scan check, side by side with pinned thread counts; ends with a line `N passed, N failed` |
| `make sim` | the testbench's runs on the RTL with Verilator |
| `make model` | the Murphi protocol models and their mutants (outside CI) |
| `make qmb-final`, `make qm-final` | each level to GDS (`qmb-place`, `qm-place` and the other stages alone; `qm-place-report` writes the top's placement figures and picture, and `qmb-ports` the partition's ports view from its synthesis, which the top's synthesis reads) |
| `make qm-eco` | the ECO stage on the top's routed database (`flow/qm/eco.tcl`), part of `make signoff`: it extracts the routes and reads setup and hold at SS and FF, clock-pin slew at TT, slew and capacitance, the router's leftover violations and the chain inputs' port buffers, and passes the database on unchanged when nothing misses. Otherwise it buffers chain inputs, splits clock leaves whose far sinks break the clock-pin slew limit, repairs slew, setup and hold on extracted parasitics and routes the changed nets and the router's leftover violations again, in two rounds, with the tree builder's non-default rule taken off first (a round with no changed net does not run the router). Each database is extracted in a session of its own (`flow/qm/extract.tcl`). `QM_ECO_FORCE=1` makes it edit in any case, and `QM_ECO=0` leaves it out |
| `make qmb-abstract` | the partition's LEF and Liberty views, one corner a session, from its routed database; the LEF's supply straps are written as 5.4 um segments (see the plan, Power) |
| `make qm-bumps` | the bumps' feed points from the top's floorplan into `signoff/qm_bumps.toml`, which the top's sign-off reads as its supply sources |
| `make signoff` | every level to GDS, with the top's synthesis beside the partition's flow, `signoff run` on `qmb` beside the top's flow and then on `qm` beside the checks that read only the databases, the hand-off views in `build/handoff`, and the flat checks beside each other; each step's log is in `build/checks/steps`; `SIGNOFF_FLAGS=--release` makes both levels' runs release runs, which compare their figures with `runs/signoff.csv`; signoff takes `--record` only in a run of its own, and make stops on both flags together |
| `make scan-shift`, `make reset-xsim` | the scan shift simulation through every chain, and the four-state reset simulation in Icarus |
| `make flat-cases` | the flat checks on their bad inputs in `tests/cases/`, each of which must fail |
| `make port-slack`, `make bus-slack` | the worst setup and hold slack at each group of the top's ports, and through each bus's partition pins in flat timing, for the integration notes and the plan; reports, not sign-off checks |
| `make partition-bus-slack` | the worst setup slack at SS and hold slack at FF of the partition's own side of each bus, from its input ports and to its output ports, on its hand-off netlist and parasitics with its functional SDC, for the plan; a report, not a sign-off check |
| `make proof-dequeue`, `make proof-dequeue-cases` | the formal proof (SBY, abc pdr and k-induction) that a head-table register read is never pending before the sweep ends, and its two bad inputs in `tests/cases/`, on which it must fail (outside CI) |
| `signoff run signoff/qmb.toml`, `signoff run signoff/qm.toml` | sign-off of each level; `--only` and `--out` for part of it |

Build results go to `build/`, which may be a link to a cache folder.

## Checks across the levels

Each level's sign-off run judges that level alone. `make signoff` builds the partition to GDS and writes its views, runs `signoff run` on `qmb` on 4 cores beside the top's flow, builds the top to GDS, runs `signoff run` on `qm`, writes the hand-off views, and then runs the project's own checks of what neither run measures. Each check exits non-zero on a miss and on anything it cannot read, and every one runs even after another fails. Their misses stand in `signoff/pending` under keys without a colon, and the bad input that each was seen to fail on is kept in `tests/cases/`.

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
| `make handoff` | GDS of the whole block and of the partition, the flat netlist (one `read_verilog`), each level's netlist, LEF and Liberty (SS, FF, TT), SPEF at SS, TT and FF, SDC of each mode and the partition's budget SDC, in `build/handoff` with a manifest of sha256 sums; the flat checks read their netlist and SPEF from it | every view written and listed |

Neither SDC limits clock-path slew, so that has no check of its own. `make flat-cases` runs the flat checks on their bad inputs. Every check above passes on run 2026-12-28-release, the last four after the top's sign-off, which they read (see Release 1.1).

## Open items

Every miss of the sign-off command and of the checks above stands in `signoff/pending` with its reason. The main open items are:

- Detailed routing of the top takes 1 h 18 min on 15 threads in run 2026-12-28-release (1 h 28 min in run 2026-12-28-supply, 2 h 35 min in run 2026-12-27-chain on the layout of Release 1.0), most of it in the first three passes (29,300, 5,352 and 4,965 violations), against about an hour asked for. Why the repaired layout routes faster than Release 1.0, with more violations in the first pass, was not found. Three attempts missed it: global-routing adjustments of 0.5, 0.4, 0.3 and 0.15 from M2 up (run 2026-12-25-qm-gds, first pass 38,887 violations against 39,567), the M5 strap halo at the partitions' pin edges (run 2026-12-26-qm-make, which ended the leftover violations but not the time), and two sites of padding on the victim selection (10 to 17% fewer violations, 3 h 13 min to 2 h 47 min). Stronger adjustments (M2 0.6, M3 0.45) took a quarter of the M2 demand off at global routing but cost 42 ps of setup before repair, and were not taken to detailed routing (runs/2026-12-26-chain.rst). A fourth attempt took the tree builder's non-default rule off every net before detailed routing, as the ECO stage does (run 2026-12-27-ndr-chain). The routing then took 1 h 08 min with a third of the CPU time, but the clock wires at the deck's spacing made the top's sinks 28 to 37 ps later at SS, and flat hold at FF fell to -6 ps on the partition outputs that the stations capture, so the change was taken back.
- Hold at FF is +7.0 ps in func and +6.3 ps in shift at the top (run 2026-12-28-release), +11.2 ps in the partition and +7 ps (func) and +6 ps (shift) in flat timing. On the layout of run 2026-12-27-ndr-chain the top's timing with the partition's fast view read the path from `u_qmb0` output `ur_next[0]` to its station register at +14.4 ps, where flat timing read -6 ps. The partition views are therefore optimistic for hold on partition outputs, by about 20 ps on that path, and neither the top's hold repair nor the ECO gate sees the difference. Only the flat check does. On the layout of Release 1.0 the same path read +25.9 ps with the view and +6 ps flat. On the layout of Release 1.1 the thinnest partition output into a station register, `ur_queue[3]` of `u_qmb0`, reads +26.6 ps with the view and +10.2 ps flat (run 2026-12-28-supply, `make bus-slack`). The view has one arc from the clock to each output, the latest path without derates (200.5 ps on `ur_next[0]`), which the top uses for both setup and hold, where the partition's earliest path with its early derate is 182.1 ps (run 2026-12-27-ndr-chain). Over all 86 registered outputs the view's arc exceeds that earliest path by 19 to 40 ps at 10 fF (median 28 ps), of which the top's early derate takes back about 10 ps.
- The ECO stage is part of `make signoff` and edits only when the extracted routes miss. In run 2026-12-28-supply it read -32.30 ps of setup and nine slew and capacitance violators, added 10 buffers and ended at +10.56 ps of setup and +7.02 ps of hold; run 2026-12-28-release repeated the same edits with the same figures. After its first round's router stopped with DRT-1231 and ran again in the same session, the stage printed 257 routing violations (136 of them shorts, all on `u_victim` nets), and round 2's report is the same file byte for byte. OpenROAD's `drt::check_drc` in a fresh session found none of them in 2 x 2 um windows around the first 12 entries of the final database, and the top's sign-off passes `routing`, `drc` and `lvs`, so the count describes the router's state, not the database (runs/2026-12-28-supply.rst). A whole-die check was not completed (the kernel stopped it for memory), and the stage does not gate on the count. On run 2026-12-26-release it read +21.45 ps of setup and +8.19 ps of hold and stood down. Forced on that run's routed database, its routing had kept about 1,150 metal spacings on M1 and M2 after three passes (runs/2026-12-27-eco.rst), all of them at clock pins beside the supply rails, because the router on its second visit of a routed database holds those pins to the tree builder's non-default rule (double spacing on M1 to M3). With the rule taken off every net, the same router with no edit ended its first pass with no violation (1,147 with the rule), and the stage now does that before its routing. Forced again with that change, its first round routed its 4 new cells and 8 nets clean (92, 3, 2 and 0 violations after passes 0 to 3, 44.5 min on 6 threads) at +21.49 ps of setup and +8.19 ps of hold (runs/2026-12-27-eco-ndr.rst). Forced once more on the routed database of run 2026-12-27-chain, it ran to the end (run 2026-12-27-eco-forced): the same first round, a second round with nothing to route that skipped the router, fill and the final stage. That layout passes the top's sign-off (SIGNOFF PASS qm, 30 checks, hold +8.2 ps against +6.2 ps without the edits) and the flat timing, clock and IR checks on its own hand-off views. A round whose first pass leaves violations costs a second whole-die pass, about an hour on 6 threads in all.
- `make signoff` ran as one command from an empty build to its last check in 3 h 58 min (run 2026-12-28-release), within the five hours asked for (5 h 10 min in run 2026-12-27-chain on the layout of Release 1.0). The top's detailed routing is 1 h 18 min of it, the ECO stage 45 min and the partition's flow 40 min, and the steps that do not read each other's results run side by side. The landing test and the bus and port slack reports ran beside the chain's first two hours. The supply mesh above M5 and its via stacks take about a fifth of the top's routing time (runs/2026-12-27-eco.rst).
- The top's IR drop is an estimate between two bounds. The partition's abstract gives its supply straps as 5.4 um segments (plan, Power), since the top's grid analysis draws a block's current at the centre of each pin shape. With the segments the top reads 1.67% on VDD (sign-off of run 2026-12-25-qm-grid); with whole straps it put the partition's 41.7 mW on one line across its middle and read 3.91% (grid trial in runs/2026-12-25-qm-grid.rst). The partition's cells draw their current along the whole strap, so the segmented figure is the nearer one, and 3.91% is the upper bound.
- The clock insertion across both levels spreads 96 ps at SS against the limit of 100 ps (83 ps on Release 1.0), from the top's earliest flops in `u_victim` to the shadow buffer's clock pin; the partitions' own flops spread 44 ps.
- The partition's utilization is 59.4% placed and 63.8% routed (run 2026-12-28-supply), above the 54% that its outline started at, because the repairs of design review S7 to S10 came after the outline was frozen. The floorplan check of the landing test holds the frozen outline and a utilization of at least 54%.
- The RTL changes after freeze moved the top's mutant sample. A phase of the `registers` run (`deep_queues`, queues 121 to 127 past 1,024 cells) catches one of its survivors. Another was the never-true term of `qm_dequeue`, removed with this finding as its reason (see RTL freeze); its place in the sample went to a bit of the dequeue count, which the `core_reset` run catches, and the top now catches 27 of 30. The other three survivors cannot change the ports or registers: the tracker's match feeds only the protocol-error flag, hash bits 31:12 are stored in the shadow buffer but never read, and bit 15 of a flow count never rises. The hash bits are the flow hash that the specification gives the shadow buffer, so they stay.
- The partition's sign-off leaves eight mutants uncaught by the 12 runs of its sign-off bench, which holds no more: four of the 30 of the whole sample and four of the 20 in control logic (numbers of run 2026-12-28-supply). Three are in the free lists (`qmb_free`, numbers 9, 28 and 92). `make sim` runs `free_supply_links`, which catches 9 and 92, and `free_supply_empty`, which caught 28 with each of the seeds 1 to 9 tried, but neither is in the sign-off bench. The other five (5, 13, 96, 97 and 99) change only the partition's protocol-error flag, the tracker's bits behind it or a push into a full decrement queue, which no legal input produces.
- The flow-count register read can return zero when its lookup gave its read slot to a queued decrement (interface note, Registers).
- The eviction choice reads the ready state three cycles before the issue (interface note, Eviction), so a queue of higher excess can be passed over for a few cycles.
- The eviction credit stall of design review row R3 cannot be seen at the pins with `ENTRIES` at 32, because the eviction loop needs 13 entries.
