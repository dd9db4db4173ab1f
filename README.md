# Lichen-D2D

Lichen is the die-to-die cell link of a switch chiplet split across two dies. One instance takes
64-byte cells from the switch core over a 512-bit valid/ready port, sends them over sixteen
32 Gb/s lanes in four channel partitions (`chan`, placed four times), and delivers the cells that
arrive from the other die back to the switch core in order. Retransmission, reordering and
per-class credits live in the top (`lichen`), with two stores of nine 128x64 register-file macros.
The kit is ASAP7 and the core clock is 1.0 GHz.

![Routed partition](doc/images/chan_routed.png)

*The routed partition `chan` (122.7 by 70.7 um), metal layers only, drawn from its GDS by
`flow/gds_picture.py` (run 05's netlist).*

The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst). The design review is kept in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst), the floorplan and power grid in
[doc/floorplan.rst](doc/floorplan.rst) and [doc/power.rst](doc/power.rst). The runs that decided
something are in [runs/](runs/).

## Status

This is a first implementation: both levels are synthesized and placed at 1.0 GHz, the partition
runs to GDS, and the top routes globally without overflow but not yet in detail. Nothing is
signed off. Figures below come from the runs in [runs/](runs/) at the commit each names; each
open item is in [signoff/pending](signoff/pending).

| Target | Limit | Measured | Where |
|---|---|---|---|
| Partition size | about 26,000 cells (bar 52,000) | 24,180 cells at synthesis, 4,381 um2 | run 04, 94c7a2d |
| Top's own size | about 19,000 cells (bar 38,000) | 18,168 cells at synthesis | run 04, 94c7a2d |
| `ELASTIC_DEPTH` | 3 to 6 | 6 (two blocks of lane skew; nearest 26,000 cells) | run 04 |
| Setup at SS, placed partition | WNS at least -50 ps at placement | +45.7 ps, TNS 0 | run 05, 679b652 |
| Setup and hold at SS and FF, partition routed | 0 ps | +109.3 ps setup, +13.4 ps hold (layout tool's timer) | run 05 |
| Setup and hold, top | 0 ps | +5.5 ps setup, +11.9 ps hold at global route; detailed route not clean | run 07, ff3e2f9 |
| Sign-off timing, both modes, extracted | 0 ps | not run yet | |
| Throughput, transmit | at most 1.165 cycles per cell | 1.1628 | testbench `workload`, f081639 |
| Throughput, receive | at most 1.165 cycles per cell | 1.1628 | testbench `workload`, f081639 |
| Acknowledgement loop | at most 17 cycles | 6 to 10 cycles (mean 6.5) | `make ack-loop`, b4d8e4a |
| `core_clk` insertion, partition pin to flops | 250 ps (plan) | 218 ps at SS | run 03 |
| `core_clk` insertion, top flops | 270 to 350 ps (plan) | up to 470 ps | run 07 |
| `rx_clk` insertion, pin to capture flops | 60 to 160 ps, skew 15 ps per lane | 132 to 140 ps at SS, 82 to 90 ps at FF, 3 ps per lane | run 03 |
| `tx_clk` insertion | at most 350 ps | 117 to 148 ps at SS | run 03 |
| SLVT share | at most 25% per level | 1.7% partition, 4.0% top at synthesis | run 04 |
| Static IR drop | 0.5% partition, 2.5% top, 3% together | 0.17% and about 1.8% by hand calculation; not run | [doc/power.rst](doc/power.rst) |
| Per-lane capture slack and `rx_clk` spread | every lane meets its budget | not run yet (script in place) | |
| Coverage | 90% lines and branches | 99.6% lines, 98.7% branches (top); 99.2%, 98.3% (partition) | CI, 84051bb |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30 and 19 of 20 (top); 28 of 30 and 18 of 20 (partition) | CI, 84051bb; [survivors](runs/09_mutant_survivors.rst) |

## Building and testing

The test command, which CI runs, is

    make ci

It checks the locked limits, runs the testbench on the RTL of both levels through the sign-off
command, synthesizes the partition, places it, holds the placement to the floorplan and scan plan,
proves the placed netlist equal to the RTL, and runs the early sign-off of both levels. Other
targets: `make synth`, `make pd`, `make gds`, `make checks` (the project's own checks),
`make model` (protocol models, outside CI) and `make signoff` (every level to GDS and the whole
sign-off, outside CI).

Required tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level
off), OpenROAD and OpenSTA, KLayout, Verilator, rumur, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs
each step. `build/` holds every result and is never committed.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and design review, with the protocol models run and
  their counterexamples in the testbench.
- Full-size RTL of both levels, passing all twelve testbench runs, coverage and mutants in CI;
  elastic FIFO unit test at depths 3 to 6; acknowledgement-loop probe.
- Constraints for modes `func` and `shift` at both levels, passing the early sign-off.
- Synthesis, placement and the floorplan and scan-plan check of the partition in CI, with its placed
  netlist proved equal to the RTL.
- Both levels routed with no router violations; the partition's GDS and views.

Open (each with its figure in [signoff/pending](signoff/pending) once a whole sign-off has run):

- Whole sign-off of both levels; neither level is signed off.
- The top's clock: the partition pins are reached at about 210 ps against about 120, so partition
  flops land about 150 ps after the earliest top flops (limit 100).
- Hold in mode `shift`, the partition's static IR drop, and the other misses of the first partition
  sign-off (run 10).
- Flat timing of the whole block, the clock report across the hierarchy, the lane report and the IR
  sum have scripts but no routed result yet.

Known weaknesses, found by tests, probes or review:

- The transmit lane FIFOs (depth 4) refill with about one cycle of margin per crossing: with an
  extra synchronizer stage and a core clock 1% slow, the lanes underrun in a block-level test.
- In `stale_blocks` the credit reports reach the credit manager up to 126 deliveries old, close to
  the 128 that the acceptance rule relies on; a longer PHY delay would break the rule.
- Eight mutants survive, each with its reason in [runs/09_mutant_survivors.rst](runs/09_mutant_survivors.rst).
- The memories' timing view is typical only, so every figure that depends on them is an estimate.
