# Lichen-D2D

Lichen is the die-to-die cell link of a switch chiplet split across two dies. One instance takes
64-byte cells from the switch core over a 512-bit valid/ready port, sends them over sixteen
32 Gb/s lanes in four channel partitions (`chan`, placed four times), and delivers the cells that
arrive from the other die back to the switch core in order. Retransmission, reordering and
per-class credits live in the top (`lichen`), with two stores of nine 128x64 register-file macros.
The kit is ASAP7 and the core clock is 1.0 GHz.

![Routed block](doc/images/lichen_routed.png)

*The routed block (522.7 by 130.7 um): the four partitions along the south edge and the top's strip
with its 18 memories above them, metal layers only, drawn from the GDS by `flow/gds_picture.py`
(run 12). The partition alone is in [doc/images/chan_routed.png](doc/images/chan_routed.png).*

The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst). The design review is kept in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst), the floorplan and power grid in
[doc/floorplan.rst](doc/floorplan.rst) and [doc/power.rst](doc/power.rst). The runs that decided
something are in [runs/](runs/).

## Status

Both levels are synthesized, placed, routed and streamed to GDS at 1.0 GHz, and the sign-off
command has run whole on each. The partition `chan` is signed off: its whole run gives
SIGNOFF PASS (run 11). The top `lichen` passes mode `func`
timing at every corner and 20 other checks, and misses the rest listed in
[signoff/pending](signoff/pending) (run 12); so the block as a whole is not signed off. RTL freeze
was declared at commit e57d3da, the last change of the RTL; a later RTL change needs a reason from
a report, a review or a failing test. Figures come from the runs in [runs/](runs/) at the commit
each names.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Partition size | about 26,000 cells (bar 52,000) | 23,785 cells at synthesis, 31,479 placed | run 11, 636a004 |
| Top's own size | about 19,000 cells (bar 38,000) | 18,168 cells at synthesis | run 04 |
| `ELASTIC_DEPTH` | 3 to 6 | 6 (two blocks of lane skew; nearest 26,000 cells) | run 04 |
| Die | near 4:1 | 522.72 by 130.68 um (4.0:1), die_area_um2 68,309; partition 122.256 by 70.2 um (8,582 um2) | [doc/floorplan.rst](doc/floorplan.rst) |
| Setup at SS, placed partition | at least -50 ps | +45.7 ps | run 05 |
| Setup and hold, partition, sign-off | 0 ps, both modes, SS and FF | setup +108 ps (func SS), +4.50 ns (shift); hold +12.2 ps | run 11 |
| Setup and hold, top, sign-off | 0 ps, both modes | func passes at SS, TT and FF; shift misses (setup -4.95 ns, hold -0.66 ns) | run 12 |
| Flat timing of the whole block | 0 ps | func: setup +25.1 ps, hold +25.2 ps (SS), +220.5 and +4.6 ps (FF); shift: hold -686 ps (SS) | run 13 |
| Throughput, each direction | at most 1.165 cycles per cell | 1.1628 transmit, 1.1628 receive | testbench `workload` |
| Acknowledgement loop | at most 17 cycles | 6 to 10 cycles (mean 6.5) | `make ack-loop`, b4d8e4a |
| `core_clk`, partition pin to latest flop | 250 ps (plan) | 206 ps at SS | run 13 |
| `core_clk`, top flops and memories | 270 to 350 ps | 267.6 to 343.3 ps at SS, skew 75.7 ps | run 13 |
| `core_clk`, partition flops from the port | at most 590 ps | 360 to 365 ps | run 13 |
| `core_clk` skew across the hierarchy | at most 100 ps | 97.5 ps | run 13 |
| `rx_clk`, pin to capture flops | 60 to 160 ps; 15 ps a lane, 40 ps a partition | 141 to 148 ps at SS; at most 6.3 ps a lane, 17.3 ps a partition | run 13 |
| Lane capture, 16 lanes at SS and FF | every lane meets its window | all 16 pass; worst setup +270.1 ps, hold +52.9 ps | run 13 |
| SLVT share | at most 25% per level | 1.5% partition, 8.7% top | run 13 |
| Static IR drop | 0.5% partition, 2.5% top, 3% together | 0.313% partition; 16.3% (VDD) and 5.8% (VSS) at the top, so 16.6% together | runs 11 and 12 |
| Coverage | 90% lines and branches | 99.6% and 98.7% (top), 99.2% and 98.3% (partition) | CI, 84051bb |
| Mutants | 26 of 30, 14 of 20 control | 27 and 19 (top), 28 and 18 (partition) | CI; [survivors](runs/09_mutant_survivors.rst) |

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
- Constraints for modes `func` and `shift` at both levels.
- Synthesis, placement and the floorplan and scan-plan check of the partition in CI, with its placed
  netlist proved equal to the RTL.
- The partition through sign-off: SIGNOFF PASS, with its figures in `runs/signoff.csv`.
- Both levels routed with no router violations, with GDS and views; the lane report, the clock
  report and flat timing in mode `func` on the routed levels.

Open, each with its figure in [signoff/pending](signoff/pending):

- The top's sign-off: the PHY ports join the partition pins with no wire or buffer, the
  register block's clock and `test_clk` have no proper tree, the partition's timing views lack
  mode `shift`, the top's power grid breaks three metal rules, and its static drop is 16.3% at
  259 mW against 2.5%. The fixes were tried on a copy
  (run 12) and need the partition's abstract and views to change first.
- Mode `shift` across the hierarchy (flat hold -686 ps at SS), the scan shift simulation of the
  routed netlists (25 of 60 chains lose their first bit), the top's static drop and the sum of
  both levels' drops, and the top's earliest registers 2.4 ps before the 270 ps floor.

Known weaknesses, found by tests, probes or review:

- The transmit lane FIFOs (depth 4) refill with about one cycle of margin per crossing: with an
  extra synchronizer stage and a core clock 1% slow, the lanes underrun in a block-level test.
- In `stale_blocks` the credit reports reach the credit manager up to 126 deliveries old, close to
  the 128 that the acceptance rule relies on; a longer PHY delay would break the rule.
- Eight mutants survive, each with its reason in [runs/09_mutant_survivors.rst](runs/09_mutant_survivors.rst).
- The memories' timing view is typical only, so every figure that depends on them is an estimate.
