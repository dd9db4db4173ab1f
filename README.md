# Lichen-D2D

Lichen is the die-to-die cell link of a switch chiplet split across two dies. One instance takes
64-byte cells from the switch core over a 512-bit valid/ready port, sends them over sixteen
32 Gb/s lanes in four channel partitions (`chan`, placed four times), and delivers the cells that
arrive from the other die back to the switch core in order. Retransmission, reordering and
per-class credits live in the top (`lichen`), with two stores of nine 128x64 register-file macros.
The kit is ASAP7 and the core clock is 1.0 GHz.

![Routed block](doc/images/lichen_eco1_routed.png)

*The routed block of release 1.4 (run 27, 522.72 by 131.76 um): the four partitions on the port
band along the south edge, the top's strip with its 18 memories above them, the M8 and M9 straps
and the clock trunk, with the cells that the functional ECO of the credit rule added marked, drawn
from the final DEF by `flow/gds_picture.py`. Release 1.3's top is in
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

The design is signed off as the specification defines it, with release 1.4's functional ECO of the
credit rule. Run 27 rebuilt both levels of release 1.3 in a fresh clone with an empty `build/`
(`make signoff` at 317485c) and gave **SIGNOFF PASS** for the partition `chan` and the released top
`lichen`. The ECO's part of that run was stopped when a test change was committed, and ran again in
the same build at 725db03 (`make signoff-lichen-eco1` and `make routed-checks`), which changes
nothing that the partition or the released top read: **SIGNOFF PASS** for the ECO's top
`lichen_eco1`, and every one of the project's own scripts passed on its routed netlists.

Release 1.4 changes one rule of the credit manager (doc/interface.rst, Link protocol). Release 1.3
took a returned count only if it lay 1 to 127 ahead of the stored one, so a class whose window of
cells was delivered while the return direction was lost stopped for good; the testbench run
`return_outage` shows it on the frozen RTL at limits 200 and 255, with receive resets and with lost
control blocks ([runs/25_return_outage.rst](runs/25_return_outage.rst)). Release 1.4 takes a count
that lies ahead by at least 1 and by no more than the credits outstanding. The change is an ECO on
release 1.3's routed top ([runs/26_functional_eco.rst](runs/26_functional_eco.rst)): the frozen RTL
and scripts rebuild release 1.3 unchanged, the RTL and test changes are patches in `eco/`, and a
scripted stage copies the changed registers' new logic into the routed database with every released
cell held (doc/specification.rst, Functional ECO of release 1.4). The partition is untouched.

That run gave SIGNOFF PASS for `chan` (27 checks), `lichen` (29 checks) and `lichen_eco1` (30
checks), and `make routed-checks` passed on the ECO's top (flat timing in both modes at SS and FF with
the hand-off constraints, the clock report, the lane report, SLVT, the IR sum, the four-state check on
the patched RTL, the scan shift simulation and the ECO's parasitics against sign-off's). On the same
build `make signoff-release` gave SIGNOFF PASS with the release bars for all three (`chan` 28 checks,
`lichen` 30, and `lichen_eco1` 31 once its figures were committed at a8fea41), and `make handoff` built every view of the partition and
the ECO's top from that build. The run is in [runs/27_release_1_4.rst](runs/27_release_1_4.rst);
[signoff/pending](signoff/pending) is empty. RTL freeze stands (e57d3da) for release 1.3's design,
which release 1.4 changes only through `eco/credit_rule.patch`.

The table gives release 1.4's figures (run 27): the partition's and the released top's are those of
release 1.3 (run 24), which the run rebuilt to the same layouts, and the top's are the ECO's.

| Target | Limit | Measured (run 27) | Where |
|---|---|---|---|
| Partition size | about 26,000 cells | 23,679 at synthesis, 26,791 placed (23,601 logic, 1,105 hold buffers, 1,266 repair buffers, 429 clock tree, 383 port buffers, 7 tie cells; plus 33,330 taps, decaps and fill) | `make cell-count` |
| Top's own size | about 19,000 cells; planned 25,600 | 17,712 at synthesis (17,795 for the patched RTL); 26,039 placed after the ECO: release 1.3's 25,786 (17,605 logic, 3,065 repair buffers, 3,199 hold buffers, 1,172 port buffers, 610 clock tree, 106 restructured gates, 29 tie cells), 395 added and 142 removed | `make cell-count` (release 1.3); sign-off, `lichen_eco1` |
| Whole block | about 123,000 placed cells; planned 133,176 ([specification](doc/specification.rst), Size); 145,000 or fewer for release 1.3 | 133,203 placed (4 x 26,791 + 26,039), 112,511 at synthesis; release 1.3 132,950 | `make cell-count`; sign-off |
| `ELASTIC_DEPTH` | 3 to 6 | 6 | run 04 |
| Outline | near 4:1; chan at most 8,600 um2, lichen at most 69,000 um2 | die 522.72 by 131.76 um (68,874 um2); partition 121.824 by 70.2 um (8,552 um2) | sign-off goals |
| Setup and hold, partition | 0, both modes, SS and FF; hold at least +2 ps at FF | func setup +131.7 ps (SS), hold +13.5 ps (FF); shift setup +4.96 ns (SS), hold +7.1 ps (FF) | sign-off, chan |
| Setup and hold, top | 0, both modes, SS and FF; hold at least +2 ps at FF | after the ECO: func setup +55.2 ps (SS), hold +6.9 ps (FF); shift setup +3.07 ns (SS), hold +16.2 ps (SS) and +6.9 ps (FF); release 1.3: +55.4 and +6.9 ps | sign-off, lichen_eco1 and lichen |
| Flat timing, whole block | 0, both modes, SS and FF | with the ECO's top: func setup +55.8 ps, hold +33.8 ps (SS), +260.2 and +6.9 ps (FF); shift setup +3.08 ns, hold +16.6 ps (SS), setup +4.54 ns, hold +6.9 ps (FF); with the hand-off constraints | `make routed-checks` |
| Throughput, each direction | at most 1.165 cycles per cell | 1.1628 transmit, 1.1628 receive; single class 1.1623 | testbench `workload` |
| Acknowledgement loop | at most 17 cycles | 6 to 10 cycles (mean 6.5) | `make ack-loop`, b4d8e4a |
| `core_clk`, top registers and memories | at most 350 ps, skew 80 ps | 282.9 to 316.0 ps, skew 33.1 ps (SS); 189.6 to 217.3 ps (FF) | `make routed-checks` |
| `core_clk`, partition registers from the port | at most 590 ps, skew 80 ps | latest 356.2 ps, skew 20.1 ps (SS); 240.0 ps (FF) | `make routed-checks` |
| `core_clk` skew across the hierarchy | at most 100 ps | 73.3 ps at SS, 50.4 ps at FF | `make routed-checks` |
| `rx_clk`, pin to capture flops | 60 to 160 ps; 15 ps a lane, 40 ps a partition | 132.3 to 140.8 ps (SS), 84.2 to 90.9 ps (FF); at most 6.0 ps a lane, 18.9 ps a partition | `make checks` |
| `tx_clk` | at most 350 ps, skew 80 ps | 141.0 ps, skew 4.9 ps (SS) | `make checks` |
| Lane capture, 16 lanes at SS and FF | every lane within its window | all 16 pass at SS and FF; worst setup +169.0 ps (SS), worst hold +72.4 ps (FF) | [doc/lane_report.rst](doc/lane_report.rst) |
| SLVT share | at most 25% per level | 1.7% partition, 8.2% top | `make checks` |
| Static IR drop | 0.5% partition, 2.5% top, 3% together | partition 0.314%; top 2.20% on VDD and 2.22% on VSS; 2.531% together | sign-off; `make routed-checks` |
| Power | no limit; release 1.3 lower than run 20 by level | whole block 252.18 mW with the ECO (252.10 in release 1.3); partition 16.74 mW, the top's own cells 21.95 mW in release 1.3, at TT in the workload run, by class in [doc/power.rst](doc/power.rst) | sign-off; `make power-classes` (release 1.3) |
| Scan shift | every chain | all 60 chains shift 64 bits through 846 cycles; four-state check passes (75 control outputs) | `make checks` |
| Coverage | 90% lines and branches | partition 99.2% and 98.7%; top 99.6% and 99.0% (the ECO's configuration 99.6% and 99.0%) | sign-off |
| Mutants | 26 of 30, 14 of 20 control | partition 93.3% and 90.0%; top 90.0% and 95.0%; the ECO's configuration 93.3% and 95.0%, and the new rule's three hand mutants all caught (`make eco-rule-mutants`) | sign-off; [survivors](runs/09_mutant_survivors.rst) |
| Return-path outage | a class resumes after the return direction is lost, every packet delivered, every credit back | `return_outage` fails on the frozen RTL in all four cases (receive resets and lost control blocks, limits 200 and 255: the first report after the outage lies 131 ahead and is refused) and passes on the patched RTL and the ECO's netlist | [runs/25](runs/25_return_outage.rst); sign-off, lichen_eco1 |
| ECO of release 1.4 | at most 450 cells added, none moved (goals set before the ECO ran) | 395 added (386 copied from the patched synthesis, 9 repair and port buffers), 142 removed, 0 resized, 0 moved, 1,191 nets rerouted; ports, pins, pin order, outline and clock tree unchanged | sign-off, lichen_eco1 [frozen] |

### Releases

Release tags do not reach the repository's main branch, so each release is recorded here.

| Version | Commit | Run | What it closed |
|---|---|---|---|
| 1.0 | 2512d6c | run 17 | Released not signed off: `chan` SIGNOFF PASS (at e145a85); `lichen` failing ir, drc, lvs and slack (at 637d6c7). Run 17 printed `SIGNOFF FAIL lichen (not signed off)`, before those misses were on the pending list; with them listed, as at 2512d6c, the verdict is SIGNOFF OPEN, which the command gives when all that fails is on the pending list. |
| 1.1 | 907320f (design at 2b71b1f) | run 19 | Both levels SIGNOFF PASS from one fresh clone at one commit, and the release bars: the GDS merge that dropped 352 via landings (drc, lvs), the port band's drop (ir, IR sum), mode `shift` hold on the PHY inputs (slack), the `core_clk` skew across the hierarchy, the top's views in both modes and its abstract with the bus stripes open and M9 supply pins. Not signed off as the specification defines it, since one of the project's scripts failed on that run: flat timing in mode `shift` at FF with the hand-off constraints read hold -1.1 ps on six ends of the top. |
| 1.2 | 8b81d15 (design at 312ea9c) | run 20 | Signed off as the specification defines it: both levels SIGNOFF PASS from one fresh clone at one commit, every one of the project's scripts passing on that build, and the release bars. Flat shift hold with the hand-off constraints (their reference pin now chosen with SS and FF loaded, and port paths padded to 10 ps), and the top's latest registers from 349.8 to 325.9 ps at SS with the skew across the hierarchy at 84.9 ps (the trunk's delay buffer replaced by a floor on the early branches and a smaller root, faster gate copies). |
| 1.3 | 4d10323 (design at cd9b0db) | run 24 | Signed off as the specification defines it, as 1.2, with the placed block from 168,651 to 132,950 cells: the top's repair buffers from 19,060 to 3,065 (no buffering inside timed placement, no noise cures, wires capped at 100 um and slew repaired in the ECO as sign-off's timer reads it), tie cells shared (1,279 to 29), the partition's scan chains ordered by clock leaf and delay cells for hold (its hold buffers from 5,453 to 1,105); power from 262.6 to 252.1 mW; hold at FF from +0.4 to +6.9 ps, with the ECO timing on sign-off's extraction; the timing scripts stop on nets without parasitics. |
| 1.4 | a8fea41 (design at 725db03) | run 27 | The functional ECO of the credit rule on release 1.3's routed top, signed off as the specification defines it: `chan`, `lichen` and `lichen_eco1` SIGNOFF PASS from one fresh clone, every one of the project's scripts passing on the ECO's top, and the release bars for all three. A class no longer stops for good when its window of cells is delivered while the return direction is lost (`return_outage`); 395 cells added, 142 removed, none moved; setup +55.2 ps and hold +6.9 ps at the top. |

## Building and testing

The test command, which CI runs, is

    make ci

It checks the locked limits, runs the testbench on the RTL of both levels through the sign-off
command with coverage and mutants, synthesizes the partition, places it, holds the placement to
the floorplan and scan plan, checks the GDS merge on a small case (`make gds-merge-check`, which
must also refuse a partition merged as a plain library), proves the placed netlist equal to the
RTL, and runs the early sign-off of both levels. It also runs the lock, design and bench groups of
the ECO's configuration, on the patched copies of the RTL and the testbench. A clean clone of
a8fea41 ran `.ci/run` with an empty HOME in 15.0 minutes here (13 steps passed), at low
priority beside a sign-off run.

Other targets: `make synth`, `make pd`, `make gds`, `make model` (protocol models, outside CI) and
`make signoff`, which rebuilds both levels of release 1.3 to GDS from a clean checkout, runs the
whole sign-off on each (recording its figures in `runs/signoff.csv`), then builds the ECO of
release 1.4 on the released top (`make eco-copies`, the patched synthesis, `flow/eco_cone.py` and
the ECO's layout stages) and runs its sign-off (`signoff/lichen_eco1.toml`), and then the
project's own checks on the routed netlists with the ECO's top (`make routed-checks`). Once the
figures that it recorded are committed, `make -j 2 signoff-release` runs sign-off with the release
bars on all three configurations of the same build (`signoff run --release`: every check, nothing
open, figures within 2% of the record). `make eco-bench-frozen ECO_TEST=return_outage` shows the
outage run failing on the frozen RTL, `make eco-bench-all` runs the twelve runs of the ECO's
configuration in the simulator, `make eco-rule-mutants` runs them on three mutants of the new rule,
and `make eco-frozen-except` writes the ECO's list of removed cells into its configuration.
`make handoff` then builds the hand-off folder
(`build/handoff`) of the partition and the ECO's top: GDS, LEF, netlist, SPEF per extraction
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

- Release 1.4's functional ECO of the credit rule: the testbench run `return_outage` fails on the
  frozen RTL and passes on the patched RTL and the ECO's netlist; the message model gives the
  deadlock with release 1.3's rule and none with the new one; the ECO is a scripted stage on release
  1.3's routed top, proved equal to the patched synthesis and the patched RTL, with its [frozen]
  table against the released top passing (395 cells added, 142 removed, none moved) and every
  release 1.3 result kept (run 27). The rule's three mutants fail the ECO's runs
  (`make eco-rule-mutants`).
- Specification, interface, integration notes, floorplan and power pages, and the design review
  with the review of the later changes (port band, test clock, top grid, the release 1.4 credit
  rule).
- Full-size RTL of both levels, passing all twelve testbench runs, coverage and mutants; elastic
  FIFO unit test at depths 3 to 6; acknowledgement-loop probe; protocol models.
- Sign-off of the design as the specification defines it (run 27): SIGNOFF PASS for `chan`,
  `lichen` and the ECO's top `lichen_eco1`, every one of the project's scripts passing on the ECO's
  top, and SIGNOFF PASS for all three with the release bars. Release 1.3 was signed off the same way
  from one fresh clone at one commit (dad747d, run 24).
- The block's size: 132,950 placed cells in release 1.3 (run 24) against 168,651 in run 20 and the
  133,176 that the specification now plans, with the top's repair buffers at 3,065, its tie cells at 29 and the
  partition's hold buffers at 1,105; the top's hold buffers at 3,199 (3,690 in run 20), most of them
  on the switch-side input registers (54%), whose ports have a minimum input delay of 0.
- Power: partition 16.74 mW (18.17), the top's own cells 21.95 mW (27.00), whole block 252.1 mW
  (262.6), at TT in the workload run, by class in [doc/power.rst](doc/power.rst).
- Hold at FF of at least +2 ps at both levels in both modes (run 27: partition +7.1 ps, the ECO's
  top +6.9 ps). The top's ECO times on the same extraction as sign-off and checks its routed result again;
  `make eco-parasitics` reads its last extraction 0.00 ps from sign-off's on the 100 worst hold ends
  of each mode and corner.
- The project's timing scripts stop on any SPEF reader warning and on any loaded net without
  parasitics (`make timing-parasitics-bad` shows it).
- The GDS merge: a partition's own cells keep their layouts under its name, and a name met twice
  with two layouts stops the merge (`make gds-merge-check`, in CI); sign-off's drc and lvs pass at
  the top.
- The port band's supply, fed from every M9 strap through an M8 pair and stubs between the pins:
  the top reads 2.20% and 2.22% at the memory row, 2.531% over both levels (run 27, as run 24).
- The top's latest registers and the skew across the hierarchy (run 27: 282.9 to 316.0 ps, skew
  33.1 ps (SS); 189.6 to 217.3 ps (FF); 73.3 ps at SS, 50.4 ps at FF), with every clock target met.
- The top's timing views hold both modes, and its abstract leaves the M7 bus stripes open and gives
  the M9 straps as supply pins (`make abstract-bad` shows its check refusing a shape in a stripe).
- `make handoff` on the build of run 27, with the ECO's top.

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
  hierarchy (73.3 ps at SS) has 16.7 ps to the 90 ps aimed at.
- The top's hand-off constraints give the register port's 5 ns budgets against a register clock
  pin ahead of the mean arrival, where sign-off counts from the mean; flat timing with them passes
  (doc/integration.rst, Hand-off views).
- The router reports 94 spacing markers on M5 and M6 between the band's VDD stubs and stack
  landings and the partitions' abstract obstruction along their south edge; sign-off's drc on the
  merged GDS passes, so they are the abstract's margin, not the layout's.
- The specification's planned size (133,176 placed cells) is above the requirements' estimate of
  about 123,000, by the hold buffers and repeaters that the strip's long nets and the switch-side
  input budgets need (doc/specification.rst, Size). Release 1.4's ECO adds 253 cells net, so the
  block (133,203 placed) is 27 cells above the plan.
- The transmit lane FIFOs (depth 4) refill with about one cycle of margin per crossing: with an
  extra synchronizer stage and a core clock 1% slow, the lanes underrun in a block-level test.
- The release 1.4 credit rule takes a late report (one that arrives after a newer report of its
  class from a faster channel) once the credits outstanding and its lag reach 256 deliveries: at a
  limit of 200 a lag of 56 cycles between the partitions' return paths, at 255 a lag of one, while
  the far switch core holds the class back. The class then reads 256 credits too few and can exceed
  its limit until the lag ends; no cell is lost (design review, Review of the release 1.4 credit
  rule, findings 23 to 25). Release 1.3 refused any report up to 128 behind. The 8-bit credit field
  leaves no room to tell such a report apart, so the integration notes bound the spread of the
  return latencies by the class limit; no testbench run reaches the distance at which the rule
  takes a late report, and the message model shows it (`make -C model stale-report`).
- The partition counts two bad idle control blocks in one cycle as one CRC error: `CRC_ERRORS_0`
  read 1,392 for 2,688 corrupted control blocks in `return_outage`, where the interface counts every
  bad control block. The partition is not changed in release 1.4.
- A class without credit holds the switch core's transmit port: its beat is taken and waits to be
  numbered, and every class behind it waits too. The interface does not say whether `sw_tx_ready`
  may take such a beat.
- Eight mutants survive, each with its reason in [runs/09_mutant_survivors.rst](runs/09_mutant_survivors.rst).
- The memories' timing view is typical only, so every figure that depends on them is an estimate.
