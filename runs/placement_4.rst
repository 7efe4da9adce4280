Fourth placement of both levels
===============================

With the halo and plane zones one M4 pitch under the north edge (``runs/placement_3.rst``), the top's
placer diverged at its target density of 0.6 in both global placements::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0613868, HPWL increase: 68.6165%.
    [WARNING GPL-0999] Revert to iter:  311 overflow: 0.218 HPWL: 646016406
    [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000.

and the second left the design at -10.8 ns, which detailed placement could not legalize in 13 minutes.
The first placement alone, run apart at 0.5 and 0.7, converged at 0.5 (overflow 0.098 at iteration 353)
and diverged at 0.7 as at 0.6, so the top places at 0.5. At 0.5 the flow's own view, with the scan enable
free, then failed by -82.0 ps on the enable itself::

    u_lane_1/scan_en (lane)               599.29  681.30  -82.01 (VIOLATED)

That path runs from the port's 444 ps budget through the enable's buffer tree at the core period, while
the enable switches only in shift mode, whose 10 ns period sign-off judges. Repair had spent its passes on
174 such endpoints (``RSZ-0062``). The flow now leaves the enable's own setup out (``set_false_path
-setup`` in ``read_constraints``, for the flow only) and still buffers its net and sees the shift paths'
hold. This run also took the top floorplan's 3.78 um gap between the halo and plane zones and read the
lane's hand-off views from its routed database for everything after synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane
     - spe
   * - Die (um)
     - 71.8 x 68.3
     - 273.3 x 308.1 (aspect 1.13)
   * - Cells (taps aside)
     - 20,002
     - 41,695 with 8 tiles and 12 SRAMs
   * - Cell area (um2), utilization
     - 2,656.3, 57.6%
     - 6,461.3, 25.8% of the free core
   * - WNS, TNS (ps)
     - +80.5, 0
     - +13.3, 0
   * - Hold (ps), ideal clocks
     - +3.9
     - -8.0
   * - Global route overflow
     - 0
     - 54
   * - SLVT share
     - 15.2%
     - 1.8%
   * - Slew, load, fanout violations
     - 0
     - 0

Setup is at SS with scan flops, clock gates, 5% OCV and 33 ps of uncertainty, in the functional mode with
the scan enable held at 0. The lane's worst paths are those of ``runs/placement_2.rst``, led by
``sum_xy[24]$_SDFF_PP1_`` to ``u_sum_all.align_smaller[1]$_DFF_P_`` at +80.5 ps. The top's worst paths:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``u_sequencer.write_valid_q$_SDFF_PN0_``
     - ``u_sequencer.issue_last_q$_SDFF_PN0_``
     - +13.3
   * - ``flags_q[0]$_DFF_P_``
     - ``u_lane_7`` (``flag_next``)
     - +20.6
   * - ``flags_q[0]$_DFF_P_``
     - ``u_lane_5`` (``flag_next``)
     - +36.1
   * - ``flags_q[0]$_DFF_P_``
     - ``u_sequencer.issue_count_q[6]$_SDFF_PN0_``
     - +38.2

The first arrives at 1,030 ps and spends about 360 ps in seven buffers that repair put on long wires
(``wire12333`` to ``load_slew12106``) between gates of the sequencer. The second is the stall broadcast of
the plan: the top's registered halo flag through the advance decode and the flags' next state into the
farthest tile. No path needs an RTL change. At density 0.6, before the divergence, the top had +158.3 ps
(``runs/placement_3.rst``), but the two runs differ in density, in the zone gap and in the lane's views,
so this run does not show which of them took the margin.

Both levels pass ``scripts/check_flow.tcl`` and ``scripts/check_floorplan.tcl`` (the top's halo channel
uses 48% of its rows, all 10,431 top flops are on eight chains of 1,294 and one of 79, and the lane's 2,007 on
four), and ``signoff run --early`` on the placed databases gives SIGNOFF PARTIAL with every check passed
(lane 5 of 5, spe 5 of 5; the top's run took the lane's placed views by ``-D lane_views=build/flow/lane``,
since the routed lane's typical view was not yet written).
