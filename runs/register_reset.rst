register_reset
==============

The build of both levels after the register port's reset repair, from an empty build folder in the
working checkout: ``make lane-final``, then ``make spe-route`` and ``make spe-final``, with the lane's
placement at four threads and its routing at eight as before, and every stage of the top at twelve
(``SPE_THREADS``, which the top's stamps now hold). The layout is not signed off: the top's sign-off
fails on spacing markers that the local routings left, on seven slew misses and on 2.8 ps of setup.

Changes
-------

The register block takes no acknowledge and releases no request from the assertion of the internal core
reset until the core serves again (Pearlite-SPE Interface, section Resets at the ports). The core's serving
state crosses into ``reg_clk`` through two flops that the internal core reset clears asynchronously. They
are ``DFFASRHQNx1`` cells, since the kit has no scan flop with an asynchronous clear, and they are the
design's only flops off the scan chains. The lane's RTL and flow are unchanged.

The shift mode's constraints time ``scan_en`` against ``reg_clk`` as well as against ``clk`` and cut only
the setup check of each budget into the other clock's domain. They are no input of a layout stage. The
spacing stage checks the whole die twice, on the kit's gcell grid and on one moved by three and a half
gcells, and counts only the markers that both checks report.

Time line
---------

.. list-table::
   :header-rows: 1

   * - Stages (UTC, 2026-12-27)
     - Start
     - End
   * - lane, synthesis to GDS and views
     - 10:06
     - 10:19
   * - top, synthesis to global routing
     - 10:19
     - 10:40
   * - top detailed routing (``5_2_route``)
     - 10:40
     - 12:12
   * - first repair and its local routing (``5_3``)
     - 12:12
     - 12:42
   * - second repair and its local routing (``5_4``)
     - 12:42
     - 13:02
   * - SLVT swap, third repair, its local routing (``5_5`` to ``5_7``)
     - 13:02
     - 13:14
   * - spacing trials (below), then the spacing count (``5_8``)
     - 13:14
     - 14:16
   * - finish, GDS, views and final report
     - 14:16
     - 14:24

The lane built in 13 minutes. Its databases and its sign-off figures equal release 1.0's (lane sign-off:
SIGNOFF PASS, 28 passed, setup +39.8 ps, hold +10.4 ps, 3.29 mW, the record unchanged). The top's detailed
routing took 1 h 32 min at twelve threads and ended with no violation.

Placement to routing
--------------------

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - Result
   * - synthesis
     - 37,788 cells
   * - clock tree
     - 86 gates in 701 copies, 2,642 delay buffers, groups 491.5 to 511.5 ps at SS, 4,831 hold buffers;
       setup +1.6 ps, hold +9.4 ps
   * - global routing
     - no overflow; setup -45.4 ps at SS before its repair and +28.4 ps after, hold +14.9 ps at FF (estimates
       on the global routes)
   * - detailed routing
     - 0 violations
   * - first repair (extracted wires)
     - setup -15.0 ps before, -10.4 ps planned (the result queue's tail gate enables from ``out_ready``,
       whose rebuffering failed, RSZ-0075); 396 nets changed, 410 more over a changed cell; 808 routed
       locally in 25 minutes
   * - second repair
     - setup -51.0 ps after the first local routing (a coefficient input of ``u_lane_1``), -1.4 ps
       planned; 289 nets changed, 223 more over a changed cell; 514 routed locally
   * - SLVT swap
     - setup -1.4 ps and hold +10.5 ps on the extracted wires; 5 slew drivers swapped
   * - third repair
     - +0.6 ps planned; 14 nets changed, 12 more over a changed cell; 30 routed locally
   * - final report
     - setup -1.6 ps (TNS -2.7 ps) at SS, hold +10.5 ps at FF; 56,258 cells; clock slew up to 91.9 ps at
       SS on the SRAMs' clock pins, seven pins over 60 ps

Spacing
-------

The local routings hold every net that they don't route as special shapes, and the router keeps no
end-of-line or corner rule against those. The two checks of the die after the last local routing::

    [INFO FLW-0208] round 1: 1260 and 771 markers in the two checks of the die, 500 in both beside the 1253 nets
    [INFO FLW-0203] round 1: 1253 nets checked, 500 markers, 619 nets to route again

Unlike the 57 markers of the routed lane, which appear on one grid only and lie at the checker's tile edges,
these appear on both grids and are real. A round that routed the 619 nets of those markers again, with
every other net held, was stuck at 6 violations after 20 minutes and was stopped. A detailed routing of the
whole database with every wire kept was then tried four times (with the access points that the last repair
stored, with the router's own, with guides drawn from the held nets' wires and without, and with the local
routings' 1,253 nets unrouted). Each stopped in its first pass::

    [ERROR DRT-1231] Pin u_reg_block.c1_table\[25\]$_DFF_P_/D does not have access point

That pin's net was not routed locally, and the pin has a stored access point. The spacing stage now counts
the markers and passes the last local routing on, so the finish, the GDS, the views and sign-off ran on a
layout with them.

Sign-off
--------

``signoff run signoff/lane.toml -j 3`` on the rebuilt lane, with the changed bench::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/spe.toml -j 10 --record`` on the top, with the rows for the scan enable's setup cuts
and the spacing markers in ``signoff/pending`` (the other rows were written after it)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 7 pins over; worst place17020/A 0.3911 ns (at most 0.32), tile_slew_13/A 0.3456 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.002843 ns (at least 0), out_ready to u_result_queue.g_tail[1].u_tail_gate.u_icg_8/ENA; 4 of 26695 endpoints miss, by 0.006252 ns in all
    FAIL  gatesim      21 of 22 items passed
            fail synth/test=phases: fails from seed1: BENCH FAIL at 8808000 ps: idle halo_yp took 106 beats, expected 131
    OPEN  routing      5 of 18 items passed
    OPEN  exceptions   2 of 3 items passed
    OPEN  constrained  18 of 19 items passed
    FAIL  drc          3 of 7 items passed
            fail rule/M2.S.6: 80 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 215 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    figures: ... power_mw=81.148 period_ns=1.111 setup_slack_ns=-0.002843 hold_slack_ns=0.010505 timed_endpoints=65229 exceptions=9 ...
    SIGNOFF FAIL spe (not signed off): 22 passed; failed: gatesim, drc, slack, electrical; open: routing, constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

Lock, placement, size, structure, design, grid, crossings (9 of 9, the serving state's synchronizer and
the core reset at its flops included), equivalence, parasitics, corners, bench (15 of 15, ``reset_request``
included), macros, LVS, coverage, power, IR drop, RTL, clocks, SDC, mutants, levels and goals passed. The
run wrote its figures to ``runs/signoff.csv``. The DRC misses are the routing check's spacing markers.

.. list-table::
   :header-rows: 1

   * - Top (sign-off)
     - release 1.0
     - register_reset
   * - setup at SS (ps)
     - +14.1
     - -2.8
   * - hold at FF (ps)
     - +10.2
     - +10.5
   * - power with the workload (mW, *estimate*)
     - 131.8
     - 81.1
   * - slew misses
     - 0
     - 7
   * - routing markers
     - 0
     - about 500
   * - cells in the final layout (flow report)
     - 54,658 (without taps, fill and decaps)
     - 56,258

The other results on the same build: ``make result-random`` passed 8 of 8 runs (RTL and both final
netlists, seeds 1 to 4). The project's own checks and ``make handoff`` are given below as they ended.

The project's own checks (``scripts/signoff_checks.sh`` on the same build; the floorplan check again
after its scan rule allowed the two serving-state flops, and read-to-write after the top's sign-off)::

    PASS  slvt              both  top and eight lanes: 25191 SLVT of 230990 cells, 10.9%, within the limit of 28%
    PASS  floorplan         spe   starting utilization 24.0%; outline 273.3 x 308.1 um, aspect 1.13; ...
    PASS  insertion-flat    spe   slow clk: insertion 475.2 to 547.2 ps, mean 512.8 (limit 595), skew 72.0 ps (limit 100) over 26421 sinks
    PASS  scan-shift-final  spe   9 of 9 chains intact; chains hold 26488 flops, the netlist 26488
    PASS  read-to-write     spe   depth 21 cycles (bound 24) held in all 11 bench runs of spe sign-off
    PASS  scan-enable       spe   SS clk: 11148 scan enable pins (10353 flops, 787 clock gates, 8 tiles); setup 11148 timed, worst +660.1 ps;
                                  hold 11148 timed, worst +135.8 ps; SS reg_clk: 81 scan enable pins (79 flops, 2 clock gates);
                                  setup 81 timed, worst +4818.0 ps; hold 81 timed, worst +598.3 ps; ...
    OPEN  flat-timing       spe   func/slow: setup: worst -3.7 ps, 5 failing endpoints; hold: worst 30.4 ps ...
    OPEN  clock-slew        spe   spe: 7 of 19994 clock pins over 60 ps at SS, worst 91.9 ps at u_plane1_hi.u_ram/clk

The outline, channel, bump-source, four-state, lane scan-shift, array-ring and lane clock-slew checks
passed as well. The scan enable's timing into the register clock's domain, which sign-off's crossing rule
does not accept (the 'tool:' rows), meets setup by 4.8 ns and hold by 598 ps at SS. ``make handoff``
read every view back (``HANDOFF READBACK PASS``); no hand-off SDC file holds a clock-gate enable at 1, and
``make handoff-bad-inputs`` saw every readback fail on its bad input, the new case that holds ``scan_en``
at 1 in shift among them (789 gate enables listed). ``tests/checks/run.sh`` saw every own check fail on its
bad input on this build (``0 checks did not fail on their bad input``), the scan enable check's two among
them: with the earlier case analysis, ``SS reg_clk: 81 scan enable pins (79 flops, 2 clock gates); setup 0
timed; hold 0 timed``. ``.ci/run`` in a clean clone with an empty HOME passed 9 of 9 at commit 3fd802a.

What failed or went unchecked
-----------------------------

- The spacing markers, the slew misses and the setup miss above are open; no repair was run on the final
  database.
- The gate simulation's one failing draw was not diagnosed: the RTL, the final netlist and the other draws
  pass, and the check that fails counts the beats that a link takes within 400 cycles of random gaps.
- The tiles' views against flat timing were not measured again.
- No clean-clone release run was made.
