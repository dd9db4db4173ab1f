# Lichen-D2D

Lichen is the die-to-die cell link of a switch chiplet split across two dies. One instance takes
64-byte cells from the switch core over a 512-bit valid/ready port, sends them over sixteen
32 Gb/s lanes in four channel partitions (`chan`, placed four times), and delivers the cells that
arrive from the other die back to the switch core in order. Retransmission, reordering and
per-class credits live in the top (`lichen`), with two stores of nine 128x64 register-file macros.
The kit is ASAP7 and the core clock is 1.0 GHz.

![Routed block](doc/images/lichen_eco2_routed.png)

*The routed block of release 1.5 (run 31, 522.72 by 131.76 um): the four partitions on the port
band along the south edge, the top's strip with its 18 memories above them, the M8 and M9 straps
and the clock trunk, with the 14 cells that the second functional ECO added marked, drawn from the
final DEF by `flow/gds_picture.py`. Release 1.4's top is in
[doc/images/lichen_eco1_routed.png](doc/images/lichen_eco1_routed.png), release 1.3's in
[doc/images/lichen_routed.png](doc/images/lichen_routed.png) and the partition alone in
[doc/images/chan_routed.png](doc/images/chan_routed.png).*

The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst). The design review is kept in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst), the floorplan and power grid in
[doc/floorplan.rst](doc/floorplan.rst) and [doc/power.rst](doc/power.rst), and the per-lane
capture report in [doc/lane_report.rst](doc/lane_report.rst). The runs that decided something are
in [runs/](runs/).

## Status

The design is signed off as the specification defines it, with release 1.5's second functional ECO
of the credit manager. Run 30 (`make signoff` in a fresh clone with an empty `build/` at a93f700)
rebuilt the partition, release 1.3's top and release 1.4's ECO to the same databases as run 27,
built release 1.5's ECO on release 1.4's routed top, and gave **SIGNOFF PASS** for the partition
`chan` and for release 1.5's top `lichen_eco2`; `make routed-checks` then passed every one of the
project's own scripts on `lichen_eco2`. Nothing was committed while it ran. Its build was lost
with its machine, so run 31 repeated it from another fresh clone at 876aa08 (which changes nothing
that the layout or sign-off reads), with the same results and the same recorded figures, and the
release bars and the hand-off ran on run 31's build.

Release 1.5 changes where the credit manager takes its returned counts (doc/interface.rst, Link
protocol). Release 1.4 took, per class, the lowest channel's report, so a report from a slow
channel could arrive after a newer one from a fast channel; once the credits outstanding and its
lag reached 256 deliveries it was read as ahead, and the class then read 256 credits too few and
numbered cells past its limit. The testbench's `late_report` cases show it on release 1.4's RTL:
257 cells numbered and undelivered at limit 255 with one channel 12 cycles slow, and 202 at limit
200 with 80 cycles ([runs/28_late_report.rst](runs/28_late_report.rst)). In release 1.5 class `k`
takes its reports from channel `k` mod 4 only, whose blocks arrive in the order built, so no report
is ever behind the stored count, at any limit and any spread between the partitions. The change is
a second ECO on release 1.4's routed top ([runs/29_second_eco.rst](runs/29_second_eco.rst),
doc/specification.rst, Functional ECO of release 1.5): 14 cells added, 224 removed, none moved. The
cost is a longer wait for a class's report: one class alone now needs a limit of 104 for full rate
in the testbench, against 84 before.

That run's sign-off passed 30 checks for `lichen_eco2` and 27 for `chan`, and `make routed-checks`
passed on the ECO's top (flat timing in both modes at SS and FF with the hand-off constraints, the
clock report, the lane report, SLVT, the IR sum, the four-state check on the patched RTL, the scan
shift simulation and the ECO's parasitics against sign-off's). On the same build `make
signoff-release` gave SIGNOFF PASS with the release bars for `chan` and `lichen_eco2`, and `make
handoff` built every view of the partition and release 1.5's top (run 31). The runs are in
[runs/30_release_1_5.rst](runs/30_release_1_5.rst); [signoff/pending](signoff/pending) is empty.
RTL freeze stands (e57d3da) for release 1.3's design, which releases 1.4 and 1.5 change only
through `eco/credit_rule.patch` and `eco/report_channel.patch`.

The table gives release 1.5's figures (run 30). The partition's are those of release 1.3 (run 24),
which the run rebuilt to the same layout, and the top's are those of release 1.5's ECO.

| Target | Limit | Measured (run 30) | Where |
|---|---|---|---|
| Partition size | about 26,000 cells | 23,679 at synthesis, 26,791 placed (23,601 logic, 1,105 hold buffers, 1,266 repair buffers, 429 clock tree, 383 port buffers, 7 tie cells; plus 33,330 taps, decaps and fill) | `make cell-count` (release 1.3) |
| Top's own size | about 19,000 cells; planned 25,600 | 17,712 at synthesis (17,659 for release 1.5's RTL); 25,829 placed after both ECOs: release 1.3's 25,786 (17,605 logic, 3,065 repair buffers, 3,199 hold buffers, 1,172 port buffers, 610 clock tree, 106 restructured gates, 29 tie cells), release 1.4's 395 added and 142 removed, release 1.5's 14 added and 224 removed | `make cell-count` (release 1.3); sign-off, `lichen_eco1` and `lichen_eco2` |
| Whole block | about 123,000 placed cells; planned 133,176 ([specification](doc/specification.rst), Size); 145,000 or fewer for release 1.3 | 132,993 placed (4 x 26,791 + 25,829), 112,278 at synthesis; release 1.4 133,203, release 1.3 132,950 | `make cell-count`; sign-off |
| `ELASTIC_DEPTH` | 3 to 6 | 6 | run 04 |
| Outline | near 4:1; chan at most 8,600 um2, lichen at most 69,000 um2 | die 522.72 by 131.76 um (68,874 um2); partition 121.824 by 70.2 um (8,552 um2) | sign-off goals |
| Setup and hold, partition | 0, both modes, SS and FF; hold at least +2 ps at FF | func setup +131.7 ps (SS), hold +13.5 ps (FF); shift setup +4.96 ns (SS), hold +7.1 ps (FF) | sign-off, chan |
| Setup and hold, top | 0, both modes, SS and FF; hold at least +2 ps at FF | func setup +55.7 ps (SS), hold +6.9 ps (FF); shift setup +3.07 ns (SS), hold +16.1 ps (SS) and +6.9 ps (FF); release 1.4: +55.2 and +6.9 ps | sign-off, lichen_eco2 |
| Flat timing, whole block | 0, both modes, SS and FF | func setup +56.4 ps, hold +33.8 ps (SS), +260.4 and +6.9 ps (FF); shift setup +3.08 ns, hold +16.5 ps (SS), setup +4.54 ns, hold +6.9 ps (FF); with the hand-off constraints | `make routed-checks` |
| Throughput, each direction | at most 1.165 cycles per cell | 1.1628 transmit, 1.1628 receive; single class 1.1623 at limit 255 and 1.1628 at 200 | testbench `workload`, `single_class` |
| One class at full rate | no limit; the reset value is 200 | from a limit of 104 (84 in release 1.4), with the testbench's PHY delay of 3 words | [runs/28](runs/28_late_report.rst) |
| Acknowledgement loop | at most 17 cycles | 6 to 10 cycles (mean 6.5) | `make ack-loop`, b4d8e4a |
| `core_clk`, top registers and memories | at most 350 ps, skew 80 ps | 282.8 to 315.9 ps, skew 33.1 ps (SS); 189.6 to 217.2 ps (FF) | `make routed-checks` |
| `core_clk`, partition registers from the port | at most 590 ps, skew 80 ps | latest 356.2 ps, skew 20.1 ps (SS) | `make routed-checks` |
| `core_clk` skew across the hierarchy | at most 100 ps | 73.4 ps at SS, 50.4 ps at FF | `make routed-checks` |
| `rx_clk`, pin to capture flops | 60 to 160 ps; 15 ps a lane, 40 ps a partition | 132.3 to 140.8 ps (SS); at most 6.0 ps a lane, 18.9 ps a partition | `make checks` |
| `tx_clk` | at most 350 ps, skew 80 ps | 141.0 ps, skew 4.9 ps (SS) | `make checks` |
| Lane capture, 16 lanes at SS and FF | every lane within its window | all 16 pass at SS and FF; worst setup +169.0 ps (SS), worst hold +72.4 ps (FF) | [doc/lane_report.rst](doc/lane_report.rst) |
| SLVT share | at most 25% per level | 1.7% partition, 8.3% top | `make checks` |
| Static IR drop | 0.5% partition, 2.5% top, 3% together | partition 0.314%; top 2.20% on VDD and 2.22% on VSS; 2.531% together | sign-off; `make routed-checks` |
| Power | no limit; release 1.3 lower than run 20 by level | whole block 252.11 mW (252.18 in release 1.4, 252.10 in release 1.3); partition 16.74 mW, the top's own cells 21.95 mW in release 1.3, at TT in the workload run, by class in [doc/power.rst](doc/power.rst) | sign-off; `make power-classes` (release 1.3) |
| Scan shift | every chain | all 60 chains shift 64 bits through 846 cycles; four-state check passes (75 control outputs) | `make checks` |
| Coverage | 90% lines and branches | partition 99.2% and 98.7%; top 99.6% and 99.0% (release 1.5's configuration 99.6% and 99.0%) | sign-off |
| Mutants | 26 of 30, 14 of 20 control | partition 93.3% and 90.0%; top 90.0% and 95.0%; release 1.5's configuration 93.3% and 95.0%; the report channel's three hand mutants and release 1.4's strict rule all caught (`make eco-rule-mutants`) | sign-off; [survivors](runs/09_mutant_survivors.rst); [runs/28](runs/28_late_report.rst) |
| Late credit reports | a class never has more cells numbered and undelivered than its limit, at any limit and any spread between the partitions' return latencies | `late_report` (one channel 12 cycles slow at limit 255, 80 at 200) passes on release 1.5's RTL and netlists, most undelivered 255 and 200; fails on release 1.4's RTL with 257 and 202 | [runs/28](runs/28_late_report.rst); sign-off, lichen_eco2 |
| Return-path outage | a class resumes after the return direction is lost, every packet delivered, every credit back | `return_outage` fails on the frozen RTL in all four cases and passes on release 1.4's and 1.5's RTL and netlists | [runs/25](runs/25_return_outage.rst); sign-off, lichen_eco2 |
| ECO of release 1.5 | at most 86 cells added, none moved (goals set before the ECO ran in the release build) | 14 added (copied from the patched synthesis, no repair or port buffer), 224 removed, 0 resized, 0 moved, 342 nets rerouted; ports, pins, pin order, outline and clock tree unchanged | sign-off, lichen_eco2 [frozen] |

### Releases

Release tags do not reach the repository's main branch, so each release is recorded here.

| Version | Commit | Run | What it closed |
|---|---|---|---|
| 1.0 | 2512d6c | run 17 | Released not signed off: `chan` SIGNOFF PASS (at e145a85); `lichen` failing ir, drc, lvs and slack (at 637d6c7). Run 17 printed `SIGNOFF FAIL lichen (not signed off)`, before those misses were on the pending list; with them listed, as at 2512d6c, the verdict is SIGNOFF OPEN, which the command gives when all that fails is on the pending list. |
| 1.1 | 907320f (design at 2b71b1f) | run 19 | Both levels SIGNOFF PASS from one fresh clone at one commit, and the release bars: the GDS merge that dropped 352 via landings (drc, lvs), the port band's drop (ir, IR sum), mode `shift` hold on the PHY inputs (slack), the `core_clk` skew across the hierarchy, the top's views in both modes and its abstract with the bus stripes open and M9 supply pins. Not signed off as the specification defines it, since one of the project's scripts failed on that run: flat timing in mode `shift` at FF with the hand-off constraints read hold -1.1 ps on six ends of the top. |
| 1.2 | 8b81d15 (design at 312ea9c) | run 20 | Signed off as the specification defines it: both levels SIGNOFF PASS from one fresh clone at one commit, every one of the project's scripts passing on that build, and the release bars. Flat shift hold with the hand-off constraints (their reference pin now chosen with SS and FF loaded, and port paths padded to 10 ps), and the top's latest registers from 349.8 to 325.9 ps at SS with the skew across the hierarchy at 84.9 ps (the trunk's delay buffer replaced by a floor on the early branches and a smaller root, faster gate copies). |
| 1.3 | 4d10323 (design at cd9b0db) | run 24 | Signed off as the specification defines it, as 1.2, with the placed block from 168,651 to 132,950 cells: the top's repair buffers from 19,060 to 3,065 (no buffering inside timed placement, no noise cures, wires capped at 100 um and slew repaired in the ECO as sign-off's timer reads it), tie cells shared (1,279 to 29), the partition's scan chains ordered by clock leaf and delay cells for hold (its hold buffers from 5,453 to 1,105); power from 262.6 to 252.1 mW; hold at FF from +0.4 to +6.9 ps, with the ECO timing on sign-off's extraction; the timing scripts stop on nets without parasitics. |
| 1.4 | a8fea41 (design at 725db03) | run 27 | The functional ECO of the credit rule on release 1.3's routed top, signed off as the specification defines it: `chan`, `lichen` and `lichen_eco1` SIGNOFF PASS from one fresh clone, every one of the project's scripts passing on the ECO's top, and the release bars for all three. A class no longer stops for good when its window of cells is delivered while the return direction is lost (`return_outage`); 395 cells added, 142 removed, none moved; setup +55.2 ps and hold +6.9 ps at the top. |
| 1.5 | 96adeee (design at a93f700; release bars and hand-off at 876aa08) | runs 30 and 31 | The second functional ECO, on release 1.4's routed top, signed off as the specification defines it: `chan` and `lichen_eco2` SIGNOFF PASS from one fresh clone at one commit, every one of the project's scripts passing on release 1.5's top, and the release bars for both. A class takes its credit reports from one channel, so no late report is taken at any limit or latency spread (`late_report`); 14 cells added, 224 removed, none moved; setup +55.7 ps and hold +6.9 ps at the top. |

## Building and testing

The test command, which CI runs, is

    make ci

It checks the locked limits, runs the testbench on the RTL of both levels through the sign-off
command with coverage and mutants, synthesizes the partition, places it, holds the placement to
the floorplan and scan plan, checks the GDS merge on a small case (`make gds-merge-check`, which
must also refuse a partition merged as a plain library), proves the placed netlist equal to the
RTL, and runs the early sign-off of both levels. It also runs the lock, design and bench groups of
release 1.5's configuration, on the patched copies of the RTL and the testbench (which hold release
1.4's patches too, so release 1.4's configuration is no longer in CI). The CI time of this
release is not recorded here: the session ran out of time before a clean-clone run of `.ci/run`
could be made and read.

Other targets: `make synth`, `make pd`, `make gds`, `make model` (protocol models, outside CI) and
`make signoff`, which rebuilds the partition and release 1.3's top to GDS from a clean checkout,
builds release 1.4's ECO on that top and release 1.5's second ECO on release 1.4's routed top
(`make eco2-copies`, the patched synthesis, `flow/eco_cone.py` and the ECO's layout stages), runs
the whole sign-off on the partition and on release 1.5's top (`signoff/lichen_eco2.toml`,
recording their figures in `runs/signoff.csv`), and then the project's own checks on the routed
netlists with release 1.5's top (`make routed-checks`). The earlier tops' sign-off stays a target
of its own (`make signoff-lichen`, `make signoff-lichen-eco1`). Once the figures that it recorded
are committed, `make -j 2 signoff-release` runs sign-off with the release bars on the partition and
release 1.5's top on the same build (`signoff run --release`: every check, nothing open, figures
within 2% of the record). `make eco-bench-late` shows the `late_report` cases failing on release
1.4's RTL, `make eco-bench-frozen ECO_TEST=return_outage` the outage run failing on the frozen RTL,
`make eco-bench-all` runs the twelve runs of release 1.5's configuration in the simulator
(`ECO_COPY=eco1` for release 1.4's), `make eco-rule-mutants` runs them on the hand mutants of the
credit rule, and `make eco2-frozen-except` writes the second ECO's list of removed cells into its
configuration.
`make handoff` then builds the hand-off folder
(`build/handoff`) of the partition and release 1.5's top: GDS, LEF, netlist, SPEF per extraction
corner, Liberty per corner, stand-alone SDC per mode and level, and the pin orders, with a manifest
naming each file's commit and run.
`make lane-report-doc` writes [doc/lane_report.rst](doc/lane_report.rst) from the lane report,
`make cell-count` counts the placed cells of both levels by the step that added them (with the
partition's hold buffers by stage and by the pin they pad), `make power-classes` sorts sign-off's
power of both levels by the same classes, `scripts/buffer_report.py` and `scripts/strip_nets.py`
take a level's buffers and nets apart by stage, path class, length and layer, and
`make abstract-bad` shows the top's abstract refusing a block with a shape in a bus stripe.

Required tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level
off), OpenROAD and OpenSTA, KLayout, Verilator, rumur, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs
each step. `build/` holds every result and is never committed.

## What is closed and what is open

Closed:

- Release 1.5's second functional ECO: the `late_report` cases fail on release 1.4's RTL (257 and
  202 cells numbered and undelivered at limits 255 and 200) and pass on release 1.5's RTL and the
  ECO's netlists; the message model, with a control block held on its channel, gives release 1.4's
  counterexample by the invariant that the manager's outstanding count never falls below the true
  one, and none for the fix, with the outage still free of deadlock; the ECO is a scripted stage on
  release 1.4's routed top, proved equal to the patched synthesis and the patched RTL, with its
  [frozen] table passing (14 cells added, 224 removed, none moved), no port buffered again, and
  every release 1.4 result kept (run 30). The report channel's three mutants fail the runs
  (`make eco-rule-mutants`).
- Release 1.4's functional ECO of the credit rule (run 27): a class resumes after the return
  direction is lost (`return_outage`).
- The interface states what `sw_tx_ready` does while a beat waits for a credit and what
  `CRC_ERRORS_c` counts, and the testbench checks both (`credit_hold`, `return_outage`).
- Specification, interface, integration notes, floorplan and power pages, and the design review
  with the review of the later changes (port band, test clock, top grid, the release 1.4 credit
  rule, the release 1.5 report channel).
- Full-size RTL of both levels, passing all twelve testbench runs, coverage and mutants; elastic
  FIFO unit test at depths 3 to 6; acknowledgement-loop probe; protocol models.
- Sign-off of the design as the specification defines it (run 30): SIGNOFF PASS for `chan` and
  release 1.5's top `lichen_eco2` from one fresh clone at one commit, every one of the project's
  scripts passing on that top, and SIGNOFF PASS for both with the release bars. Releases 1.4 and
  1.3 were signed off the same way (runs 27 and 24).
- The block's size: 132,993 placed cells in release 1.5 (run 30) and 132,950 in release 1.3 (run
  24), against 168,651 in run 20 and the 133,176 that the specification now plans, with the top's repair buffers at 3,065, its tie cells at 29 and the
  partition's hold buffers at 1,105; the top's hold buffers at 3,199 (3,690 in run 20), most of them
  on the switch-side input registers (54%), whose ports have a minimum input delay of 0.
- Power: partition 16.74 mW (18.17), the top's own cells 21.95 mW (27.00), whole block 252.1 mW
  (262.6), at TT in the workload run, by class in [doc/power.rst](doc/power.rst).
- Hold at FF of at least +2 ps at both levels in both modes (run 30: partition +7.1 ps, release
  1.5's top +6.9 ps). The top's ECO times on the same extraction as sign-off and checks its routed result again;
  `make eco-parasitics` reads its last extraction 0.00 ps from sign-off's on the 100 worst hold ends
  of each mode and corner.
- The project's timing scripts stop on any SPEF reader warning and on any loaded net without
  parasitics (`make timing-parasitics-bad` shows it).
- The GDS merge: a partition's own cells keep their layouts under its name, and a name met twice
  with two layouts stops the merge (`make gds-merge-check`, in CI); sign-off's drc and lvs pass at
  the top.
- The port band's supply, fed from every M9 strap through an M8 pair and stubs between the pins:
  the top reads 2.20% and 2.22% at the memory row, 2.531% over both levels (run 30, as run 24).
- The top's latest registers and the skew across the hierarchy (run 30: 282.8 to 315.9 ps, skew
  33.1 ps (SS); 189.6 to 217.2 ps (FF); 73.4 ps at SS, 50.4 ps at FF), with every clock target met.
- The top's timing views hold both modes, and its abstract leaves the M7 bus stripes open and gives
  the M9 straps as supply pins (`make abstract-bad` shows its check refusing a shape in a stripe).
- `make handoff` on the build of run 31, with release 1.5's top (24 files and the manifest, commit
  876aa08, clean work tree).

Open: nothing is on the pending list.

Known weaknesses, found by tests, probes or review:

- The place-and-route tool's noise cures are off (`tools/layout_settings.tcl`): they buffered nets
  over and into the partitions and register files for a sharper slew than any limit asks, 5,405
  buffers in run 20. No check of the specification or sign-off covers crosstalk, so its effect on
  those nets is unchecked.
- The place-and-route tool's timer gives the slew of a long net at its driver: on one net of 230 um
  it read 137 ps at the far loads where OpenSTA read 463 ps on the same parasitics. Repair caps
  wires at 100 um, and the top's ECO reads slew in OpenSTA and buffers what is over 288 ps; the
  partition has no such pass (its nets are short, and sign-off's electrical check passes).
- The tree step raises the early branches and the taps' leaves to its floor on placement
  estimates, which sign-off has read up to about 11 ps earlier and 21 ps later; the skew across the
  hierarchy (73.4 ps at SS) has 16.6 ps to the 90 ps aimed at.
- The top's hand-off constraints give the register port's 5 ns budgets against a register clock
  pin ahead of the mean arrival, where sign-off counts from the mean; flat timing with them passes
  (doc/integration.rst, Hand-off views).
- The router reports 94 spacing markers on M5 and M6 between the band's VDD stubs and stack
  landings and the partitions' abstract obstruction along their south edge; sign-off's drc on the
  merged GDS passes, so they are the abstract's margin, not the layout's.
- The specification's planned size (133,176 placed cells) is above the requirements' estimate of
  about 123,000, by the hold buffers and repeaters that the strip's long nets and the switch-side
  input budgets need (doc/specification.rst, Size). Release 1.4's ECO added 253 cells net and
  release 1.5's removes 210, so the block (132,993 placed) is 183 cells below the plan.
- The transmit lane FIFOs (depth 4) refill with about one cycle of margin per crossing: with an
  extra synchronizer stage and a core clock 1% slow, the lanes underrun in a block-level test.
- One report channel per class lengthens a class's wait for a report: once in eight cells of its
  channel (about 37 cycles with cells back to back) where any of four channels served it about
  every 9 cycles. One class alone needs a limit of 104 for full rate in the testbench, against 84
  in release 1.4, and the review estimates about 175 on the plan's credit loop. Where the report
  channel carries evenly spaced cells with one idle between them, the receive path reports only the
  idles and a class can wait about 150 cycles, so one class alone would need about 270 credits and
  does not reach full rate at any limit (design review, finding 31; no run covers that pattern). A
  slow report channel also adds its lag to its two classes' credit loop.
- Release 1.4's rule (the lowest channel's report) takes a late report once the credits outstanding
  and its lag reach 256 deliveries (`late_report` on release 1.4's RTL, run 28); releases 1.4 and
  1.3 keep their own bounds on the PHY (doc/integration.rst, PHY flight time).
- `CRC_ERRORS_c` counts the checked pairs of blocks with at least one bad block, so two bad control
  blocks in one pair count once (2,874 for 5,580 corrupted control blocks in one `return_outage`
  case). The interface now states this, and the partition is not changed; no run makes the framing
  errors that the counter also counts.
- A class without credit holds the switch core's transmit port for every class: its beat waits at
  the head of the input buffer, the port takes one more beat and then holds `sw_tx_ready` low
  (doc/interface.rst, Ports). The interface states it and `credit_hold` checks it, but a switch core
  that must keep other classes moving has to hold back a class whose credits it knows to be out.
- Release 1.4's accept-line mutants `credit_rule_unbounded` and `credit_rule_loose` survive every
  run on release 1.5's RTL: they differ from the rule only on a report behind the stored count or
  beyond the cells numbered, which a class's own channel never gives inside the flight bound, so
  they are equivalent there and `make eco-rule-mutants` leaves them out on the eco2 copy (run 28).
- The `late_report` cases run inside `long_flight`, because sign-off takes at most twelve runs, and
  `long_flight`'s last case (also named `late_report_32` and `late_report_255`) now expects the
  one-channel rule, so `long_flight` fails on release 1.4's RTL by design.
- Release 1.4's second buffers at `sw_tx_ready`, `sw_rx_valid` and `sw_rx_class[2]` stay in series
  with release 1.3's; release 1.5 moved the seven gates that read those ports ahead of the buffers,
  so no ECO stage buffers them again.
- Eight mutants survive, each with its reason in [runs/09_mutant_survivors.rst](runs/09_mutant_survivors.rst).
- The memories' timing view is typical only, so every figure that depends on them is an estimate.
