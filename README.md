# Lichen-D2D

Lichen is the die-to-die cell link of a switch chiplet split across two dies. One instance takes
64-byte cells from the switch core over a 512-bit valid/ready port, sends them over sixteen
32 Gb/s lanes in four channel partitions (`chan`, placed four times), and delivers the cells that
arrive from the other die back to the switch core in order. Retransmission, reordering and
per-class credits live in the top (`lichen`), with two stores of nine 128x64 register-file macros.
The kit is ASAP7 and the core clock is 1.0 GHz.

![Routed block](doc/images/lichen_routed.png)

*The routed block of release 1.3 (run 24, 522.72 by 131.76 um): the four partitions on the port
band along the south edge, the top's strip with its 18 memories above them, the M8 and M9 straps
and the clock trunk, drawn from the final DEF by `flow/gds_picture.py`. The partition alone is in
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

The design is signed off as the specification defines it: one run (run 24, `make signoff` in a
fresh clone with an empty `build/` at commit dad747d, design at cd9b0db) gave **SIGNOFF PASS** at
both levels and every one of the project's own scripts passed on its routed netlists.

That run rebuilt both levels to GDS and gave SIGNOFF PASS for the partition `chan` (27 checks) and
the top `lichen` (29 checks), and `make routed-checks` passed (flat timing in both modes at SS and
FF with the hand-off constraints, the clock report, the lane report, SLVT, the IR sum, the
four-state check, the scan shift simulation and the ECO's parasitics against sign-off's). After the
figures it recorded were committed (4d10323), `make signoff-release` ran sign-off with the release
bars (`signoff run --release`) on the same build: SIGNOFF PASS for `chan` (28 checks) and for
`lichen` (30 checks). `make handoff` built every view of both levels from that build. The run is
in [runs/24_release_1_3.rst](runs/24_release_1_3.rst); [signoff/pending](signoff/pending) is empty.
RTL freeze stands (e57d3da).

Release 1.3 took the placed block from 168,651 cells (run 20) to 132,950, with the top's repair
buffers from 19,060 to 3,065, its tie cells from 1,279 to 29 and the partition's hold buffers from
5,453 to 1,105, and its power from 262.6 to 252.1 mW; the records
[runs/21_buffer_diagnosis.rst](runs/21_buffer_diagnosis.rst) and
[runs/23_area_recovery.rst](runs/23_area_recovery.rst) give the causes and the trials.

| Target | Limit | Measured (run 24) | Where |
|---|---|---|---|
| Partition size | about 26,000 cells | 23,679 at synthesis, 26,791 placed (23,601 logic, 1,105 hold buffers, 1,266 repair buffers, 429 clock tree, 383 port buffers, 7 tie cells; plus 33,330 taps, decaps and fill) | `make cell-count` |
| Top's own size | about 19,000 cells; planned 25,600 | 17,712 at synthesis, 25,786 placed (17,605 logic, 3,065 repair buffers, 3,199 hold buffers, 1,172 port buffers, 610 clock tree, 106 restructured gates, 29 tie cells) | `make cell-count` |
| Whole block | about 123,000 placed cells; planned 133,176 ([specification](doc/specification.rst), Size); 145,000 or fewer for release 1.3 | 132,950 placed (4 x 26,791 + 25,786), 112,428 at synthesis | `make cell-count` |
| `ELASTIC_DEPTH` | 3 to 6 | 6 | run 04 |
| Outline | near 4:1; chan at most 8,600 um2, lichen at most 69,000 um2 | die 522.72 by 131.76 um (68,874 um2); partition 121.824 by 70.2 um (8,552 um2) | sign-off goals |
| Setup and hold, partition | 0, both modes, SS and FF; hold at least +2 ps at FF | func setup +131.7 ps (SS), hold +13.5 ps (FF); shift setup +4.96 ns (SS), hold +7.1 ps (FF) | sign-off, chan |
| Setup and hold, top | 0, both modes, SS and FF; hold at least +2 ps at FF | func setup +55.4 ps (SS), hold +6.9 ps (FF); shift setup +3.07 ns (SS), hold +16.4 ps (SS) and +6.9 ps (FF) | sign-off, lichen |
| Flat timing, whole block | 0, both modes, SS and FF | func: setup +56.0 ps, hold +33.8 ps (SS), +260.3 and +6.9 ps (FF); shift: setup +3.08 ns, hold +16.8 ps (SS), setup +4.55 ns, hold +6.9 ps (FF); with the hand-off constraints | `make checks` |
| Throughput, each direction | at most 1.165 cycles per cell | 1.1628 transmit, 1.1628 receive; single class 1.1623 | testbench `workload` |
| Acknowledgement loop | at most 17 cycles | 6 to 10 cycles (mean 6.5) | `make ack-loop`, b4d8e4a |
| `core_clk`, top registers and memories | at most 350 ps, skew 80 ps | 282.9 to 315.9 ps, skew 33.0 ps (SS); 189.6 to 217.2 ps (FF) | `make checks` |
| `core_clk`, partition registers from the port | at most 590 ps, skew 80 ps | latest 356.0 ps, skew 20.1 ps (SS); 239.8 ps (FF) | `make checks` |
| `core_clk` skew across the hierarchy | at most 100 ps | 73.1 ps at SS, 50.2 ps at FF | `make checks` |
| `rx_clk`, pin to capture flops | 60 to 160 ps; 15 ps a lane, 40 ps a partition | 132.3 to 140.8 ps (SS), 84.2 to 90.9 ps (FF); at most 6.0 ps a lane, 18.9 ps a partition | `make checks` |
| `tx_clk` | at most 350 ps, skew 80 ps | 141.0 ps, skew 4.9 ps (SS) | `make checks` |
| Lane capture, 16 lanes at SS and FF | every lane within its window | all 16 pass at SS and FF; worst setup +169.0 ps (SS), worst hold +72.4 ps (FF) | [doc/lane_report.rst](doc/lane_report.rst) |
| SLVT share | at most 25% per level | 1.7% partition, 8.2% top | `make checks` |
| Static IR drop | 0.5% partition, 2.5% top, 3% together | partition 0.314%; top 2.20% on VDD and 2.22% on VSS; 2.531% together | sign-off; `make checks` |
| Power | no limit; release 1.3 lower than run 20 by level | partition 16.74 mW (18.17 in run 20); the top's own cells 21.95 mW (27.00); whole block 252.1 mW (262.6) at TT in the workload run, by class in [doc/power.rst](doc/power.rst) | sign-off; `make power-classes` |
| Scan shift | every chain | all 60 chains shift 64 bits through 846 cycles; four-state check passes (75 control outputs) | `make checks` |
| Coverage | 90% lines and branches | partition 99.2% and 98.7%; top 99.6% and 99.0% | sign-off |
| Mutants | 26 of 30, 14 of 20 control | partition 93.3% and 90.0%; top 90.0% and 95.0% | sign-off; [survivors](runs/09_mutant_survivors.rst) |

### Releases

Release tags do not reach the repository's main branch, so each release is recorded here.

| Version | Commit | Run | What it closed |
|---|---|---|---|
| 1.0 | 2512d6c | run 17 | Released not signed off: `chan` SIGNOFF PASS (at e145a85); `lichen` failing ir, drc, lvs and slack (at 637d6c7). Run 17 printed `SIGNOFF FAIL lichen (not signed off)`, before those misses were on the pending list; with them listed, as at 2512d6c, the verdict is SIGNOFF OPEN, which the command gives when all that fails is on the pending list. |
| 1.1 | 907320f (design at 2b71b1f) | run 19 | Both levels SIGNOFF PASS from one fresh clone at one commit, and the release bars: the GDS merge that dropped 352 via landings (drc, lvs), the port band's drop (ir, IR sum), mode `shift` hold on the PHY inputs (slack), the `core_clk` skew across the hierarchy, the top's views in both modes and its abstract with the bus stripes open and M9 supply pins. Not signed off as the specification defines it, since one of the project's scripts failed on that run: flat timing in mode `shift` at FF with the hand-off constraints read hold -1.1 ps on six ends of the top. |
| 1.2 | 8b81d15 (design at 312ea9c) | run 20 | Signed off as the specification defines it: both levels SIGNOFF PASS from one fresh clone at one commit, every one of the project's scripts passing on that build, and the release bars. Flat shift hold with the hand-off constraints (their reference pin now chosen with SS and FF loaded, and port paths padded to 10 ps), and the top's latest registers from 349.8 to 325.9 ps at SS with the skew across the hierarchy at 84.9 ps (the trunk's delay buffer replaced by a floor on the early branches and a smaller root, faster gate copies). |
| 1.3 | 4d10323 (design at cd9b0db) | run 24 | Signed off as the specification defines it, as 1.2, with the placed block from 168,651 to 132,950 cells: the top's repair buffers from 19,060 to 3,065 (no buffering inside timed placement, no noise cures, wires capped at 100 um and slew repaired in the ECO as sign-off's timer reads it), tie cells shared (1,279 to 29), the partition's scan chains ordered by clock leaf and delay cells for hold (its hold buffers from 5,453 to 1,105); power from 262.6 to 252.1 mW; hold at FF from +0.4 to +6.9 ps, with the ECO timing on sign-off's extraction; the timing scripts stop on nets without parasitics. |

## Building and testing

The test command, which CI runs, is

    make ci

It checks the locked limits, runs the testbench on the RTL of both levels through the sign-off
command with coverage and mutants, synthesizes the partition, places it, holds the placement to
the floorplan and scan plan, checks the GDS merge on a small case (`make gds-merge-check`, which
must also refuse a partition merged as a plain library), proves the placed netlist equal to the
RTL, and runs the early sign-off of both levels. A clean clone of dad747d ran `.ci/run` with an empty
HOME in 13.3 minutes here (12 steps passed), at low priority beside a sign-off run.

Other targets: `make synth`, `make pd`, `make gds`, `make model` (protocol models, outside CI) and
`make signoff`, which rebuilds both levels to GDS from a clean checkout, runs the whole sign-off
on each (recording its figures in `runs/signoff.csv`) and then the project's own checks on the
routed netlists (`make routed-checks`). Once the figures that it recorded are committed,
`make -j 2 signoff-release` runs sign-off with the release bars on both levels of the same build
(`signoff run --release`: every check, nothing open, figures within 2% of the record).
`make handoff` then builds the hand-off folder
(`build/handoff`): GDS, LEF, netlist, SPEF per extraction corner, Liberty per corner, stand-alone
SDC per mode and level, and the pin orders, with a manifest naming each file's commit and run.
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

- Specification, interface, integration notes, floorplan and power pages, and the design review
  with the review of the later changes (port band, test clock, top grid).
- Full-size RTL of both levels, passing all twelve testbench runs, coverage and mutants; elastic
  FIFO unit test at depths 3 to 6; acknowledgement-loop probe; protocol models.
- Sign-off of the design as the specification defines it, from one fresh clone at one commit
  (dad747d, run 24): SIGNOFF PASS for `chan` and `lichen`, every one of the project's scripts
  passing on that build, and SIGNOFF PASS for both with the release bars.
- The block's size: 132,950 placed cells (run 24) against 168,651 in run 20 and the 133,176 that
  the specification now plans, with the top's repair buffers at 3,065, its tie cells at 29 and the
  partition's hold buffers at 1,105; the top's hold buffers at 3,199 (3,690 in run 20), most of them
  on the switch-side input registers (54%), whose ports have a minimum input delay of 0.
- Power: partition 16.74 mW (18.17), the top's own cells 21.95 mW (27.00), whole block 252.1 mW
  (262.6), at TT in the workload run, by class in [doc/power.rst](doc/power.rst).
- Hold at FF of at least +2 ps at both levels in both modes (run 24: partition +7.1 ps, top +6.9
  ps). The top's ECO times on the same extraction as sign-off and checks its routed result again;
  `make eco-parasitics` reads its last extraction 0.00 ps from sign-off's on the 100 worst hold ends
  of each mode and corner.
- The project's timing scripts stop on any SPEF reader warning and on any loaded net without
  parasitics (`make timing-parasitics-bad` shows it).
- The GDS merge: a partition's own cells keep their layouts under its name, and a name met twice
  with two layouts stops the merge (`make gds-merge-check`, in CI); sign-off's drc and lvs pass at
  the top.
- The port band's supply, fed from every M9 strap through an M8 pair and stubs between the pins:
  the top reads 2.20% and 2.22% at the memory row, 2.531% over both levels (run 24).
- The top's latest registers and the skew across the hierarchy (run 24: 282.9 to 315.9 ps, skew 33.0 ps (SS); 189.6 to 217.2 ps (FF); 73.1 ps at SS, 50.2 ps at FF), with
  every clock target met.
- The top's timing views hold both modes, and its abstract leaves the M7 bus stripes open and gives
  the M9 straps as supply pins (`make abstract-bad` shows its check refusing a shape in a stripe).
- `make handoff` on the build of run 24.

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
  hierarchy (73.1 ps at SS) has 16.9 ps to the 90 ps aimed at.
- The top's hand-off constraints give the register port's 5 ns budgets against a register clock
  pin ahead of the mean arrival, where sign-off counts from the mean; flat timing with them passes
  (doc/integration.rst, Hand-off views).
- The router reports 94 spacing markers on M5 and M6 between the band's VDD stubs and stack
  landings and the partitions' abstract obstruction along their south edge; sign-off's drc on the
  merged GDS passes, so they are the abstract's margin, not the layout's.
- The specification's planned size (133,176 placed cells) is above the requirements' estimate of
  about 123,000, by the hold buffers and repeaters that the strip's long nets and the switch-side
  input budgets need (doc/specification.rst, Size).
- The transmit lane FIFOs (depth 4) refill with about one cycle of margin per crossing: with an
  extra synchronizer stage and a core clock 1% slow, the lanes underrun in a block-level test.
- In `stale_blocks` the credit reports reach the credit manager up to 126 deliveries old, close to
  the 128 that the acceptance rule relies on; a longer PHY delay would break the rule.
- Eight mutants survive, each with its reason in [runs/09_mutant_survivors.rst](runs/09_mutant_survivors.rst).
- The memories' timing view is typical only, so every figure that depends on them is an estimate.
