Release run from a clean checkout
=================================

The release run is ``make signoff`` in a fresh clone with an empty ``build/``. It was started at
commit e145a85 with ``make -j 2 signoff PNR_CPUS=0-7 PNR_THREADS=8 THREADS=6``. Synthesis, the
partition's layout, its merged views and the top's layout ran in 42 minutes, and the partition's
whole sign-off gave SIGNOFF PASS with its figures recorded::

   SIGNOFF PASS chan: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

While the partition's run went on, a partial sign-off of that first top (power, ir, slack,
electrical, parasitics, crossings) found two misses that the earlier test layouts had not shown::

   FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: sw_rx_ready
   FAIL  ir          drop/VDD: 18.811 % (at most 2.5), 132 mV at port_buffer15949 (327.132, 0.27)
                     drop/VSS: 11.005 % (at most 2.5), 77 mV at port_buffer15948 (197.1, 0)

The first was the ECO's test for a bare port, which took a port for buffered when any buffer met
it, while ``sw_rx_ready`` also drove a NOR gate. The second is the port band: its rails were fed
only from the channels' M5 straps, 130 um apart, and the test layouts of run 15 had no band. Both
were fixed (ea663d9, 52ccb7c: an M4 pair along the band and a second M5 pair in each channel, and
the corrected test), the run was stopped before the top's sign-off, and in the same checkout, moved
to 637d6c7, ``make gds-lichen views-lichen`` laid out the top again from its grid stage (the
partition and synthesis were unchanged, so make left them). The top's whole sign-off then ran with
the Makefile's command (``signoff run signoff/lichen.toml -j 4 --record``), and the project's own
checks with ``make routed-checks``. So the partition's figures come from e145a85 and the top's
from 637d6c7; between the two commits only the top's grid, its ECO and documents changed.

The top's whole run::

   SIGNOFF FAIL lichen (not signed off): 24 passed; failed: ir, drc, lvs, slack
   FAIL  slack  hold/shift/SS: -0.001782 ns, phy_rx_data_1[16] to u_chan_1/phy_rx_data[16]; 2 of 19655 endpoints miss
   FAIL  lvs    gds/wires: 352 wires, vias or pins of the database are missing from the GDS: on M4 at 53.596 88.578 um ...
   FAIL  drc    gds/wires: the same 352
   FAIL  ir     drop/VDD: 5.594 % (at most 2.5), 39.2 mV at port_buffer15868 (197.1, 0.27)
                drop/VSS: 4.5977 % (at most 2.5), 32.2 mV at port_buffer15868 (197.1, 0)

The project's own checks (``make routed-checks``) on the same layouts: the scan shift simulation
passes all 60 chains, the four-state check passes, SLVT is 2.1% and 6.8%, all 16 lanes pass at SS
and FF, flat timing passes in mode func at SS and FF and in mode shift at FF, and three checks miss::

   FAIL flat shift ss hold  worst     -2.6 ps  from phy_rx_data_1[16] to u_chan_1/...capture_data[16]
   FAIL   ss  core_clk skew across the hierarchy                 100.6 ps  (at most 100)
   FAIL static IR drop over both levels is 5.937%, over 3%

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
     - 41,915
   * - Die area (um2)
     - 8,552
     - 68,874
   * - Setup, func SS / FF (ps)
     - +83.7 / +236.9
     - +59.1 / +259.1
   * - Hold, func SS / FF (ps)
     - +34.5 / +11.3
     - +30.3 / +5.5
   * - Setup, shift SS (ns)
     - +4.76
     - +3.08
   * - Hold, shift SS / FF (ps)
     - +34.5 / +11.3
     - -1.8 / +1.9
   * - Power (mW)
     - 18.17
     - 262.3
   * - Static drop (%)
     - 0.343
     - 5.594 (VDD), 4.598 (VSS)
   * - Lines / branches covered (%)
     - 99.2 / 98.7
     - 99.6 / 99.0
   * - Mutants / control mutants caught (%)
     - 93.3 / 90.0
     - 90.0 / 95.0
   * - Router violations
     - 0
     - 0
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL

What the top still misses, and why:

* The port band's drop (ir, ir_sum). Three layouts: rails alone read 18.8% on VDD; an M4 pair
  in the band and a second M5 pair in each channel read 5.59%. Both feed the band from the
  channels only, 122 um apart, and the worst point is in the middle of the band under a partition.
  The next attempt, not built, is to feed the band from the partitions' own grid through supply
  pins on their south edge, which changes the partition's abstract and its drop share.
* The 352 missing M4 landings (drc, lvs). They are vias of the memories' own grid at the memories'
  south edge, which the memory's LEF obstructions meet; the memory has no layout, and the GDS merge
  leaves those landings out. The cause in the merge was not found in this session.
* Mode shift hold of -1.8 ps (slack) and -2.6 ps (flat_timing) on two PHY inputs of partition 1.
  The top's shift hold repair pads the top's own registers only, and the port buffers and their
  nets are kept as placed, so nothing at the top pads this path.
* core_clk skew across the hierarchy of 100.6 ps at SS (clock_report), 0.6 ps over.

Not run: ``signoff run --release`` on either level. The top's whole run already has open items,
which the release bars fail by definition, and the session had no time for a second whole run of
the partition. ``make handoff`` was run on this build afterwards (see the README).
