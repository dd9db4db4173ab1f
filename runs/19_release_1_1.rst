Release 1.1 from a clean checkout
=================================

Release 1.1 comes from one run: ``make signoff`` in a fresh clone with an empty ``build/`` at
commit 2b71b1f, started with::

   make -j 2 signoff PNR_CPUS=0-7 PNR_THREADS=8 THREADS=8 TOP_THREADS=6

Synthesis, both layouts and the views ran first (the top's layout beside the partition's sign-off),
then each level's whole sign-off with ``--record``, then the project's own checks on the routed
netlists with sign-off's extraction and the hand-off constraints (``make routed-checks``). The
release bars (``signoff run --release``) then ran on both levels of the same build, each in a folder
of its own: the partition's as ``make signoff-release-chan THREADS=4`` beside the top's whole run,
the top's as ``make signoff-release-lichen TOP_THREADS=6`` once the figures that the run recorded
were committed (907320f, ``runs/signoff.csv`` only). Both levels' final DEFs and netlists came out
equal, line for line, to those of the same flow in the working build, laid out again there after
the ECO change below.

A first attempt
---------------

A first fresh clone at c5b7065 ran the same way. Its partition gave SIGNOFF PASS and then SIGNOFF
PASS with the release bars (28 checks, the record included). Its top failed one check::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 39 pins over; worst load_slew24262/A 0.3393 ns (at most 0.32), u_top_tx.u_read_xbar.data_valid[0]$_SDFF_PP0_/SE 0.3393 ns (at most 0.32)

A buffer of the scan enable's tree that repair had added at global route (``rebuffer448``, BUFx2)
drove 35 SE pins and two buffers, and its slew on the routed wires went past the limit; the layout's
own report of the ECO stage listed the same pins, and no repair ran after the routed wires were
extracted. Fix (8e375be): the ECO stage repairs slew on the extracted wires with a 10% margin (2
slew violations and 185 long wires: 108 cells resized, 158 buffers added). On the new layout the
electrical and slack checks passed alone (``--only electrical,slack``), and the release run was
started again from a fresh clone at 2b71b1f. The first attempt's top run was stopped after that
fail; its partition's release run is not counted for 1.1, since its commit differs.

Sign-off
--------

::

   SIGNOFF PASS chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lichen: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the release bars (each compared its figures with the record and passed it, 31 of 31)::

   SIGNOFF PASS chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lichen: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - chan
     - lichen
   * - Cells at synthesis
     - 23,679
     - 17,712
   * - Cells placed
     - 31,332
     - 43,252
   * - Die area (um2)
     - 8,552
     - 68,874
   * - Setup, func SS / FF (ps)
     - +83.7 / +236.9
     - +23.6 / +242.6
   * - Hold, func SS / FF (ps)
     - +34.5 / +11.3
     - +36.2 / +5.3
   * - Setup, shift SS (ns)
     - +4.76
     - +3.62
   * - Hold, shift SS / FF (ps)
     - +34.5 / +11.3
     - +6.7 / +1.4
   * - Power (mW)
     - 18.17
     - 262.5
   * - Static drop (%)
     - 0.343 (VDD), 0.287 (VSS)
     - 2.220 (VDD), 2.234 (VSS)
   * - Lines / branches covered (%)
     - 99.2 / 98.7
     - 99.6 / 99.0
   * - Mutants / control mutants caught (%)
     - 93.3 / 90.0
     - 90.0 / 95.0
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The top's worst static drop is at the reorder store's bank 4 on both rails (15.5 mV on VDD,
15.6 mV on VSS). The port band's worst points read 10.96 mV (1.57%) on VDD, at a filler at its west
end (0.70, 0.27 um), and 5.12 mV (0.73%) on VSS, read off sign-off's voltage file of this run.

The project's own checks
------------------------

``make routed-checks`` on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, mode ``func``
     - pass: setup +24.6 ps and hold +34.5 ps at SS, setup +246.9 ps and hold +5.3 ps at FF
   * - flat timing, mode ``shift``
     - setup +3.64 ns and hold +3.3 ps at SS pass; setup +4.76 ns passes at FF, hold -1.1 ps at
       FF fails (below)
   * - clock report
     - every target met at SS and FF; ``core_clk`` skew across the hierarchy 83.3 ps (SS) and
       58.6 ps (FF), the top's registers at 288.0 to 349.8 ps (SS)
   * - lane report
     - all 16 lanes pass at SS and FF; worst setup +192.3 ps (SS), worst hold +77.4 ps (FF)
   * - SLVT share
     - 2.1% partition, 8.0% top
   * - IR sum
     - 2.577% over both levels, against 3%
   * - four-state check
     - pass, 75 control output bits known over 899 samples
   * - scan shift
     - pass, 60 chains shift 64 bits each through 846 cycles

The lane report's worst receive setup fell from +222.3 ps (run 17) to +192.3 ps, 30 ps, with the
slower input buffers of the port band, and its worst hold rose from +66.3 to +77.4 ps.

The miss::

   FAIL flat shift ff hold  worst     -1.1 ps  from sw_tx_data[322] to u_top_tx.u_input.port_beat[333]$_DFF_P_ (test_clk)

Six ends miss, by 0.4 to 1.1 ps: four ``port_beat`` registers that take a switch-side input straight
from its pin, and two SE pins of the segmenter. Sign-off reads the first path at +1.4 ps. That path runs
inside the top only, and the two readings use the same extraction; what differs is the constraints:
sign-off counts each switch-side budget from the mean clock arrival at the registers, at each
corner, while the hand-off constraints, which the flat check reads, give it against one register
clock pin whose arrival is the mean at SS, so at FF the budget moves with that one pin. This is the
reading of the 2.5 ps between the two figures; the pin's FF arrival against the FF mean was not
measured. The top's ECO pads hold ends that miss 5 ps on its own extraction and constraints, and did
not pad these. The miss was seen after the release run had started, so the release runs ran with
an empty pending list; the row ``flat_timing`` was added afterwards. Next step: pad the switch-side
inputs and the scan enable's ends in mode ``shift`` at FF in the ECO with the hand-off constraints,
and run the release again.

Hand-off
--------

``make handoff`` on the same build, after the record was committed, wrote 24 files and the manifest
to ``build/handoff`` in 3.5 minutes. From the manifest::

   Commit 907320f, clean work tree, when the folder was made by make handoff.
   Sign-off runs:
     chan    build/signoff/chan, SIGNOFF PASS, report written 2026-12-21 08:25
     lichen  build/signoff/lichen, SIGNOFF PASS, report written 2026-12-21 09:18
   lichen.lef
     level lichen, abstract: abstract of lichen, 522.72 by 131.76 um, 2320 pins; VDD pin shapes on M9;
     metal obstructions on M1, M2, M3, M4, M5, M6, M7, M8
   lichen_SS.lib
     level lichen, timing: SS, 0.63 V, 100 C; modes func and shift: 4475 arcs under when: !test_mode,
     4588 under when: test_mode

The stand-alone constraints of both modes and levels read back with no warning and the same
constraints as the committed files. The top's GDS holds the partition's own cells under the prefix
``chan_``, 11 of them, each merged with its own layout.
