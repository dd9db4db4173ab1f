The top ECO's extraction against sign-off's parasitics
======================================================

The top's hold ECO (``flow/lichen/eco.tcl``, stage ``5_eco`` from ``5_route``) pads hold ends on
the router's own extraction, in modes ``func`` and ``shift`` at SS and FF in one session. Sign-off
extracts the final layout again with OpenROAD's extractor and the same rules file, one mode and
corner a session. In release 1.2 (run 20) sign-off read mode ``shift`` hold at FF at +0.4 ps on
``u_top_regs.held_wdata[11]`` to ``replay_timeout[11]``, an end that the ECO had left at 8 ps or
more. We timed run 20's final top in the router twice, set up exactly as the ECO, once on its own
extraction and once on sign-off's SPEF, and compared the 100 worst hold ends of each mode by
sign-off's parasitics. The finish stage only saves the ECO's database again, so ``6_final`` is the
layout that the ECO wrote (its DEF equals ``5_eco.def`` line for line) and the one that sign-off read.

The comparison is ``make eco-parasitics`` (``scripts/eco_parasitics.tcl``). It was run on run 20's
build (design at 312ea9c) with the scripts of this commit, the router on 4 threads::

   make eco-parasitics PD_DIR=<run 20>/pd SIGNOFF_DIR=<run 20>/signoff CHECKS=<scratch> TIMER_THREADS=4

It fails, as it should on this build::

   FAIL eco_parasitics func FF: our extraction 12.12 ps against sign-off's parasitics 9.54 ps at u_top_regs.held_address[14]$_DFFE_PP_/D (2.57 ps apart, limit 2.0)
   FAIL eco_parasitics shift FF: our extraction 2.38 ps against sign-off's parasitics 0.24 ps at u_top_regs.replay_timeout[11]$_SDFFE_PP0P_/D (2.14 ps apart, limit 2.0)
   FAIL eco_parasitics func SS: our extraction 43.35 ps against sign-off's parasitics 40.15 ps at u_top_regs.held_address[11]$_DFFE_PP_/D (3.20 ps apart, limit 2.0)
   FAIL eco_parasitics shift SS: our extraction 39.58 ps against sign-off's parasitics 37.07 ps at sw_rx_data[350] (2.52 ps apart, limit 2.0)

Figures
-------

The difference is our extraction's slack less that on sign-off's parasitics, both in the router
and in the ECO's session. A positive difference means that the ECO reads hold better than sign-off.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Difference, range (ps)
     - Mean (ps)
     - Median / 95th percentile of size (ps)
     - Ends over 2 ps
   * - func FF
     - +0.29 to +2.57
     - +1.53
     - 1.53 / 2.17
     - 10
   * - shift FF
     - -0.45 to +2.14
     - +1.07
     - 1.00 / 1.93
     - 2
   * - func SS
     - +0.04 to +3.20
     - +1.23
     - 1.20 / 2.34
     - 16
   * - shift SS
     - +0.04 to +2.52
     - +1.30
     - 1.42 / 1.91
     - 5

Over all ends the difference reaches +14 ps (func FF) to +50 ps (shift SS), on ends with ample
slack. The first rows at FF, with sign-off's own slack from its timing table:

.. list-table::
   :header-rows: 1

   * - End (mode)
     - Ours (ps)
     - Sign-off's parasitics (ps)
     - Sign-off (ps)
   * - ``u_top_regs.replay_timeout[11]`` D (shift)
     - 2.38
     - 0.24
     - 0.42
   * - ``u_top_tx.u_store.g_bank[7]`` macro ``wdata_in[42]`` (both)
     - 5.91
     - 5.37
     - 5.39
   * - ``u_top_tx.u_store.g_bank[0]`` macro ``wdata_in[61]`` (both)
     - 6.98
     - 5.75
     - 4.79
   * - ``phy_tx_data_0[50]`` (shift)
     - 6.70
     - 6.22
     - 46.35
   * - ``u_top_tx.u_segmenter.write_data[53]`` D (func)
     - 9.14
     - 7.01
     - 14.80
   * - ``sw_rx_data[350]`` (func)
     - 9.86
     - 7.84
     - 32.16

Causes
------

The end that sign-off read at +0.4 ps was missed mostly through the ECO's method, and only 2.1 ps of
it through the extraction. At ``5_route`` it stood at +2.84 ps, and the first round put
``eco_hold_82`` at its D pin, after which the session read +14.2 ps. ``repair_design``, which runs
after the rounds, then resized ``rebuffer9348`` to LVT and put ``load_slew30269`` ahead of
``max_length24995`` on the same data path. That took 11 ps off the path on the routed wires, while
the session, on wires extracted before the edits, read the end at +20.5 ps. The ECO's last report,
on the routed and extracted layout, printed hold +2.3 ps, and nothing acted on it. At the other
register ends under 30 ps, the routed layout on sign-off's parasitics read 0.6 ps less than the
session after the rounds at the median and at most 4.5 ps less. This end, at 13.9 ps less, stands
alone.

The router's extraction holds 8.8% more wire capacitance than sign-off's on the same layout and
rules file (111.7 pF against 102.7 pF over 46,970 nets, 12% more at the median net, about 0.04 fF
more on nets under 0.5 fF and 7 to 8% more on nets of 4 to 16 fF), with 1.4% less resistance. Data
paths are therefore slower, which reads hold better and setup worse. No setting brings it to
sign-off's, so this is the router's extractor against OpenROAD's:

.. list-table::
   :header-rows: 1

   * - Setting of the router's extraction
     - Capacitance against sign-off's
   * - as the ECO runs it (``-for_timing``, couplings grounded)
     - +8.8%
   * - couplings kept, or a threshold of 0.1 fF as sign-off's
     - +8.8% (same totals)
   * - older engine versions (``set_extraction_version``)
     - +8.0%
   * - context depth 5 and coupling reach 10 tracks, or high effort
     - +8.8%
   * - fill cells removed first
     - +8.2%
   * - nets at the partitions' pins alone
     - +6.8%

The remaining differences come from the timer and the session, on the same SPEF. At output ports
the budget counts from a register clock pin, and the router takes that pin's late clock arrival for
hold where sign-off takes its early one, so the router reads these ends 24 ps (func FF) to 40 ps
(shift FF) worse. Output ports are 81 of the worst 100 ends of func FF and 29 of shift FF. At the
other ends the router on sign-off's SPEF lies within -7.8 and +1.0 ps of sign-off's own report. An
OA332x1 arc on ``write_data[53]`` took 10.0 ps in the router and 17.5 ps in sign-off, again
pessimistic. Four scenes in one session, against one, moved the worst 100 ends by at most 1.3 ps
(three ``write_descriptor`` ends with 40 ps of slack moved by up to 5.3 ps). The top has no
generated or divided clock, so the corner mixing that the tool notes warn of does not arise, and
the ECO already reads the SPEF once for each scene. The register that the session picks for the port
budgets over both corners moved port ends by up to 1.3 ps.

Trials
------

Each trial ran a copy of ``eco.tcl`` on run 20's databases with the router on 4 threads. The
unchanged script reproduced run 20's ``5_eco.def`` line for line. Each result was extracted by
OpenROAD with the platform's rules and via resistances as sign-off extracts, which on run 20's
final DEF gave sign-off's SPEF line for line, and was timed in the router. Sign-off itself did not
run on the trials, and their builds are not kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Hold at FF, func / shift (ps)
     - ``replay_timeout[11]`` (ps)
     - Setup at SS, ours / sign-off's parasitics (ps)
   * - run 20 as built
     - 287
     - +5.37 / +0.24
     - +0.24
     - +11.2 / +16.0
   * - ``repair_design`` ahead of the rounds
     - 284
     - +5.35 / -11.97
     - -11.97
     - not read
   * - the unchanged ECO run again on run 20's ``5_eco``
     - 287 + 36
     - +5.37 / +5.37
     - +11.88
     - -5.1 / +16.0
   * - the ECO on run 20's final with sign-off's SPEF, as ``make eco-lichen`` runs it
     - 287 + 128
     - +5.37 / +5.37
     - +11.96
     - -5.9 / +15.8

With ``repair_design`` first, the session read the end at +9.4 ps after the repair and padded it
no more. In the last two trials our extraction reads a setup miss on
``u_top_rx.u_write_xbar.write_data[426]`` (-5.1 and -5.9 ps) that sign-off's parasitics read at
+16.4 and +15.8 ps. That path has 14 stages on long wires, each slower by the extra capacitance.

Fix
---

Both changes below were made after this record was written (commit 3c4c6eb). The ECO now writes each
routed state as DEF, has OpenROAD extract it as sign-off does (``flow/extract.tcl``), reads that file
for all four scenes, and checks its routed result again for up to three passes. ``make
eco-parasitics`` then compares the extraction that the ECO read last with sign-off's, and is part of
``make checks``. The release 1.3 record gives its figures.

The two changes as they were proposed:

1. After the last ``extract_parasitics`` of ``eco.tcl``, call ``hold_ends`` again with the same
   margins, and run the pass again from ``remove_fillers`` to ``detailed_route`` while it finds ends
   (two passes more at most). The ECO then judges its result on routed wires, after
   ``repair_design``. Run once more on run 20's layout, the unchanged script took mode ``shift``
   hold at FF from +0.24 to +5.37 ps on sign-off's parasitics with 36 more buffers, and left setup
   at SS at +16.0 ps. The mode ``shift`` margin went from 5 to 8 ps in run 20 for a miss at the
   same end, and could then go back to 5 ps.
2. Time that check on sign-off's parasitics. Our extraction is not within 2 ps of them on the
   worst 100 ends (2.57 ps at FF, 3.20 ps at SS), and it reads long setup paths up to 21 ps worse.
   The ECO's ``SPEF_DIR`` branch already reads one file for each scene. What it lacks is a SPEF of
   the stage it starts from. Since the router's extractor is what differs, that step would run in
   OpenROAD on the stage's DEF, with ``rcx_patterns.rules`` and the via resistances of the
   platform's ``setRC.tcl``. In our trials that gave sign-off's file, in 46 s on one core. Until
   then, the margins of 5, 8 and 10 ps cover our extraction's bias, which is at most 3.2 ps at the
   worst ends.

What was not checked
--------------------

Sign-off did not run on any trial layout. The loop of the first change was trialled as a second
run of the whole script, not as a loop inside it. The typical corner was not compared, and the
OA332x1 arc difference was not followed further. The check's bad case
(``make eco-parasitics-bad``, a load of 40 fF on ``phy_tx_data_0[50]`` in mode ``shift`` in our
session alone) failed as intended on run 20's build, 40.40 ps apart at that port. On run 24's build
that port no longer ranks among the 100 worst hold ends, and the case passed, so it became 2 fF more
on every net of the top in mode ``shift`` (``tests/cases/eco_parasitics_net_load.sdc``), which fails
on run 24's build at 103.87 ps apart (shift FF) and 187.37 ps apart (shift SS).
