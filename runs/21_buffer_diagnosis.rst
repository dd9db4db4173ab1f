Buffers and tie cells of release 1.2
====================================

The placed block of release 1.2 (run 20, design at 312ea9c) holds 168,651 cells, 37% more than
the specification's estimate of about 123,000. Most of the difference is at the top. Of its
43,323 cells only 17,675 are logic from synthesis. The rest are 19,060 repair buffers, 3,690 hold
buffers, 1,279 tie cells, 1,071 port buffers, 546 clock tree cells and 2 restructured gates. Each
partition adds 5,453 hold buffers and 1,246 repair buffers to its 23,596 cells of logic. In the
power grid page (Power by class) the top's repair buffers take 11.65 mW, more than its logic from
synthesis. This record takes the release build apart stage by stage to find which command added
these cells, on which paths they stand and what they fixed. No fix was tried.

The top is 522.72 by 131.76 um. The four partitions stand along the south edge up to 71.28 um, and
the strip above them holds the nine retransmit banks west of the centre (x = 30 to 210 um, with the
descriptor bank at 239 um) and the nine reorder banks east of it (276 to 493 um). Every bank talks
to all four partitions through its crossbar, so a partition pin can be more than 400 um from a bank
that it reads or writes.

How it was measured
-------------------

``scripts/buffer_report.py`` reads the stage DEFs of one level and its routed final DEF. A buffer
is counted at the first stage whose DEF holds it, and the command that added it follows from its
name and stage. It then traces every buffer tree in the final netlist, that is, the repair, hold and
port buffers between one driver and its loads, and gives each tree a path class by the units that
its start and its ends belong to. Where the driver or a load is a gate with no module name (the
synthesized netlist is flat, and only registers keep their RTL names), the script follows the gates
back or forward to the registers, memories, partition pins and ports that they connect. Each tree
is measured by the HPWL of its driver and loads without the buffers, and by the routed length of
its nets on each layer. On the release build::

   python3 scripts/buffer_report.py --label "run 20" \
     --stage 2_pdn build/pd/lichen/2_pdn.def --stage 3_place build/pd/lichen/3_place.def \
     --stage 4_cts build/pd/lichen/4_cts.def --stage 5_route build/pd/lichen/5_route.def \
     --stage 5_eco build/pd/lichen/5_eco.def --final build/pd/lichen/6_final.def \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
     --lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef --lef build/pd/chan/chan.lef \
     --wire-values $FLOW_HOME/platforms/asap7/setRC.tcl --picture doc/images/top_buffers_run20.png

The partition's run takes its own stage DEFs (without ``5_eco``) and the cell LEFs. The top takes
about 40 s. The units come from the instance names as the RTL gives them:

.. list-table::
   :header-rows: 1

   * - Class
     - Starts in
     - Ends in
   * - north ports to the retransmit store
     - north ports, ``u_top_tx.u_input``, ``u_top_tx.u_segmenter``
     - ``u_top_tx.u_input``, ``u_top_tx.u_segmenter``, ``u_top_tx.u_store``
   * - retransmit store through the read crossbar to the partitions
     - ``u_top_tx.u_store``, ``u_top_tx.u_read_xbar``
     - ``u_top_tx.u_read_xbar``, ``u_chan_N`` pins, ``u_top_tx.u_store``
   * - partitions through the write crossbar to the reorder store
     - ``u_chan_N`` pins, ``u_top_rx.u_write_xbar``
     - ``u_top_rx.u_write_xbar``, ``u_top_rx.u_reorder_store``
   * - reorder store to north ports
     - ``u_top_rx.u_reorder_store``, ``u_top_rx.u_delivery``
     - ``u_top_rx.u_delivery``, north ports, ``u_top_rx.u_reorder_store``
   * - other
     - everything else, such as the scheduler and credits, the register block, the delivery
       broadcast to the partitions and the test ports on the west edge
     -

Repair buffers by stage and command
-----------------------------------

.. list-table:: Repair buffers of the top
   :header-rows: 1

   * - Stage
     - Command
     - Names
     - Limit
     - Added
     - In the final DEF
   * - placement
     - ``global_placement -timing_driven`` (its own repair)
     - ``rebuffer``
     - slew, capacitance and fanout, on an unfinished placement
     - 11,548
     - 10,335
   * - placement
     - ``repair_design``
     - ``max_length``, ``load_slew``
     - wire length, slew
     - 264, 146
     - 216, 129
   * - clock tree
     - ``repair_timing -setup``
     - ``rebuffer``
     - setup
     - 1,294
     - 1,226
   * - clock tree
     - ``repair_design``
     - ``load_slew``
     - slew
     - 28
     - 27
   * - global route
     - ``repair_design`` on global routes
     - ``load_slew``, ``max_length``, ``wire``
     - slew, wire length
     - 5,405, 1,421, 90
     - 5,405, 1,421, 90
   * - global route
     - ``repair_timing -setup``
     - ``rebuffer``
     - setup
     - 58
     - 58
   * - ECO
     - ``repair_design`` on extracted wires
     - ``max_length``, ``load_slew``, ``wire``
     - wire length, slew
     - 67, 58, 28
     - 67, 58, 28

So 10,335 (54%) of the top's repair buffers come from the placer's own repair, 7,441 (39%) from
``repair_design`` and only 1,284 (7%) from setup repair. The placer's repair added its buffers in
its first timing-driven pass, while the cells were still spread (overflow 0.28), and its timer read
positive slack at each later pass (``3_place.log``)::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 1042.120 um^2 (+33.26%)
   [INFO GPL-0101]    Iter: 146, overflow: 0.224, tns: 0 ps
   [INFO GPL-0106] Timing-driven: worst slack 7.589520e-11

The ``rebuffer`` cells of the placement DEF take 1,068 um2, against the 1,042 and 45 um2 of the
two passes. In the partition the same step added 1,265 (+2.07% of its area), and the 1,014 of them
that remain are 81% of its 1,246 repair buffers.

Repair on global routes found few violations of the library's limits and still repaired 6,048 nets
(``5_route.log``)::

   [INFO RSZ-0034] Found 29 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0037] Found 3277 long wires.
   [INFO RSZ-0038] Inserted 7698 buffers in 6048 nets.

The same step also reported 5,204 nets into or over the hardened blocks (the partitions and the
register files), which its own rule holds to a sharper slew than the library asks for. At least
2,741 of the repaired nets had none of the three violations above. The clock tree stage's DEF holds
3,274 signal nets longer than 40 um, close to the 3,277 long wires, and the repair left 187 over
50 um and none over 100 um. The partition, whose two repairs on global routes inserted 16 buffers
(the second with the same 10% slew margin as the top's), keeps 383 nets over 40 um:

.. list-table:: Signal nets longer than a placed length (HPWL) after each stage
   :header-rows: 1

   * - Stage
     - Top, > 40 um
     - Top, > 50 um
     - Top, > 100 um
     - Partition, > 40 um
     - Partition, > 100 um
   * - placement
     - 3,307
     - 2,141
     - 360
     - 384
     - 13
   * - clock tree
     - 3,274
     - 883
     - 71
     - 385
     - 4
   * - global route
     - 1,193
     - 187
     - 0
     - 383
     - 4
   * - final
     - 1,163
     - 183
     - 0
     - 383
     - 4

Paths
-----

.. list-table:: Repair buffers of the top by path class
   :header-rows: 1

   * - Class
     - Trees
     - Buffers
     - Share
     - HPWL median / 90th percentile (um)
     - From the placer / global-route ``load_slew`` / global-route ``max_length`` / setup
   * - north ports to the retransmit store
     - 1,219
     - 1,571
     - 8%
     - 17 / 32
     - 1,091 / 416 / 6 / 11
   * - retransmit store through the read crossbar to the partitions
     - 1,554
     - 4,745
     - 25%
     - 54 / 136
     - 2,067 / 1,375 / 820 / 266
   * - partitions through the write crossbar to the reorder store
     - 1,565
     - 5,576
     - 29%
     - 45 / 170
     - 3,151 / 1,580 / 231 / 522
   * - reorder store to north ports
     - 538
     - 1,113
     - 6%
     - 15 / 50
     - 728 / 169 / 97 / 76
   * - other
     - 1,683
     - 6,055
     - 32%
     - 13 / 198
     - 3,298 / 1,865 / 267 / 409

The two crossbar classes hold 10,321 buffers (54%). The largest groups among the others are the
delivery broadcast to the partitions (879), the partitions' scan outputs to the west ports (745),
the scheduler and credit logic (719), the scan enable and scan inputs from the west ports (620 into
the segmenter, 569 into the partitions), the register block (496) and the acknowledgements and
credits from the partitions (426).

Buffers gather on the trees that reach the far end of the die. Counting the trees that meet a
partition pin, the read crossbar's trees to ``u_chan_3`` hold 1,106 buffers against 3 to
``u_chan_1``, which stands under the retransmit store, and the write crossbar's trees from
``u_chan_0`` hold 1,519 against 227 from ``u_chan_2``, under the reorder store. The density grows
with length. Trees over 200 um are 453 of the 6,559 but hold 6,408 buffers (34%), about one per
21 um of HPWL, and half of those came from the placer:

.. list-table:: Repair buffers of the top by the placed length of their tree
   :header-rows: 1

   * - HPWL (um)
     - Trees
     - Buffers
     - Per tree
     - Routed length on M2 / M3 / M4 / M5 / M6 / M7
   * - under 25
     - 3,178
     - 3,566
     - 1.1
     - 15 / 34 / 22 / 16 / 10 / 3%
   * - 25 to 50
     - 1,299
     - 2,027
     - 1.6
     - 16 / 18 / 27 / 18 / 17 / 4%
   * - 50 to 100
     - 913
     - 2,665
     - 2.9
     - 18 / 14 / 27 / 14 / 22 / 5%
   * - 100 to 200
     - 716
     - 4,394
     - 6.1
     - 22 / 12 / 31 / 11 / 22 / 3%
   * - 200 to 400
     - 384
     - 4,385
     - 11.4
     - 18 / 10 / 28 / 11 / 28 / 5%
   * - 400 and over
     - 69
     - 2,023
     - 29.3
     - 23 / 15 / 30 / 10 / 20 / 3%

.. figure:: ../doc/images/top_buffers_run20.png
   :width: 100%

   The top's 19,060 repair buffers in run 20, from the final DEF. Blue: north ports to the
   retransmit store. Red: retransmit store to the partitions. Green: partitions to the reorder
   store. Purple: reorder store to north ports. Grey: other. The dark blocks are the register
   files and the pale ones the partitions.

The red and green buffers fill the band between the macro row and the partitions over the whole
width, red thinning out to the east and green to the west. The blue ones follow the segmenter under
the ``sw_tx`` pins west of the centre, and the grey cloud at the centre is mostly the scheduler and
the register block.

Layers and wire values
----------------------

The placement estimates price every signal net with the kit's signal wire values
(``set_wire_rc -signal`` in the platform's ``setRC.tcl``: 32.3 ohm and 0.173 fF per um). On the
layers that the router gave the buffered nets, resistance is lower and capacitance about the same:

.. list-table::
   :header-rows: 1

   * - Class
     - Routed (mm)
     - On M2 to M4
     - On M6 and M7
     - Resistance (ohm/um)
     - Estimate over routed
   * - north ports to the retransmit store
     - 33.0
     - 65%
     - 18%
     - 26.0
     - 1.25
   * - retransmit store to the partitions
     - 147.8
     - 61%
     - 26%
     - 25.1
     - 1.29
   * - partitions to the reorder store
     - 161.4
     - 58%
     - 29%
     - 24.7
     - 1.31
   * - reorder store to north ports
     - 25.9
     - 63%
     - 25%
     - 25.2
     - 1.28
   * - other
     - 133.9
     - 66%
     - 22%
     - 26.3
     - 1.23

The routed capacitance per um is within 2% of the estimate in every class. In an OpenROAD session
with the kit's SS RVT buffer library and the platform's wire values, ``rsz::find_max_wire_length``
gives 203 um for the longest wire that one buffer may drive with the signal values, 345 um with
M6's and 365 um with M7's.

Hold buffers
------------

Hold buffers are numbered in the order they are added, so the script splits each stage's into
rounds of consecutive numbers. The clock tree stage's first round is functional (24 from the setup
repair, 2,171 from ``repair_timing -hold``) and its second is mode ``shift`` (``4_cts.log``: 1,219
after "shift hold before repair: -47.3 ps"). The ECO pads both modes on extracted wires.

.. list-table:: Hold buffers of the top by the end that they pad
   :header-rows: 1

   * - Round
     - In the final DEF
     - Register D
     - Register file pin
     - Output port
     - Register SI
     - Partition pin
     - Other
   * - clock tree, ``func``
     - 2,195
     - 1,603
     - 476
     - 66
     - 27
     - 12
     - 11
   * - clock tree, ``shift``
     - 1,208
     - 1,151
     - 20
     - 5
     - 17
     - 2
     - 13
   * - ECO
     - 287
     - 243
     -
     - 42
     -
     -
     - 2

Of the 3,690, 2,682 (73%) pad the D pins of the switch-side input registers (``u_top_tx.u_input``)
from the ``sw_tx`` ports, in both modes. Their constraints count a minimum input delay of 0 from
the mean clock arrival at the registers. The segmenter's writes into the retransmit banks take 275
and the write crossbar's into the reorder banks 190. The partition's 5,453 come in four rounds
(3,949 and 474 at the clock tree stage, 951 and 79 on global routes).

Tie cells
---------

Synthesis left two tie cells at the top. A TIEHI drove 1,169 pins (the 1,152 ``wmask_in`` pins of
the 18 register files, 9 pins of reset synchronizer flops and 8 partition pins) and a TIELO drove
128 (108 unused ``wdata_in`` bits of the two descriptor banks, 8 partition pins and 12 buffer
inputs that were later removed). The placement stage's ``repair_design`` then gave every pin its
own tie cell, and the final DEF holds 1,281 tie cells on 1,285 pins, 1,279 of them added. They
take 56 um2 but 3.0% of the top's cell count. The partition has 8 tie cells on 21 pins.

The partition
-------------

.. list-table:: Repair buffers of the partition
   :header-rows: 1

   * - Stage
     - Command
     - Names
     - Added
     - In the final DEF
   * - placement
     - ``global_placement -timing_driven`` (its own repair)
     - ``rebuffer``
     - 1,265
     - 1,014
   * - placement
     - ``repair_design``
     - ``load_slew``
     - 6
     - 2
   * - clock tree
     - ``repair_timing -setup``
     - ``rebuffer``
     - 207
     - 207
   * - clock tree
     - ``repair_design``, and the clock tree step
     - ``load_slew``, ``clkgate_enable``
     - 4, 3
     - 4, 3
   * - global route
     - ``repair_design`` on global routes
     - ``load_slew``
     - 16
     - 16

At least 612 of its 1,246 repair cells are inverters (INVx1, INVx2 and INVx4), while every one of
the top's is a buffer.

What the figures suggest
------------------------

These are findings, not fixes. None of them has been tried on a layout.

- The largest single source is the repair inside timing-driven global placement: 10,335 buffers
  (54%) added at one pass on an unfinished placement, at +33% of the top's cell area, while the
  placer's timer read +75.9 ps worst slack and no negative slack. The partition's placement added
  1,265, at 2% of its area. Setup repair added 1,284 in all. The placer's buffers carry the same
  ``rebuffer`` names as setup repair's, so a count by name alone takes them for setup repair.
- Repair on global routes added 6,974 more (37%) with 30 slew or capacitance violations to repair.
  Its 3,277 long wires match the top's nets over 40 um, and it reported 5,204 nets into or over
  the blocks that it holds to a sharper slew. The figures suggest that this rule, and not the
  library's limits, keeps the strip's nets under about 50 um. The partition's repair with the same
  slew margin leaves its long nets alone.
- The kit's signal wire values price resistance 23 to 31% above the layers that the buffered nets
  were routed on, with the same capacitance. Most of their length lies on M2 to M4 and at most 5%
  on M7, so the estimates make the wires look about a quarter slower than routed. That is too
  little to explain one buffer per 21 um on the longest trees, since even the signal values allow
  203 um a buffer.
- The two stores stand on opposite halves, and every bank talks to all four partitions. The two
  crossbar classes hold 54% of the repair buffers. Of those on trees that meet a partition pin, the
  far partitions take 69% (``u_chan_3`` from the retransmit store) and 72% (``u_chan_0`` and
  ``u_chan_1`` into the reorder store).
- The write masks are tied one tie cell a pin: 1,152 of the 1,279 added tie cells serve
  ``wmask_in``, which the architecture ties high on every bank.
- Hold padding at the switch-side input registers takes 73% of the top's hold buffers. Their ports
  have a minimum input delay of 0 from the mean clock arrival.

What was not checked
--------------------

The names do not say which limit each of the placer's buffers fixed, so slew, capacitance and
fanout are not told apart. That the sharper-slew rule drives the global-route repair follows from
the log's counts and the comparison with the partition, not from a trace of each buffer. The
path class goes by the unit that most of a tree's starts and most of its ends belong to, followed
through at most eight levels of unnamed gates, so a tree with mixed ends counts whole in one class.
HPWL uses the final positions. The layer shares are those of the nets as buffered and routed. An
unbuffered long net might have been given other layers. The longest-wire figures are OpenROAD's
estimate with the kit's RVT buffers at SS and need not be the limit that the layout tool's repair
applied. The script has run on run 20's build only. The partition's stage DEFs in the release build
folder were overwritten by a later layout run while this record was written. Its figures here were
read before that, except the placement row of the nets table, which comes from the new placement
DEF (the same size, with the same repair buffers).
