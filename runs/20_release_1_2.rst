Release 1.2: hold with the hand-off constraints, and margin on the top's clock
==============================================================================

Release 1.1 (run 19) gave SIGNOFF PASS at both levels, but one of the project's own checks missed
on that run: flat timing in mode ``shift`` at FF, with the hand-off constraints, read hold -1.1 ps
on six ends of the top. Its top registers also stood at 349.8 ps from the port at SS, 0.2 ps inside
their 350 ps target. This record gives the causes, the trials on copies of run 19's top, two fresh
runs that passed and what the second round of trials changed after them, and the release run.

Causes
------

Hold with the hand-off constraints. The committed constraints count the switch-side budgets from
the mean clock arrival at the top's registers, which sign-off takes at each corner in a session of
its own. The hand-off constraints write that out as one register clock pin, which up to 1.1 was
chosen at SS alone. In mode ``shift`` the pin of run 19 arrived at 546.9 ps against a mean of
546.8 ps at SS, and at 375.9 ps against 378.8 ps at FF (the resolve step of the new hand-off
constraints on run 19's build). At FF the hand-off budget therefore started 2.9 ps early, and flat
timing read the same path 2.5 ps worse than sign-off did (-1.1 against +1.4 ps). The top's ECO
padded ends with less than 5 ps of hold on its own extraction, which read these ends some 4 ps
better than sign-off, and so left them alone.

The top's latest registers. Run 19's sign-off extraction puts the trunk's tap outputs at 244 to
259 ps and the trees below them at 65 to 89 ps, so that the taps' mean arrivals lie between 313.0
and 347.2 ps; but the two latest sinks were behind copies of the switch-side clock gates (349.8 ps),
whose clock pins came at 248.9 ps and whose RVT drive-1 gate took some 48 ps from clock to gated
clock. A delay buffer (BUFx3) ahead of the trunk's root, added in run 18 for the skew across the
hierarchy, moved every top sink about 19 ps later. The top's earliest sinks were the branches
clocked early on purpose: the input port registers' branches (288.0 ps), small gate copies
(289.6 ps) and the register files (292.8 ps).

Trials
------

Each trial took the partition of run 19 and the top's placed database of run 19 (``3_place.odb``),
ran the top's clock tree, routing, ECO and finish stages with the router on 8 threads, and then
sign-off's parasitics, slack, clocks and electrical checks alone (``signoff run --only``, in a
folder of its own), the hand-off constraints' resolve step, flat timing in both modes at SS and FF,
and the clock report. The trials' builds are not kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - trunk delay buffer removed; every deliberately early branch brought to within 9 ps of a floor
       of 293 ps by delay buffers ahead of its root, on placement estimates; gate copies as before
     - sign-off slack FAIL, below; clocks PASS; top latest 335.9 ps, earliest 287.2 ps (SS)
   * - 2
     - trial 1's tree; the ECO pads input and output port paths to 10 ps, runs up to eight rounds,
       and keeps a test delay buffer at a partition's window only where it helps
     - sign-off parasitics, slack (39 of 39 scenes), clocks and electrical PASS; setup +13.8 ps,
       hold +2.5 ps; flat timing passes in both modes at SS and FF (shift FF hold +5.1 ps); top
       287.2 to 335.9 ps, skew across the hierarchy 87.2 ps (SS), 58.5 ps (FF)
   * - 3
     - trial 2 with the gate copies as ICGx2 SL cells
     - all four sign-off checks PASS (setup +21.7 ps, hold +2.6 ps); flat timing passes (shift FF
       hold +2.5 ps); top latest 328.8 ps, earliest 279.9 ps (SS), skew across the hierarchy
       92.8 ps (SS), 54.3 ps (FF)
   * - 4
     - trial 3 with a one-sided floor of 291 ps (every branch earlier than it gets buffers)
     - not finished: the machine stopped during the trial; the first fresh run below has its
       settings

Trial 1's slack failures, as noted from sign-off's report at the time (abridged; the report is not
kept)::

   shift SS hold -7.9 ps  phy_rx_data_1[16] to u_chan_1 (19 ends)
   shift FF hold -2.4 ps  core_rst_n to u_core_reset_sync.stage_1

The first came from the ECO's balancing of the test windows at the partitions: it added a test
delay buffer on ``u_chan_1``'s test clock pin, which helped hold out of the partition and cost more
than that on hold into it (from +24.5 to -3.6 ps on the layout's own extraction). The second was an
input port end that three ECO rounds left short. Trial 2 keeps a window change only where it raises the worse of the two holds,
runs up to eight rounds, and pads paths from input ports and to output ports to 10 ps, since their
budgets count from the mean arrival at each corner in sign-off and the layout's own extraction had
read such ends up to 4 ps better than sign-off in run 19.

In trial 3 the latest sinks were the trees of the taps 3_0 and 3_5 (328.8 ps) and no longer a gate
copy. Its earliest sink was the first input port registers' branch, ``clock_port_0`` (279.9 ps at
sign-off), which the step had estimated at 286 ps and, within 9 ps of the floor, left without a
buffer. Sign-off read the branches' earliest sinks 6.7 ps earlier to 20.9 ps later than the tree
step's placement estimate, the later ones where a buffer had gone in. The release takes a
one-sided floor (291 ps: the partitions' latest register in run 19, 371.3 ps, less 90 ps, with
10 ps for the routed wires), so that no branch is left under it.

A first fresh run
-----------------

``make signoff`` in a fresh clone with an empty ``build/`` at c63a2bf (trial 4's settings, and the
hand-off constraints' pin chosen with SS and FF loaded) gave SIGNOFF PASS for ``chan`` (27 checks)
and ``lichen`` (29 checks), and then stopped in ``make routed-checks`` before any check ran::

   handoff: FAIL lichen_func.sdc: its constraints differ from those of the committed file
   handoff: FAIL lichen_shift.sdc: its constraints differ from those of the committed file

With SS and FF loaded, the session that resolves the hand-off constraints wrote the register files'
derates twice, once for each corner's library of that name, and the check session, with one corner,
wrote them once. Fix (0465c3e): the resolving session's copy drops a command equal to an earlier one;
on this run's files it then equals the check session's copy line for line in both modes. With that
script, ``make routed-checks`` on the same build passed every check: flat timing in both modes at SS
and FF (shift FF hold +4.1 ps), the clock report, the lane report, SLVT, the IR sum, the four-state
check and the scan shift. The clock report read the top's registers at 282.2 to 323.4 ps (the
latest 26.6 ps inside 350 ps), but the skew across the hierarchy at 96.2 ps at SS (56.8 ps at FF),
within 100 ps and over the 90 ps aimed at:

- the partition pins came at 157.7 to 159.6 ps, 5 to 6.5 ps later than in run 19: the partition
  branch is unchanged, but with the delay buffer gone the select drove the trunk root's BUFx24
  (2.35 fF of input) where it had driven the BUFx3 (0.63 fF);
- the top's earliest registers, ``u_top_rx.u_delivery.skid_data`` behind the skid gate's copy 50,
  came at 282.2 ps, 10.8 ps before the 293.0 ps that the tree step had estimated for that branch,
  which it therefore left without a delay buffer.

A second fresh clone at 0465c3e (the same design, with the fixed script) was started at once, to
stand as the release if no better fix was found. Its ``make signoff`` passed whole: SIGNOFF PASS for
``chan`` (27 checks) and ``lichen`` (29 checks), and every check of ``make routed-checks``, with the
same figures as the first run (its final DEFs and sign-off figures are the same). It is a signed-off
run of the design at 0465c3e, with the skew across the hierarchy at 96.2 ps; the trials below
replaced it as the release.

Trials on the first run's placement
-----------------------------------

Each took the first run's partition and top placement and ran the top from the clock tree to the
finish stage as before. Trials 6 and 7 then ran sign-off's parasitics, slack and electrical checks
alone (not its clocks check), the hand-off constraints' resolve step and the clock report, and
trial 7 flat timing in both modes at SS and FF. The builds are not kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 5
     - floor 298 ps
     - 168 delay buffers on 76 branches; at global route a register file's clock pin came at
       397.4 ps and setup read -130.7 ps, -23.2 ps after the ECO (the layout's own timer, 862 hold
       buffers); stopped before sign-off
   * - 6
     - floor 291 ps, the trunk's root a BUFx10 (1.20 fF of input)
     - clock report: partition pins 150.2 to 156.4 ps, top 290.0 to 325.9 ps, skew across the
       hierarchy 84.9 ps (SS), 53.6 ps (FF); sign-off slack FAIL, below; the written netlist held 42
       assigns to output ports
   * - 7
     - trial 6, with mode ``shift`` padded to 8 ps in the ECO and an output port keeping its net
       when padded
     - sign-off parasitics, slack and electrical PASS (setup +17.4 ps, hold +0.4 ps); flat timing
       passes in both modes at SS and FF (shift FF hold +0.4 ps); clock report as trial 6 (top
       289.8 to 325.9 ps, skew across the hierarchy 84.9 ps at SS)

Trial 6's slack failure::

   fail hold/shift/FF: -0.001036 ns (at least 0), u_top_regs.held_wdata[11]$_DFFE_PP_/QN to u_top_regs.replay_timeout[11]$_SDFFE_PP0P_/D; 1 of 19653 endpoints miss

The ECO had left that path at 5 ps or more on its own extraction. Trial 7 pads mode ``shift`` to
8 ps; its layout has a hold buffer at that D pin, and sign-off reads the path at +0.4 ps. In trial 6 the ECO had also
padded ends at output ports, moving each port to the buffer's new net; the netlist writer then kept
the old net under another name with an assign to the port, and OpenSTA reading that netlist with
sign-off's extraction warned 336 times that nets of the extraction were not connected, so those
nets had no wires in the project's own timing. Trial 7 moves the cells to the new net instead, and
its netlist has no assign. The project's timing scripts do not stop on such warnings; this is listed
as a weakness in the README.

The release run
---------------

Release 1.2 comes from one run: ``make signoff`` in a fresh clone with an empty ``build/`` at commit
312ea9c (trial 7's settings), started with::

   make -j 2 signoff PNR_CPUS=0-7 PNR_THREADS=8 THREADS=8 TOP_THREADS=6

The top's final DEF came out equal, byte for byte, to trial 7's, and the partition's to those of
both earlier fresh runs. The whole run took 2 hours 11 minutes beside the second fresh run and the
trials. Its figures were committed as 8b81d15 (``runs/signoff.csv`` only), and the release bars
then ran on the same build: the partition's as ``make signoff-release-chan THREADS=4`` while the
top's sign-off was still running (the partition's figures were those already committed), the top's
as ``make signoff-release-lichen TOP_THREADS=6`` after 8b81d15. The pending list in that commit
still held release 1.1's ``flat_timing`` row, a row of the project's own that sign-off does not
read; it is emptied with this record.

Sign-off::

   SIGNOFF PASS chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lichen: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the release bars (each compared its figures with the record and passed it, 31 of 31)::

   SIGNOFF PASS chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lichen: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - chan
     - lichen, run 19
     - lichen, run 20
   * - Cells placed
     - 31,332
     - 43,252
     - 43,323
   * - Setup, func SS / FF (ps)
     - +83.7 / +236.9
     - +23.6 / +242.6
     - +17.4 / +244.7
   * - Hold, func SS / FF (ps)
     - +34.5 / +11.3
     - +36.2 / +5.3
     - +30.5 / +4.8
   * - Setup, shift SS (ns)
     - +4.76
     - +3.62
     - +3.37
   * - Hold, shift SS / FF (ps)
     - +34.5 / +11.3
     - +6.7 / +1.4
     - +25.0 / +0.4
   * - Power (mW)
     - 18.17
     - 262.5
     - 262.6
   * - Static drop (%)
     - 0.343 (VDD), 0.287 (VSS)
     - 2.220 (VDD), 2.234 (VSS)
     - 2.221 (VDD), 2.235 (VSS)
   * - Lines / branches covered (%)
     - 99.2 / 98.7
     - 99.6 / 99.0
     - 99.6 / 99.0
   * - Mutants / control mutants caught (%)
     - 93.3 / 90.0
     - 90.0 / 95.0
     - 90.0 / 95.0

The partition is the same layout as in run 19, with the same figures.

The project's own checks
------------------------

``make routed-checks`` in the same run, with sign-off's extraction and the hand-off constraints:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, mode ``func``
     - pass: setup +16.4 ps and hold +30.5 ps at SS, setup +244.8 ps and hold +4.8 ps at FF
   * - flat timing, mode ``shift``
     - pass: setup +3.39 ns and hold +21.8 ps at SS, setup +4.64 ns and hold +0.4 ps at FF
       (``u_top_regs.held_wdata[11]`` to ``replay_timeout[11]``)
   * - clock report
     - every target met at SS and FF; the top's registers and memories at 289.8 to 325.9 ps (SS)
       and 198.7 to 227.8 ps (FF), the partitions' latest at 374.8 ps (SS), the skew across the
       hierarchy 84.9 ps (SS) and 53.6 ps (FF)
   * - lane report
     - all 16 lanes pass at SS and FF; worst setup +192.3 ps (SS), worst hold +77.4 ps (FF)
   * - SLVT share
     - 2.1% partition, 7.5% top
   * - IR sum
     - 2.578% over both levels, against 3%
   * - four-state check
     - pass, 75 control output bits known over 899 samples
   * - scan shift
     - pass, 60 chains shift 64 bits each through 846 cycles

Against run 19: the top's latest registers went from 349.8 to 325.9 ps at SS, flat shift hold at
FF from -1.1 to +0.4 ps with the hand-off constraints, and the skew across the hierarchy from 83.3
to 84.9 ps at SS. The top's own clock tree holds 546 cells, 150 of them the branches' delay
buffers, and its ECO added 287 hold buffers. The router again left 94 spacing markers between the
band's stubs and the partitions' abstract (see the README's weaknesses); sign-off's drc passes.

Hand-off
--------

``make handoff`` on the same build at 8b81d15 wrote 24 files and the manifest to ``build/handoff``
in 6 minutes. From the manifest::

   Commit 8b81d15, clean work tree, when the folder was made by make handoff.
   Sign-off runs:
     chan    build/signoff/chan, SIGNOFF PASS, report written 2026-12-21 15:56
     lichen  build/signoff/lichen, SIGNOFF PASS, report written 2026-12-21 17:07

The stand-alone constraints of both modes and levels read back with no warning and the same
constraints as the committed files. ``make lane-report-doc`` and ``make layout-pictures`` then
wrote ``doc/lane_report.rst`` and the top's picture from the same build.
