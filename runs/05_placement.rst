Partition placement at 1.0 GHz
==============================

The netlist of run 04 (depth 6) was placed on the partition's floorplan (122.69 by 70.74 um, from
the 60 um strip of run 07) with scan flops swapped in and the chains stitched.

::

   core 122.69 x 70.74 um
   cell area 5163.4 um2, macro area 0.0 um2
   utilization 59.5% (cells and blocks over the core)
   hpwl 130196 um
   worst slack max 45.69
   tns max 0.00

The floorplan check passed on the placed design (0 failed): utilization, pin sides and lane order,
routing layers, and 12 chains of at most 1,000 flops, each in one clock domain, with 8,848 scan
flops and 188 plain synchronizer flops. The placed netlist was proved equal to the RTL with scan
enable held at 0. The same netlist taken on through the whole flow reached GDS with +109.3 ps of
setup and +13.4 ps of hold at the final stage and no router violations.
