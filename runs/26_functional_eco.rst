Functional ECO of the credit rule
=================================

The credit rule of ``eco/credit_rule.patch`` goes into release 1.3's routed top as a functional
ECO (the specification, Functional ECO of release 1.4). These trials ran on the build of
run 24, which holds release 1.3's layout, with the ECO's stages writing a folder of their own. The
layout of release 1.3 is reproducible at eight threads, and the fresh clone of the release run
rebuilt it to the same DEF, so the trials' patch is the one that the release carries.

The patch
---------

The patched synthesis has 17,817 cells against 17,712. Simulated on 4,096 random values at every
register, macro and port, the two syntheses differ at 64 ends, all of them ``returned[0..7]`` of
the credit manager. Their new cones are 386 cells once the routed top's nets are reused where they
have the same structure or truth table; 142 gates of the old rule are left unread and removed.

What decided the reuse and the repair
-------------------------------------

The first trial reused every routed net with the same logic, adders included, and copied 310 cells.
It routed clean, but setup at SS fell from +55.5 ps to +6.2 ps (the place-and-route tool's own
extraction). The worst path ran through the released subtractor of the credits outstanding, whose
sum output now drove the new comparator as well::

   3    4.7  220.3  199.3  890.8 v _21709_/SN (FAx1_ASAP7_75t_R)
   1    1.0   59.8   47.8  938.6 ^ eco1_22156/Y (INVx1_ASAP7_75t_R)

Reusing only the registers', macros' and ports' nets copied 559 cells and also copied the core
reset synchronizer's bypass gate, whose copy drove the whole reset fanout at 561 ps of slew (limit
320 ps), so that was dropped. With adder and majority outputs never reused, the patch is 386 cells,
but setup was still +5.9 ps, now behind a released register whose output drove eight loads at
170 ps of slew. Two repairs did not help: a buffer of its own for the new loads of every released
net (290 buffers, -7.3 ps), and setup repair on placement estimates with every released cell and
net held, which sized 101 of the new cells down (-1.6 ps). Setup repair on global-route estimates,
with the released cells held and their nets free, took the new paths from -21.4 ps to +51.4 ps on
those estimates, and +56.8 ps at SS on the extracted wires.

Sign-off's structure check then found 73 input pins of new cells undriven: a full adder whose sum
and carry both feed the new logic was copied once for each output, and the second copy replaced
the first. ``flow/eco_cone.py`` now adds the second output to the cell already copied. With that
fix the patch is still 386 cells, and repair took the new paths from -46.6 ps to +46.1 ps on
global-route estimates (5 buffers, 318 new cells sized).

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells copied
     - Repair
     - Setup at SS (ps)
     - Result
   * - reuse every net
     - 310
     - the top's ECO stage only
     - +6.2
     - slow released adder output
   * - reuse register, macro and port nets only
     - 559
     - the top's ECO stage only
     -
     - reset bypass copied, 561 ps slew
   * - no adder outputs reused
     - 386
     - the top's ECO stage only
     - +5.9
     - slow released register output
   * - as above
     - 386 and 290 buffers
     - a buffer for the new loads of each released net
     - -7.3
     - dropped
   * - as above
     - 386
     - setup repair, placement estimates, released nets held
     - -1.6
     - new cells sized down
   * - as above
     - 386
     - setup repair, global-route estimates, released cells held
     - +56.8
     - 73 undriven pins
   * - second adder outputs kept
     - 386
     - as above
     - +56.7
     - kept

Setup figures are at the ECO's extraction, except the first trial's (the tool's own extraction).

The release run (run 27) built the same ECO from a fresh clone, to the same DEF byte for byte, and
its sign-off gives the [frozen] figures: 395 cells added (the 386 copied, 5 from the setup repair,
3 port buffers from the top's ECO stage and 1 hold buffer), 142 removed, none resized or moved,
1,191 nets rerouted. Ports, pins, pin order, outline and clock tree are unchanged, and the new
cells sit between the retransmit store's banks beside the credit manager (the layout picture in
the README marks them).

The three port buffers are a weakness of the top's ECO stage, not of the patch. Its port check counts
a port as bare when any cell other than a buffer meets the port's net, and in release 1.3's layout
the logic reads ``sw_tx_ready``, ``sw_rx_valid`` and ``sw_rx_class[2]`` back from the port's net
behind the port buffer (an AND gate beside ``port_buffer27404`` on ``sw_tx_ready``, for example).
The stage therefore buffers these ports again each time it runs on a finished top. The extra buffers
pass sign-off, and the check was left as it is, since it is part of the frozen scripts.
