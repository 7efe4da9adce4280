Top placement against the routed lane
=====================================

The top is now placed and timed against the lane's hand-off views, written from its routed database
(``build/flow/lane/final``: abstract, one timing view a corner, and its GDS for the top's stream). Its
synthesis keeps the placed lane's views, since it reads only the lane's ports. The settings of the third
placement stand: a 16.2 um feeder strip, global placement at a density of 0.5 without the
routability-driven mode, and a track to spare under the north edge.

The first run with those settings, on the committed floorplan and the placed lane's views, placed with
+13.4 ps of setup and +3.0 ps of hold, but the global router kept 393 overflows after ten passes::

    M2              780456        222985           28.57%            10 /  0 / 74
    M4              772401        237058           30.69%             6 /  0 / 81
    M6             1157852        276037           23.84%             5 /  0 / 113
    Total          6146614       1520984           24.75%            21 / 14 / 393

Nearly all lay in two columns of cells at x 34 to 36 um and 68 to 70 um, y 217 to 228 um, where the
halo channel ends under the plane zone::

    srcs: net:_09572_ net:_09580_ ... net:halo_xm_data[118] net:net12089
    comment: capacity:7 usage:12 overflow:5
    bbox = (35.9100, 222.8700) - (36.4800, 223.4400) on Layer -

The plane SRAMs stood right on top of the north halo banks, so the channel's nets to the planes (write data,
the link beats for LOAD, read data back to the feeder) had to turn into the plane channels over the corner
of the banks' obstruction, with M1 to M4 blocked there. The floorplan now leaves a gap of 3.78 um between
the two zones. The macros' row cuts of 2 um on each side meet across it, so it holds no cells and carries
only the turning wires, and the south strip keeps 30.2 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane views
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - Cells
   * - committed settings
     - placed lane
     - +13.4
     - +3.0
     - 393
     - 41,499
   * - zone gap
     - routed lane, first route
     - +13.3
     - -8.0
     - 54
     - 41,695
   * - zone gap
     - routed lane, second route
     - +24.3
     - -5.2
     - 29
     - 41,718

The second run also read the routed lane's first views and left out the scan enable's own setup (lane
reroute record). Its 54 overflows stand at the same two columns, now at the bank pins beside the gap (y 217
to 224 um), spread over M2 (13), M4 (18) and M6 (21), with at most 3 on one cell. Its worst path runs
from the sequencer's ``write_valid_q`` to ``issue_last_q`` (+13.3 ps with ideal clocks) over 122 ps of
wire between the south strip and the sequencer's logic, and the next two run from the top's flag copy
``flags_q[0]`` into ``u_lane_7`` and ``u_lane_5`` (+20.6 and +36.1 ps). ``scripts/check_flow.tcl`` and
``scripts/check_floorplan.tcl`` passed on it (halo channel rows 48% used).

The third run is the placement that the tree is built on, made by ``make spe`` at eight threads once the
lane was routed again. Detailed placement needed no wider search. Its 29 overflows are 12 on M2, 7 on M4, 8
on M6 and one each on M3 and M7. Nineteen of them stand at the same corners of the halo channel and three in
the feeder strip and at the array's west edge (x 100 to 117 um, y 47 to 71 um). Its worst paths run from the
flag copy ``flags_q[1]`` into the sequencer's counters (+24.3 ps) and into ``u_lane_7`` (+27.7 ps), and hold
is -5.2 ps with ideal clocks, before any hold repair. The overflow is left to the repair after the tree and
to the router, and is judged at global routing.

.. figure:: spe_placement.png

   The placed top: halo banks and plane SRAMs (dark), tiles (grey), flops (blue), logic (green), buffers
   (orange), clock gates (red), with the tile channels outlined.
