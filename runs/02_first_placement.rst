First placement of the partition
================================

The partition's netlist from run 01 (CRC masks in the receive path, but not yet in the transmit
framer) was placed at 58% utilization with the flow's first floorplan.

::

   worst slack max -315.73
   tns max -23676.07
   u_tx_path.u_framer.fetch_data[0] -> u_tx_path.u_framer.data_term[20]   -315.7 (VIOLATED)
   about 40 XOR2/XNOR2 levels, 1,244 ps of arrival

The worst 15 endpoints were all bits of the transmit framer's CRC data term. The path shows a
chain rather than a tree: synthesis shares partial XOR terms between output bits to save area and
then cannot rebalance them. The framer's data term was rewritten as constant masks built at
elaboration, and synthesis was set to aim at 90% of the period so that placement finds room
(runs 04 and 05).
