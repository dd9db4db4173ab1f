# Lichen-D2D

Lichen is the die-to-die cell link of a switch chiplet split across two dies. One instance takes
64-byte cells from the switch core over a 512-bit valid/ready port, sends them over sixteen
32 Gb/s lanes in four channel partitions (`chan`, placed four times), and delivers the cells that
arrive from the other die back to the switch core in order. Retransmission, reordering and
per-class credits live in the top (`lichen`), with two stores of nine 128x64 register-file macros.
The kit is ASAP7 and the core clock is 1.0 GHz.

![Routed block](doc/images/lichen_eco3_routed.png)

*The routed block of release 1.6 (runs 34 and 35, 522.72 by 131.76 um): the four partitions on the port
band along the south edge, the top's strip with its 18 memories above them, the M8 and M9 straps
and the clock trunk, with the 12 cells that the third functional ECO copied from synthesis marked,
drawn from the final DEF by `flow/gds_picture.py`. Release 1.5's top is in
[doc/images/lichen_eco2_routed.png](doc/images/lichen_eco2_routed.png), release 1.4's in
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

The design is signed off as the specification defines it, with release 1.6's third functional ECO,
which wires each partition's credit reports to its own two classes. Run 35 (`make signoff` in a
fresh clone with an empty `build/` at 56dc69d) rebuilt the partition, release 1.3's top and the
first two ECOs to the same databases as before, built release 1.6's ECO on release 1.5's routed
top, and gave **SIGNOFF PASS** for the partition `chan` and for release 1.6's top `lichen_eco3`;
`make routed-checks` then passed every one of the project's own scripts on `lichen_eco3`. Nothing
was committed while it ran. The figures that it recorded were committed (02163e3), and on the same
build `make signoff-release` gave SIGNOFF PASS with the release bars for both levels and `make
handoff` built every view of the partition and release 1.6's top
([runs/34_release_1_6.rst](runs/34_release_1_6.rst)). Run 34 had done the same at e5085c4 and
passed too, but one more of sign-off's mutants survived in the changed module than in release 1.5,
so the testbench got a check that kills it and run 35 signed the release off again with it. [signoff/pending](signoff/pending) is empty.
RTL freeze stands (e57d3da) for release 1.3's design, which releases 1.4 to 1.6 change only through
the patches in `eco/`.

Release 1.5 took a class's credit reports from one channel only, but every channel carried the
eight classes in turn, so a class's own channel reported it once in eight cells. With one idle after
each cell on that channel, only the idles were reported and a class waited up to 171 cycles for a
report: at the reset limit of 200, class 5 alone carried one cell every 1.3844 cycles where one
every 1.2916 was offered ([runs/32_report_wait.rst](runs/32_report_wait.rst), `report_wait` on
release 1.5's RTL). In release 1.6 partition c's control blocks carry only classes c and c + 4, in
even and odd report slots, and the credit manager maps a slot back to its class, so a class is
reported in every second cell of its channel: the longest wait is 13 cycles with cells back to back
and 29 with one idle after each cell, and the class carries what is offered in both patterns at a
PHY delay of 38 words, the longest at which the link keeps full rate. One class alone reaches full
rate from a limit of 80 in `single_class` (84 in release 1.4, 104 in release 1.5). The change is a
third ECO on release 1.5's routed top ([runs/33_third_eco.rst](runs/33_third_eco.rst),
doc/specification.rst, Functional ECO of release 1.6): 224 partition pins moved to existing nets,
24 cells added, 149 removed, none moved. It changes what the link's `credit` field means, so both
dies of a link must run release 1.6 (doc/interface.rst, Link protocol).

Run 35's sign-off passed 30 checks for `lichen_eco3` and 27 for `chan`, and `make routed-checks`
passed on the ECO's top (flat timing in both modes at SS and FF with the hand-off constraints and
the partitions' crossing bounds, the clock report, the lane report, SLVT, the IR sum, the
four-state check on the patched RTL, the scan shift simulation and the ECO's parasitics against
sign-off's).

The table gives release 1.6's figures (run 35; the layout figures are the same in run 34). The partition's are those of release 1.3 (run 24),
which the run rebuilt to the same layout, and the top's are those of release 1.6's ECO.

| Target | Limit | Measured (run 35) | Where |
|---|---|---|---|
| Partition size | about 26,000 cells | 23,679 at synthesis, 26,791 placed (23,601 logic, 1,105 hold buffers, 1,266 repair buffers, 429 clock tree, 383 port buffers, 7 tie cells; plus 33,330 taps, decaps and fill) | `make cell-count` (release 1.3) |
| Top's own size | about 19,000 cells; planned 25,600 | 17,712 at synthesis (17,570 for release 1.6's RTL); 25,704 placed after three ECOs: release 1.3's 25,786 (17,605 logic, 3,065 repair buffers, 3,199 hold buffers, 1,172 port buffers, 610 clock tree, 106 restructured gates, 29 tie cells), release 1.4's 395 added and 142 removed, release 1.5's 14 added and 224 removed, release 1.6's 24 added and 149 removed | `make cell-count` (release 1.3); sign-off, `lichen_eco1` to `lichen_eco3` |
| Whole block | about 123,000 placed cells; planned 133,176 ([specification](doc/specification.rst), Size); 145,000 or fewer for release 1.3 | 132,868 placed (4 x 26,791 + 25,704), 112,278 at synthesis; release 1.5 132,993, release 1.4 133,203, release 1.3 132,950 | `make cell-count`; sign-off |
| `ELASTIC_DEPTH` | 3 to 6 | 6 | run 04 |
| Outline | near 4:1; chan at most 8,600 um2, lichen at most 69,000 um2 | die 522.72 by 131.76 um (68,874 um2); partition 121.824 by 70.2 um (8,552 um2) | sign-off goals |
| Setup and hold, partition | 0, both modes, SS and FF; hold at least +2 ps at FF | func setup +131.7 ps (SS), hold +13.5 ps (FF); shift setup +4.96 ns (SS), hold +7.1 ps (FF) | sign-off, chan |
| Setup and hold, top | 0, both modes, SS and FF; hold at least +2 ps at FF | func setup +56.6 ps (SS), hold +6.9 ps (FF); shift setup +3.07 ns (SS), hold +15.2 ps (SS) and +6.9 ps (FF); release 1.5: +55.7 and +6.9 ps | sign-off, lichen_eco3 |
| Flat timing, whole block | 0, both modes, SS and FF | func setup +56.6 ps, hold +33.8 ps (SS), +260.1 and +6.9 ps (FF); shift setup +3.08 ns, hold +16.1 ps (SS), setup +4.55 ns, hold +6.9 ps (FF); with the hand-off constraints and the partitions' crossing bounds (doc/integration.rst, Hand-off views) | `make routed-checks` |
| Throughput, each direction | at most 1.165 cycles per cell | 1.1628 transmit, 1.1628 receive; single class 1.1623 at limit 255 and 1.1628 at 200 | testbench `workload`, `single_class` |
| One class at full rate | at the reset limit of 200, what is offered, back to back or with one idle after each cell, at every PHY delay at which `workload` keeps full rate | `report_wait` at 38 words (the longest; 39 fails `workload`): 1.1632 cycles per cell delivered against 1.1624 offered back to back, 1.2920 against 1.2916 with one idle; release 1.5 1.3844 (fails). `single_class` at 3 words from a limit of 80 (84 in release 1.4, 104 in release 1.5) | [runs/32](runs/32_report_wait.rst) |
| Report wait of one class | bounded in every traffic pattern | largest 13 cycles back to back and 29 with one idle after each cell (release 1.5: 40 and 171) | [runs/32](runs/32_report_wait.rst) |
| Acknowledgement loop | at most 17 cycles | 6 to 10 cycles (mean 6.5) | `make ack-loop`, b4d8e4a |
| `core_clk`, top registers and memories | at most 350 ps, skew 80 ps | 282.5 to 316.0 ps, skew 33.6 ps (SS); 189.3 to 217.3 ps (FF) | `make routed-checks` |
| `core_clk`, partition registers from the port | at most 590 ps, skew 80 ps | latest 355.1 ps, skew 20.1 ps (SS) | `make routed-checks` |
| `core_clk` skew across the hierarchy | at most 100 ps | 72.7 ps at SS, 49.9 ps at FF | `make routed-checks` |
| `rx_clk`, pin to capture flops | 60 to 160 ps; 15 ps a lane, 40 ps a partition | 132.3 to 140.8 ps (SS); at most 6.0 ps a lane, 18.9 ps a partition | `make checks` |
| `tx_clk` | at most 350 ps, skew 80 ps | 141.0 ps, skew 4.9 ps (SS) | `make checks` |
| Lane capture, 16 lanes at SS and FF | every lane within its window | all 16 pass at SS and FF; worst setup +169.0 ps (SS), worst hold +72.4 ps (FF) | [doc/lane_report.rst](doc/lane_report.rst) |
| SLVT share | at most 25% per level | 1.7% partition, 8.4% top | `make checks` |
| Static IR drop | 0.5% partition, 2.5% top, 3% together | partition 0.314%; top 2.19% on VDD and 2.20% on VSS; 2.517% together (run 34, before the longer workload: 2.20%, 2.22% and 2.531%) | sign-off; `make routed-checks` |
| Power | no limit; release 1.3 lower than run 20 by level | whole block 249.85 mW, on a workload run that now ends with a quiet credit-return check (252.04 mW in run 34 on the earlier run, 252.11 in release 1.5, 252.18 in release 1.4, 252.10 in release 1.3); partition 16.74 mW, the top's own cells 21.95 mW in release 1.3, at TT in the workload run, by class in [doc/power.rst](doc/power.rst) | sign-off; `make power-classes` (release 1.3) |
| Scan shift | every chain | all 60 chains shift 64 bits through 846 cycles; four-state check passes (75 control outputs) | `make checks` |
| Coverage | 90% lines and branches | partition 99.2% and 98.7%; top 99.6% and 99.0% (release 1.6's configuration 99.6% and 99.0%) | sign-off |
| Mutants | 26 of 30, 14 of 20 control | partition 93.3% and 90.0%; top 90.0% and 95.0%; release 1.6's configuration 93.3% and 95.0% (90.0% in run 34, before the credit-return check in `workload`; release 1.5's 93.3% and 95.0%); the change's eight hand mutants all caught (`make eco-rule-mutants ECO_COPY=eco3`) | sign-off; [survivors](runs/09_mutant_survivors.rst); [runs/32](runs/32_report_wait.rst) |
| Late credit reports | a class never has more cells numbered and undelivered than its limit, at any limit and any spread between the partitions' return latencies | `late_report` (one channel 12 cycles slow at limit 255, 80 at 200) passes on release 1.5's and 1.6's RTL and netlists, most undelivered 255 and 200; fails on release 1.4's RTL with 257 and 202. The per-channel order check runs in every run and fails on its bad input | [runs/28](runs/28_late_report.rst); [runs/32](runs/32_report_wait.rst); sign-off, lichen_eco3 |
| Return-path outage | a class resumes after the return direction is lost, every packet delivered, every credit back | `return_outage` fails on the frozen RTL in all four cases and passes on release 1.4's to 1.6's RTL and netlists | [runs/25](runs/25_return_outage.rst); sign-off, lichen_eco3 |
| ECO of release 1.6 | at most 84 cells added, none moved (goals set before the ECO's layout ran) | 24 added (12 copied from the patched synthesis, 10 hold and 2 slew buffers, no port buffer), 149 removed, 0 resized, 0 moved, 421 nets rerouted, 224 partition pins moved to existing nets; ports, pins, pin order, outline and clock tree unchanged; through the rewired pins setup +323.2 ps (SS), hold +40.8 ps (FF) | sign-off, lichen_eco3 [frozen]; `make wiring-report` |

### Releases

Release tags do not reach the repository's main branch, so each release is recorded here.

| Version | Commit | Run | What it closed |
|---|---|---|---|
| 1.0 | 2512d6c | run 17 | Released not signed off: `chan` SIGNOFF PASS (at e145a85); `lichen` failing ir, drc, lvs and slack (at 637d6c7). Run 17 printed `SIGNOFF FAIL lichen (not signed off)`, before those misses were on the pending list; with them listed, as at 2512d6c, the verdict is SIGNOFF OPEN, which the command gives when all that fails is on the pending list. |
| 1.1 | 907320f (design at 2b71b1f) | run 19 | Both levels SIGNOFF PASS from one fresh clone at one commit, and the release bars: the GDS merge that dropped 352 via landings (drc, lvs), the port band's drop (ir, IR sum), mode `shift` hold on the PHY inputs (slack), the `core_clk` skew across the hierarchy, the top's views in both modes and its abstract with the bus stripes open and M9 supply pins. Not signed off as the specification defines it, since one of the project's scripts failed on that run: flat timing in mode `shift` at FF with the hand-off constraints and the partitions' crossing bounds read hold -1.1 ps on six ends of the top. |
| 1.2 | 8b81d15 (design at 312ea9c) | run 20 | Signed off as the specification defines it: both levels SIGNOFF PASS from one fresh clone at one commit, every one of the project's scripts passing on that build, and the release bars. Flat shift hold with the hand-off constraints and the partitions' crossing bounds (the constraints' reference pin now chosen with SS and FF loaded, and port paths padded to 10 ps), and the top's latest registers from 349.8 to 325.9 ps at SS with the skew across the hierarchy at 84.9 ps (the trunk's delay buffer replaced by a floor on the early branches and a smaller root, faster gate copies). |
| 1.3 | 4d10323 (design at cd9b0db) | run 24 | Signed off as the specification defines it, as 1.2, with the placed block from 168,651 to 132,950 cells: the top's repair buffers from 19,060 to 3,065 (no buffering inside timed placement, no noise cures, wires capped at 100 um and slew repaired in the ECO as sign-off's timer reads it), tie cells shared (1,279 to 29), the partition's scan chains ordered by clock leaf and delay cells for hold (its hold buffers from 5,453 to 1,105); power from 262.6 to 252.1 mW; hold at FF from +0.4 to +6.9 ps, with the ECO timing on sign-off's extraction; the timing scripts stop on nets without parasitics. |
| 1.4 | a8fea41 (design at 725db03) | run 27 | The functional ECO of the credit rule on release 1.3's routed top, signed off as the specification defines it: `chan`, `lichen` and `lichen_eco1` SIGNOFF PASS from one fresh clone, every one of the project's scripts passing on the ECO's top, and the release bars for all three. A class no longer stops for good when its window of cells is delivered while the return direction is lost (`return_outage`); 395 cells added, 142 removed, none moved; setup +55.2 ps and hold +6.9 ps at the top. |
| 1.5 | 96adeee (design at a93f700; release bars and hand-off at 876aa08) | runs 30 and 31 | The second functional ECO, on release 1.4's routed top, signed off as the specification defines it: `chan` and `lichen_eco2` SIGNOFF PASS from one fresh clone at one commit, every one of the project's scripts passing on release 1.5's top, and the release bars for both. A class takes its credit reports from one channel, so no late report is taken at any limit or latency spread (`late_report`); 14 cells added, 224 removed, none moved; setup +55.7 ps and hold +6.9 ps at the top. |
| 1.6 | 02163e3 (design at 56dc69d) | runs 34 and 35 | The third functional ECO, on release 1.5's routed top, signed off as the specification defines it: `chan` and `lichen_eco3` SIGNOFF PASS from one fresh clone at one commit, every one of the project's scripts passing on release 1.6's top, and the release bars for both. Partition c's control blocks carry only classes c and c + 4, so a class is reported in every second cell of its channel: one class alone carries what is offered at the reset limit, back to back or with one idle after each cell, at the longest PHY delay at which the link keeps full rate (`report_wait`), and reaches full rate from a limit of 80; 24 cells added, 149 removed, none moved; setup +56.6 ps and hold +6.9 ps at the top. Both dies of a link must run release 1.6. |

## Building and testing

The test command, which CI runs, is

    make ci

It checks the locked limits, runs the testbench on the RTL of both levels through the sign-off
command with coverage and mutants, synthesizes the partition, places it, holds the placement to
the floorplan and scan plan, checks the GDS merge on a small case (`make gds-merge-check`, which
must also refuse a partition merged as a plain library), proves the placed netlist equal to the
RTL, and runs the early sign-off of both levels. It also runs the lock, design and bench groups of
release 1.6's configuration, on the patched copies of the RTL and the testbench (which hold the
earlier releases' patches too, so their configurations are no longer in CI). A clean-clone run of `.ci/run`
with an empty HOME took 445 s at b2cb768 (13 steps passed), on the machine with nothing else running.

Other targets: `make synth`, `make pd`, `make gds`, `make model` (protocol models, outside CI) and
`make signoff`, which rebuilds the partition and release 1.3's top to GDS from a clean checkout,
builds release 1.4's ECO on that top, release 1.5's on release 1.4's routed top and release 1.6's on
release 1.5's (`make eco3-copies`, the patched synthesis, `flow/eco_cone.py` and the ECO's layout
stages), runs the whole sign-off on the partition and on release 1.6's top
(`signoff/lichen_eco3.toml`, recording their figures in `runs/signoff.csv`), and then the project's
own checks on the routed netlists with release 1.6's top (`make routed-checks`). The earlier tops'
sign-off stays a target of its own (`make signoff-lichen`, `make signoff-lichen-eco1`, `make
signoff-lichen-eco2`). Once the figures that it recorded
are committed, `make -j 2 signoff-release` runs sign-off with the release bars on the partition and
release 1.6's top on the same build (`signoff run --release`: every check, nothing open, figures
within 2% of the record). With `ECO_COPY=eco3`, `make eco-bench-wait` shows the `report_wait` cases
failing on release 1.5's RTL, `make eco-bench-order` the per-channel order check failing on its bad
input, `make eco-bench-all` runs the twelve runs of release 1.6's configuration in the simulator and
`make eco-rule-mutants` runs them on the change's hand mutants (`ECO_COPY=eco1` or `eco2` for the
earlier releases' bench, where `make eco-bench-late` shows the `late_report` cases failing on
release 1.4's RTL). `make eco-bench-frozen ECO_TEST=return_outage` shows the outage run failing on
the frozen RTL, `make eco3-frozen-except` writes the third ECO's list of removed cells into its
configuration, and `make wiring-report` times the paths through the partitions' rewired
`delivered_count` pins.
`make handoff` then builds the hand-off folder
(`build/handoff`) of the partition and release 1.6's top: GDS, LEF, netlist, SPEF per extraction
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

- Release 1.6's third functional ECO: the `report_wait` cases fail on release 1.5's RTL (class 5
  alone at limit 200, one idle after each cell: 1.3844 cycles per cell delivered against 1.2916
  offered, reports up to 171 cycles apart) and pass on release 1.6's RTL and the ECO's netlists; the
  testbench's per-channel order check runs in every run and fails on its bad input; the message
  model with release 1.6's paired slots and a held control block finds no counterexample to the
  outstanding-count property and no deadlock (6,682,541 states), and fails on a class that takes
  every slot of its channel; the ECO is a scripted stage on release 1.5's routed top, proved equal to
  the patched synthesis and the patched RTL, with its [frozen] table passing (24 cells added, 149
  removed, none moved), no port buffered and every release 1.5 result kept (runs 32 to 35). The
  change's eight mutants fail the runs (`make eco-rule-mutants ECO_COPY=eco3`). Finding 31 of the
  design review is closed.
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
  rule, the release 1.5 report channel, the release 1.6 report slots).
- Full-size RTL of both levels, passing all twelve testbench runs, coverage and mutants; elastic
  FIFO unit test at depths 3 to 6; acknowledgement-loop probe; protocol models.
- Sign-off of the design as the specification defines it (run 35): SIGNOFF PASS for `chan` and
  release 1.6's top `lichen_eco3` from one fresh clone at one commit, every one of the project's
  scripts passing on that top, and SIGNOFF PASS for both with the release bars. Releases 1.5, 1.4
  and 1.3 were signed off the same way (runs 31, 27 and 24).
- The block's size: 132,868 placed cells in release 1.6 (run 35) and 132,950 in release 1.3 (run
  24), against 168,651 in run 20 and the 133,176 that the specification now plans, with the top's repair buffers at 3,065, its tie cells at 29 and the
  partition's hold buffers at 1,105; the top's hold buffers at 3,199 (3,690 in run 20), most of them
  on the switch-side input registers (54%), whose ports have a minimum input delay of 0.
- Power: partition 16.74 mW (18.17), the top's own cells 21.95 mW (27.00), whole block 252.1 mW
  (262.6), at TT in release 1.3's workload run, by class in [doc/power.rst](doc/power.rst).
- Hold at FF of at least +2 ps at both levels in both modes (run 35: partition +7.1 ps, release
  1.6's top +6.9 ps). The top's ECO times on the same extraction as sign-off and checks its routed result again;
  `make eco-parasitics` reads its last extraction 0.00 ps from sign-off's on the 100 worst hold ends
  of each mode and corner.
- The project's timing scripts stop on any SPEF reader warning and on any loaded net without
  parasitics (`make timing-parasitics-bad` shows it).
- The GDS merge: a partition's own cells keep their layouts under its name, and a name met twice
  with two layouts stops the merge (`make gds-merge-check`, in CI); sign-off's drc and lvs pass at
  the top.
- The port band's supply, fed from every M9 strap through an M8 pair and stubs between the pins:
  the top reads 2.19% and 2.20% at the memory row, 2.517% over both levels (run 35).
- The top's latest registers and the skew across the hierarchy (run 35: 282.5 to 316.0 ps, skew
  33.6 ps (SS); 189.3 to 217.3 ps (FF); 72.7 ps at SS, 49.9 ps at FF), with every clock target met.
- The top's timing views hold both modes, and its abstract leaves the M7 bus stripes open and gives
  the M9 straps as supply pins (`make abstract-bad` shows its check refusing a shape in a stripe).
- `make handoff` on the build of run 35, with release 1.6's top (24 files and the
  manifest, commit 02163e3, clean work tree).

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
  hierarchy at SS (run 35, target table) has 17.3 ps to the 90 ps aimed at.
- The top's hand-off constraints give the register port's 5 ns budgets against a register clock
  pin ahead of the mean arrival, where sign-off counts from the mean; flat timing with them and the
  partitions' crossing bounds passes (doc/integration.rst, Hand-off views).
- The router reports 94 spacing markers on M5 and M6 between the band's VDD stubs and stack
  landings and the partitions' abstract obstruction along their south edge; sign-off's drc on the
  merged GDS passes, so they are the abstract's margin, not the layout's.
- The specification's planned size (133,176 placed cells) is above the requirements' estimate of
  about 123,000, by the hold buffers and repeaters that the strip's long nets and the switch-side
  input budgets need (doc/specification.rst, Size). Release 1.4's ECO added 253 cells net and
  release 1.5's removes 210 and release 1.6's 125, so the block (132,868 placed) is 308 cells below
  the plan.
- The transmit lane FIFOs (depth 4) refill with about one cycle of margin per crossing: with an
  extra synchronizer stage and a core clock 1% slow, the lanes underrun in a block-level test. The
  interface asks for lane clocks within 300 ppm of `core_clk`; the testbench runs every clock at one
  frequency, so no committed run covers an offset.
- A class's credit comes back through a control block of one channel, so its limit must cover the
  PHY flight both ways, the two dies' own 83 cycles and the report wait of its traffic
  (doc/integration.rst, Configuration). At the longest flight at which the link keeps full rate
  (38 cycles each way) the rule gives 145 cells with cells back to back and 159 with one idle after
  each cell, below the reset limit of 200; a lower limit costs that class's rate. The 83 cycles
  count the far die's path from its elastic FIFO to its framer from the plan's budget, not from the
  RTL, and the rule errs five cells on the safe side at the testbench's flight (85 against 80
  measured, run 32). A return direction with idles alone is not run, since the testbench loops the
  block back onto itself.
- `workload` now ends with about 3,200 quiet cycles of the credit-return check, and sign-off's power
  is averaged over the whole run, so release 1.6's figure (249.85 mW in run 35) reads 2.2 mW below
  run 34's 252.04 mW for the same layout and is not comparable with the earlier releases'.
- Both dies of a link must run release 1.6: an earlier release reads the `credit` field as the
  count of another class, some classes then stop at their limits and others take foreign counts,
  and nothing in the link detects the mix (design review, finding 40). No run covers a mixed link.
- Release 1.6 keeps the eight `report_class` registers of slot bits 2:1, which nothing reads now,
  in their scan chains (run 33), and release 1.5's `long_flight` checks of reports arriving behind
  newer ones on other channels now expect none, since a class is reported on one channel only.
- The message model has two classes, both on channel 0; a third class on channel 1 made it too
  large to finish, so no class of the model reads a second channel (run 32).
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
  run on release 1.5's and 1.6's RTL: they differ from the rule only on a report behind the stored count or
  beyond the cells numbered, which a class's own channel never gives inside the flight bound, so
  they are equivalent there and `make eco-rule-mutants` leaves them out on the eco2 copy (run 28).
- The `late_report` cases run inside `long_flight`, because sign-off takes at most twelve runs, and
  `long_flight`'s last case (also named `late_report_32` and `late_report_255`) now expects the
  one-channel rule, so `long_flight` fails on release 1.4's RTL by design.
- Release 1.4's second buffers at `sw_tx_ready`, `sw_rx_valid` and `sw_rx_class[2]` stay in series
  with release 1.3's; release 1.5 moved the seven gates that read those ports ahead of the buffers,
  so no ECO stage buffers them again. Release 1.6's ECO buffered no port.
- Eight mutants survive, each with its reason in [runs/09_mutant_survivors.rst](runs/09_mutant_survivors.rst).
- The memories' timing view is typical only, so every figure that depends on them is an estimate.
