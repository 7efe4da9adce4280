Third placement of the top
==========================

After ``runs/placement_2.rst`` the feeder strip was widened from 10.8 to 16.2 um, the tile channels kept
their soft blockages, and ``flow/spe/eco.tcl`` moves any logic cell that global placement leaves in a
channel to the feeder strip beside it before detailed placement. The core got a row to spare above the
tile array, because ``place_macro`` snaps each tile up to its tracks and the north row had stood 0.03 um
past the core's edge (``check_flow``: ``macro u_lane_0 lies outside the core``).

The first try diverged in the timing-driven placement with the routability-driven mode on::

    [INFO GPL-0041] Total routing overflow: 224.6866
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

with the overflow held at 1.0 for 4,800 iterations after the cells were inflated. Without that mode the
top placed (the lane keeps it):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``placement_2``
     - This run
   * - Die (um)
     - 267.9 x 307.8
     - 273.3 x 308.1
   * - WNS, TNS (ps)
     - +140.2, 0
     - +158.3, 0
   * - Hold (ps)
     - -1.2
     - +2.9
   * - Global route overflow
     - 377
     - 4
   * - Logic cells in the channels
     - 30
     - 0 (one moved by ``eco.tcl``)
   * - Halo channel rows used
     - 57%
     - 55%

The worst paths start at the top's copy of the room flag and run through the advance decode into the
sequencer's counters and into the tiles' pins (``flags_q[4]$_DFF_P_`` to
``sweep_number[14]$_SDFFE_PP0P_`` at +158.3 ps, to ``u_lane_1`` at +165.2 ps), with ideal clocks.

``scripts/check_floorplan.tcl`` passed, and ``scripts/check_flow.tcl`` failed once more on snapping::

    FAIL macro u_plane0_hi.u_ram lies outside the core

The plane SRAMs stood flush with the core's north edge and snapped 0.018 um up past it. The halo and plane
zones now stand one M4 pitch (0.048 um) below that edge.
