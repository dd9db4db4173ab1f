Congestion at the centre of the top
===================================

The first routing of the top, on the planned 46 um strip with the two descriptor banks as the
centre pair of the macro row, stopped in global routing.

::

   GRT-0116 congestion: 1,981 nets cross the cut at x = 157 to 270 um on 1,408 tracks
   up to 189% demand near (162, 113) um

The macros block M1 to M4, so where a macro stands only M6 and two narrow bands of M2 and M4 carry
east-west wires: 823 tracks at the centre. The design needs 728 nets across the centre (read
crossbar to partitions 2 and 3, write crossbar from partitions 0 and 1, the delivery broadcast and
the peer reports), and the placer spread each store's logic over the whole strip, which doubled
the crossing. The fix was a taller strip with a macro-free channel at the centre and placement
regions for each store's logic (run 07, and the derivation in the floorplan document).
