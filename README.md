# Lichen-D2D

Lichen is the die-to-die cell link of a switch chiplet split across two dies. One instance takes
64-byte cells from the switch core over a 512-bit valid/ready port, sends them over sixteen
32 Gb/s lanes in four channel partitions (`chan`, placed four times), and delivers the cells that
arrive from the other die back to the switch core in order. Retransmission, reordering and
per-class credits live in the top (`lichen`), with two stores of nine 128x64 register-file macros.
The kit is ASAP7 and the core clock is 1.0 GHz.

![Routed block](doc/images/lichen_routed.png)

*The routed block of the release run (522.72 by 131.76 um): the four partitions on the port band
along the south edge, the top's strip with its 18 memories above them, the M8 and M9 straps and
the clock trunk, drawn from the final DEF by `flow/gds_picture.py`. The partition alone is in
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

The release run (run 17) rebuilt both levels from a clean checkout and ran the whole sign-off on
each. The partition `chan` is signed off: SIGNOFF PASS at commit e145a85, with its figures in
`runs/signoff.csv`. The top `lichen` is **not signed off**: SIGNOFF FAIL (24 checks pass; ir, drc, lvs and slack fail) at commit 637d6c7, with
the misses listed in [signoff/pending](signoff/pending) and below. So the block as a whole is not
signed off, and release 1.0 (tag `v1.0`) is made from this best routed database. How the run went, and why the
top was laid out again between the two levels' runs, is in
[runs/17_release.rst](runs/17_release.rst). RTL freeze was declared at e57d3da; one RTL change
followed, with its reason from a sign-off report (the reset synchronizer's test bypass, 99f8824).

| Target | Limit | Measured (run 17) | Where |
|---|---|---|---|
| Partition size | about 26,000 cells | 23,679 at synthesis, 31,332 placed (23,596 logic, 5,453 hold buffers, 1,246 repair buffers, 649 clock tree, 381 port buffers, 7 tie cells; plus 31,745 taps, decaps and fill) | `make cell-count` |
| Top's own size | about 19,000 cells | 17,712 at synthesis, 41,915 placed (17,532 logic, 18,303 repair buffers, 3,143 hold buffers, 1,067 port buffers, 1,279 tie cells) | `make cell-count` |
| Whole block | about 123,000 placed cells | 167,243 placed (4 x 31,332 + 41,915), 112,428 at synthesis | `make cell-count` |
| `ELASTIC_DEPTH` | 3 to 6 | 6 | run 04 |
| Outline | near 4:1; chan at most 8,600 um2, lichen at most 69,000 um2 | die 522.72 by 131.76 um (68,874 um2); partition 121.824 by 70.2 um (8,552 um2) | sign-off goals |
| Setup and hold, partition | 0, both modes, SS and FF | func setup +83.7 ps (SS), hold +11.3 ps (FF); shift setup +4.76 ns, hold +11.3 ps | sign-off, chan |
| Setup and hold, top | 0, both modes, SS and FF | func setup +59.1 ps (SS), hold +5.5 ps (FF); shift setup +3.08 ns (SS), hold -1.8 ps (SS, a miss on 2 of 19,655 ends) and +1.9 ps (FF) | sign-off, lichen |
| Flat timing, whole block | 0, both modes, SS and FF | func: setup +59.2 ps, hold +30.3 ps (SS), +258.1 and +5.5 ps (FF); shift: setup +3.10 ns (SS), hold -2.6 ps (SS), +2.6 ps (FF) | `make checks` |
| Throughput, each direction | at most 1.165 cycles per cell | 1.1628 transmit, 1.1628 receive; single class 1.1623 | testbench `workload` |
| Acknowledgement loop | at most 17 cycles | 6 to 10 cycles (mean 6.5) | `make ack-loop`, b4d8e4a |
| `core_clk`, top registers and memories | at most 350 ps, skew 80 ps | 271.2 to 325.8 ps, skew 54.7 ps (SS); 177.2 to 226.3 ps (FF) | `make checks` |
| `core_clk`, partition registers from the port | at most 590 ps, skew 80 ps | latest 371.8 ps, skew 24.5 ps (SS); 249.4 ps (FF) | `make checks` |
| `core_clk` skew across the hierarchy | at most 100 ps | 100.6 ps at SS (miss), 72.2 ps at FF | `make checks` |
| `rx_clk`, pin to capture flops | 60 to 160 ps; 15 ps a lane, 40 ps a partition | 133.7 to 138.9 ps (SS), 83.3 to 89.8 ps (FF); at most 5.1 ps a lane, 23.5 ps a partition | `make checks` |
| `tx_clk` | at most 350 ps, skew 80 ps | 148.1 ps, skew 4.1 ps (SS) | `make checks` |
| Lane capture, 16 lanes at SS and FF | every lane within its window | all 16 pass at SS and FF; worst setup +222.3 ps (SS), worst hold +66.3 ps (FF) | [doc/lane_report.rst](doc/lane_report.rst) |
| SLVT share | at most 25% per level | 2.1% partition, 6.8% top | `make checks` |
| Static IR drop | 0.5% partition, 2.5% top, 3% together | partition 0.343%; top 5.594% on VDD and 4.598% on VSS at the port band (miss); 5.94% together (miss) | sign-off; `make checks` |
| Scan shift | every chain | all 60 chains shift 64 bits through 846 cycles; four-state check passes (75 control outputs) | `make checks` |
| Coverage | 90% lines and branches | partition 99.2% and 98.7%; top 99.6% and 99.0% | sign-off |
| Mutants | 26 of 30, 14 of 20 control | partition 93.3% and 90.0%; top 90.0% and 95.0% | sign-off; [survivors](runs/09_mutant_survivors.rst) |

## Building and testing

The test command, which CI runs, is

    make ci

It checks the locked limits, runs the testbench on the RTL of both levels through the sign-off
command with coverage and mutants, synthesizes the partition, places it, holds the placement to
the floorplan and scan plan, proves the placed netlist equal to the RTL, and runs the early
sign-off of both levels. A clean clone of e145a85 took 31 minutes on four shared cores here; the
last landing's CI took 855 s.

Other targets: `make synth`, `make pd`, `make gds`, `make model` (protocol models, outside CI) and
`make signoff`, which rebuilds both levels to GDS from a clean checkout, runs the whole sign-off
on each (recording its figures in `runs/signoff.csv`) and then the project's own checks on the
routed netlists (`make routed-checks`). `make handoff` then builds the hand-off folder
(`build/handoff`): GDS, LEF, netlist, SPEF per extraction corner, Liberty per corner, stand-alone
SDC per mode and level, and the pin orders, with a manifest naming each file's commit and run.
`make lane-report-doc` writes [doc/lane_report.rst](doc/lane_report.rst) from the lane report.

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
- The partition through the whole sign-off from a clean checkout: SIGNOFF PASS.
- At the top: every PHY, clock and reset port buffered in the port band, trees for `cfg_clk` and
  `test_clk`, mode `shift` timed with the partition's merged views, the power grid's DRC markers
  and the memory row's drop, which runs 15 and 16 describe.
- The scan shift simulation on the routed netlists, once synthesis's own clock gates take
  `scan_en` (run 14).
- The clock report judged on the specification's targets at SS and FF, the lane report with its
  generated page, and the hand-off target with stand-alone constraints.

Open, each with its figure in [signoff/pending](signoff/pending):

- The top's static drop at the port band: 5.594% on VDD and 4.598% on VSS against 2.5%, so
  5.94% over both levels against 3%. The band under the partitions is fed only from the channels;
  the strip and the memory row are within their share (runs 15 and 17).
- 352 M4 via landings of the memories' own grid, at their south edge, are missing from the merged
  GDS, which fails sign-off's drc and lvs on the same item; the cause in the GDS merge is not found.
- Mode shift hold at SS: -1.8 ps at sign-off and -2.6 ps flat, on two PHY inputs of partition 1,
  which no hold repair at the top pads.
- `core_clk` skew across the hierarchy: 100.6 ps at SS against 100 ps.
- `signoff run --release` was not run on either level (the top's run has open items), and
  `make handoff` was not run on the release build; it built every view of both levels once on the
  layouts before the release run (24 files and the manifest).

Known weaknesses, found by tests, probes or review:

- The port band's supply: the band is fed from the channels only, 122 um apart, and its drop is
  what keeps the top over its IR share; feeding it from the partitions' own grid through supply
  pins on their south edge is the next step and is not built.
- Mode shift hold across the partitions' PHY inputs has no margin at SS (the flat figure above),
  and the partitions' hold window in shift is only about 30 ps wide at FF.
- The top's repair adds 18,303 buffers at placement and global route (11,712 of them to fix setup
  on the 512-bit paths across the strip), so the block places 36% more cells than the
  specification's estimate.
- The top's own timing views carry mode `func` only, and its abstract covers M1 to M9 over the
  whole block, the fabric's M7 stripes included.
- The transmit lane FIFOs (depth 4) refill with about one cycle of margin per crossing: with an
  extra synchronizer stage and a core clock 1% slow, the lanes underrun in a block-level test.
- In `stale_blocks` the credit reports reach the credit manager up to 126 deliveries old, close to
  the 128 that the acceptance rule relies on; a longer PHY delay would break the rule.
- Eight mutants survive, each with its reason in [runs/09_mutant_survivors.rst](runs/09_mutant_survivors.rst).
- The memories' timing view is typical only, so every figure that depends on them is an estimate.
