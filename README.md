# Lichen-D2D

Lichen is the die-to-die cell link of a switch chiplet split across two dies. One instance takes
64-byte cells from the switch core over a 512-bit valid/ready port, sends them over sixteen
32 Gb/s lanes in four channel partitions (`chan`, placed four times), and delivers the cells that
arrive from the other die back to the switch core in order. Retransmission, reordering and
per-class credits live in the top (`lichen`), with two stores of nine 128x64 register-file macros.
The kit is ASAP7 and the core clock is 1.0 GHz.

![Routed block](doc/images/lichen_routed.png)

*The routed block of release 1.2 (run 20, 522.72 by 131.76 um): the four partitions on the port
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

The design is signed off as the specification defines it: one run (run 20, `make signoff` in a
fresh clone with an empty `build/` at commit 312ea9c) gave **SIGNOFF PASS** at both levels and every
one of the project's own scripts passed on its routed netlists.

That run rebuilt both levels to GDS and gave SIGNOFF PASS for the partition `chan` (27 checks) and
the top `lichen` (29 checks), and `make routed-checks` passed (flat timing in both modes at SS and
FF with the hand-off constraints, the clock report, the lane report, SLVT, the IR sum, the
four-state check and the scan shift simulation). After the figures it recorded were committed
(8b81d15), `make signoff-release` ran sign-off with the release bars (`signoff run --release`) on the
same build: SIGNOFF PASS for `chan` (28 checks) and for `lichen` (30 checks). `make handoff` built
every view of both levels from that build. The run is in
[runs/20_release_1_2.rst](runs/20_release_1_2.rst); [signoff/pending](signoff/pending) is empty.
RTL freeze stands (e57d3da).

| Target | Limit | Measured (run 20) | Where |
|---|---|---|---|
| Partition size | about 26,000 cells | 23,679 at synthesis, 31,332 placed (23,596 logic, 5,453 hold buffers, 1,246 repair buffers, 649 clock tree, 381 port buffers, 7 tie cells; plus 31,745 taps, decaps and fill) | `make cell-count` |
| Top's own size | about 19,000 cells | 17,712 at synthesis, 43,323 placed (17,675 logic, 19,060 repair buffers, 3,690 hold buffers, 1,071 port buffers, 546 clock tree, 2 restructured gates, 1,279 tie cells) | `make cell-count` |
| Whole block | about 123,000 placed cells | 168,651 placed (4 x 31,332 + 43,323), 112,428 at synthesis | `make cell-count` |
| `ELASTIC_DEPTH` | 3 to 6 | 6 | run 04 |
| Outline | near 4:1; chan at most 8,600 um2, lichen at most 69,000 um2 | die 522.72 by 131.76 um (68,874 um2); partition 121.824 by 70.2 um (8,552 um2) | sign-off goals |
| Setup and hold, partition | 0, both modes, SS and FF | func setup +83.7 ps (SS), hold +11.3 ps (FF); shift setup +4.76 ns, hold +11.3 ps | sign-off, chan |
| Setup and hold, top | 0, both modes, SS and FF | func setup +17.4 ps (SS), hold +4.8 ps (FF); shift setup +3.37 ns (SS), hold +25.0 ps (SS) and +0.4 ps (FF) | sign-off, lichen |
| Flat timing, whole block | 0, both modes, SS and FF | func: setup +16.4 ps, hold +30.5 ps (SS), +244.8 and +4.8 ps (FF); shift: setup +3.39 ns, hold +21.8 ps (SS), setup +4.64 ns, hold +0.4 ps (FF); with the hand-off constraints | `make checks` |
| Throughput, each direction | at most 1.165 cycles per cell | 1.1628 transmit, 1.1628 receive; single class 1.1623 | testbench `workload` |
| Acknowledgement loop | at most 17 cycles | 6 to 10 cycles (mean 6.5) | `make ack-loop`, b4d8e4a |
| `core_clk`, top registers and memories | at most 350 ps, skew 80 ps | 289.8 to 325.9 ps, skew 36.0 ps (SS); 198.7 to 227.8 ps (FF) | `make checks` |
| `core_clk`, partition registers from the port | at most 590 ps, skew 80 ps | latest 374.8 ps, skew 24.5 ps (SS); 252.3 ps (FF) | `make checks` |
| `core_clk` skew across the hierarchy | at most 100 ps | 84.9 ps at SS, 53.6 ps at FF | `make checks` |
| `rx_clk`, pin to capture flops | 60 to 160 ps; 15 ps a lane, 40 ps a partition | 133.7 to 138.9 ps (SS), 83.3 to 89.8 ps (FF); at most 5.1 ps a lane, 23.5 ps a partition | `make checks` |
| `tx_clk` | at most 350 ps, skew 80 ps | 148.1 ps, skew 4.1 ps (SS) | `make checks` |
| Lane capture, 16 lanes at SS and FF | every lane within its window | all 16 pass at SS and FF; worst setup +192.3 ps (SS), worst hold +77.4 ps (FF) | [doc/lane_report.rst](doc/lane_report.rst) |
| SLVT share | at most 25% per level | 2.1% partition, 7.5% top | `make checks` |
| Static IR drop | 0.5% partition, 2.5% top, 3% together | partition 0.343%; top 2.221% on VDD and 2.235% on VSS, both at the reorder store's bank 4 (the port band 1.57% and 0.73%); 2.578% together | sign-off; `make checks` |
| Power | no limit | partition 18.17 mW; whole block 262.6 mW at TT in the workload run | sign-off |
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

## Building and testing

The test command, which CI runs, is

    make ci

It checks the locked limits, runs the testbench on the RTL of both levels through the sign-off
command with coverage and mutants, synthesizes the partition, places it, holds the placement to
the floorplan and scan plan, checks the GDS merge on a small case (`make gds-merge-check`, which
must also refuse a partition merged as a plain library), proves the placed netlist equal to the
RTL, and runs the early sign-off of both levels. A clean clone of 312ea9c ran `.ci/run` with an empty HOME in 22.5 minutes
here (12 steps passed), at low priority beside two sign-off runs; a clean clone of 195860d took
11.5 minutes on an idle machine.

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
partition's hold buffers by stage and by the pin they pad), and `make abstract-bad` shows the top's
abstract refusing a block with a shape in a bus stripe.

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
  (312ea9c, run 20): SIGNOFF PASS for `chan` and `lichen`, every one of the project's scripts
  passing on that build, and SIGNOFF PASS for both with the release bars.
- The GDS merge: a partition's own cells keep their layouts under its name, and a name met twice
  with two layouts stops the merge (`make gds-merge-check`, in CI); sign-off's drc and lvs pass at
  the top.
- The port band's supply, fed from every M9 strap through an M8 pair and stubs between the pins:
  the top reads 2.221% and 2.235% at the memory row, 2.578% over both levels (run 20).
- Mode `shift` hold on the PHY inputs (a slower input buffer on every PHY input), and flat timing
  with the hand-off constraints in both modes at SS and FF (run 20: shift hold +0.4 ps at FF).
- The top's latest registers at 325.9 ps at SS, 24.1 ps inside their 350 ps and inside the 340 ps
  that release 1.2 aimed at, and the skew across the hierarchy at 84.9 ps (SS) and 53.6 ps (FF),
  inside the 90 ps aimed at (run 20), with every clock target met.
- The top's timing views hold both modes, and its abstract leaves the M7 bus stripes open and gives
  the M9 straps as supply pins (`make abstract-bad` shows its check refusing a shape in a stripe).
- `make handoff` on the build of run 20.

Open: nothing is on the pending list.

Known weaknesses, found by tests, probes or review:

- Hold margins at FF are small at sign-off: mode `shift` +0.4 ps on a path inside the register
  block (`held_wdata[11]` to `replay_timeout[11]`), which the ECO's own extraction read at 8 ps or
  more, and mode `func` +4.8 ps; flat timing with the hand-off constraints reads the same +0.4 ps.
  The ECO pads on its own extraction and does not read sign-off's.
- The tree step raises the early branches to its floor on placement estimates, which sign-off read
  up to about 11 ps earlier (no delay buffer) and 21 ps later (with one) in release 1.2's runs; the
  skew across the hierarchy (84.9 ps) has 5 ps to the 90 ps aimed at and 15 ps to its limit.
- The project's timing scripts do not stop on OpenSTA's warnings that a net of the extraction is not
  in the netlist: in a trial of release 1.2 a netlist with 42 renamed port nets read 336 such
  warnings and timed those nets without wires (runs/20_release_1_2.rst). Run 20's netlists give
  none.
- The top's hand-off constraints give the register port's 5 ns budgets against a register clock
  pin 45.4 ps before the mean arrival at SS (27.1 ps at FF) in run 20, where sign-off counts from
  the mean; flat timing with them passes (doc/integration.rst, Hand-off views).
- The partition places 5,453 hold buffers, 71% of them on scan links that cross leaves of its clock
  tree. Ordering its chains by leaf, as the top does, took them to 1,813 in a trial (run 18), which
  failed the electrical check on two scan input ports whose buffers the ordering script removes;
  that is not in this release.
- The router reports 94 spacing markers on M5 and M6 between the band's VDD stubs and stack
  landings and the partitions' abstract obstruction along their south edge; sign-off's drc on the
  merged GDS passes, so they are the abstract's margin, not the layout's.
- The top's repair adds 19,060 buffers in run 20, at placement, global route and the ECO (in run 17, 11,712 of
  its 18,303 fixed setup on the 512-bit paths across the strip), so the block places 37% more cells
  than the specification's estimate.
- The transmit lane FIFOs (depth 4) refill with about one cycle of margin per crossing: with an
  extra synchronizer stage and a core clock 1% slow, the lanes underrun in a block-level test.
- In `stale_blocks` the credit reports reach the credit manager up to 126 deliveries old, close to
  the 128 that the acceptance rule relies on; a longer PHY delay would break the rule.
- Eight mutants survive, each with its reason in [runs/09_mutant_survivors.rst](runs/09_mutant_survivors.rst).
- The memories' timing view is typical only, so every figure that depends on them is an estimate.
