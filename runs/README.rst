Runs
====

Every run was made with ``make``, the lane's placement at four threads (``NUM_CORES=4``), its routing and
all of the top's stages from ``spe_placement`` on at eight, and the top's stages at twelve from
``register_reset`` on. Timing is setup at the slow corner (SS, 0.63 V,
100 C) and hold at the fast corner, in the functional mode, with scan flops and clock gates in, 5% OCV, 33
ps of setup and 8 ps of hold uncertainty. Placed runs have ideal clocks and wires estimated from the
placement, and routed runs a built tree and extracted parasitics. Up to ``placement_3`` the top is timed
through the lane's view of its placed, unrouted layout, and from ``spe_placement`` on through the views of
the routed lane. The SRAMs have typical views only, so every figure of the top is an estimate. Overflow is
the global router's after ten congestion passes on a placed database, or after thirty on a routed one. The
DRC column counts the detailed router's violations, or ``check_placement`` violations where marked. Cell
area leaves out taps, fill, SRAMs and tiles.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``first_synthesis``
     - lane
     - synthesis, 20,418 cells
     -
     -
     -
     -
     -
     - 2,525
   * - ``first_synthesis``
     - spe
     - synthesis, 37,608 cells
     -
     -
     -
     -
     -
     - 5,255
   * - ``placement_1``
     - lane
     - detailed placement
     - +93.0
     - 0
     - +3.9
     - 0
     - 0 (placement)
     - 2,650.9
   * - ``placement_1``
     - spe
     - detailed placement, RTL before ``5dddfbb``
     - +71.6
     - 0
     -
     -
     - 0 (placement)
     -
   * - ``placement_2``
     - spe
     - detailed placement failed (DPL-0036)
     - +20.6
     - 0
     -
     -
     -
     -
   * - ``placement_2``
     - lane
     - detailed placement
     - +82.4
     - 0
     - +3.9
     - 0
     - 0 (placement)
     - 2,658.5
   * - ``placement_2``
     - spe
     - detailed placement
     - +140.2
     - 0
     - -1.2
     - 377
     - 0 (placement)
     - 6,391.0
   * - ``placement_3``
     - spe
     - detailed placement
     - +158.3
     - 0
     - +2.9
     - 4
     - 0 (placement)
     - 6,369.4
   * - ``placement_4``
     - lane
     - detailed placement
     - +80.5
     - 0
     - +3.9
     - 0
     - 0 (placement)
     - 2,656.3
   * - ``placement_4``
     - spe
     - detailed placement
     - +13.3
     - 0
     - -8.0
     - 54
     - 0 (placement)
     - 6,461.3
   * - ``lane_route``
     - lane
     - final database, GDS
     - +54.9
     - 0
     - +9.6
     - 0
     - 0
     - 2,821.7
   * - ``lane_reroute``
     - lane
     - final database, GDS, views
     - +39.8
     - 0
     - +10.4
     - 0
     - 0
     - 2,822.3
   * - ``spe_placement``
     - spe
     - detailed placement, committed floorplan
     - +13.4
     - 0
     - +3.0
     - 393
     -
     - 6,443.2
   * - ``spe_placement``
     - spe
     - detailed placement, zone gap
     - +13.3
     - 0
     - -8.0
     - 54
     -
     - 6,461.3
   * - ``spe_placement``
     - spe
     - detailed placement, zone gap, rerouted lane
     - +24.3
     - 0
     - -5.2
     - 29
     - 0 (placement)
     - 6,461.2
   * - ``lane_reroute``
     - lane
     - sign-off, SIGNOFF PASS
     - +39.8
     - 0
     - +10.4
     -
     - 0
     - 2,822.3
   * - ``spe_clock_tree``
     - spe
     - clock tree and repair, hold not converged
     - -17.4
     -
     - -83.9
     -
     -
     -
   * - ``spe_clock_tree``
     - spe
     - global routing, stopped in its 18th extra pass
     -
     -
     -
     -
     -
     -
   * - ``spe_clock_tree`` (second tree, ``6c3fcc7``)
     - spe
     - clock tree and repair, 413 hold buffers
     -
     -
     -
     -
     -
     -
   * - ``spe_clock_tree`` (second tree, ``6c3fcc7``)
     - spe
     - global routing, no overflow after 23 extra passes; top flops 443 to 576 ps at SS on its wires
     - -84.1 (before repair)
     -
     - -96.4 (before repair)
     - 0
     -
     -
   * - ``spe_route`` (``64ddbe5``, grid ``2e7d2eb``)
     - spe
     - clock tree and repair, 3,869 delay buffers, 4,286 hold buffers
     - +1.7
     - 0
     - +8.0
     -
     -
     -
   * - ``spe_route``
     - spe
     - global routing and repair, 410 hold buffers
     - +10.8
     - 0
     - met (15 ps margin)
     - 0
     -
     -
   * - ``spe_route``
     - spe
     - detailed routing, 64 passes, 82 min
     -
     -
     -
     -
     - 9
     -
   * - ``spe_route``
     - spe
     - final, extracted; clock slew over 60 ps at 34 pins (SS)
     - -26.0
     - -215.6
     - +5.2
     -
     - 9
     - 8,244.9
   * - ``spe_route``
     - spe
     - sign-off, SIGNOFF FAIL (equiv, rtl, crossings, routing, lvs, slack, electrical)
     - -26.0
     -
     - +5.3
     -
     - 9 (router), 0 (DRC)
     - 8,244.9
   * - ``spe_closure`` trial, first tree
     - spe
     - global routing from the trial's placement, repeaters on runs over 80 um; 33 clock pins over 50 ps on the route's estimate
     - +31.8
     -
     - +13.0
     - 0
     -
     -
   * - ``spe_closure`` trial, second tree
     - spe
     - global routing, SRAM groups and 65 um runs; 9 clock pins over 50 ps
     - +26.4 (estimate again in one session)
     -
     - +9.6
     - 0
     -
     -
   * - ``spe_closure`` (``f351bef``)
     - spe
     - clock tree and repair, 2,470 delay buffers, 3,816 hold buffers
     - +5.5
     -
     - +7.3
     -
     -
     -
   * - ``spe_closure``
     - spe
     - global routing and repair, 414 hold buffers, 12 tile pins over 100 ps
     - +26.3
     - 0
     - +11.3
     - 0
     -
     -
   * - ``spe_closure``
     - spe
     - detailed routing, 43 min, 0 violations
     -
     -
     -
     -
     - 0
     -
   * - ``spe_closure``
     - spe
     - repair on the routed database, incremental detailed routing stopped (connectivity breaks)
     - -10.2 (extracted, before repair)
     -
     - +3.1
     -
     -
     -
   * - ``spe_closure``
     - spe
     - the same repair, every signal wire removed and the design routed again, 44 min
     -
     -
     -
     -
     - 0
     -
   * - ``spe_closure`` (``b7bcad9``)
     - spe
     - final, extracted; 4 clock pins over 60 ps at SS, 32 slew misses
     - -32.1
     - -46.9
     - +12.0
     -
     - 0
     - 8,162.6
   * - ``spe_closure``
     - spe
     - sign-off, SIGNOFF OPEN (slack, electrical), 27 passed
     - -32.3
     -
     - +12.0
     -
     - 0 (router), 0 (DRC)
     - 8,162.6
   * - ``spe_balance`` (``8fbc937``)
     - spe
     - clock tree and repair, trunk midway, 2,464 delay buffers, 3,840 hold buffers
     - +0.2
     -
     - +9.5
     -
     -
     -
   * - ``spe_balance``
     - spe
     - global routing and repair, 438 slew buffers, 107 hold buffers; tile pins 348.8 to 358.0 ps at SS on the estimate
     - +30.4
     -
     - +14.8
     - 0
     -
     -
   * - ``spe_balance``
     - spe
     - detailed routing, 98 min (spacing rule on 265 clock nets)
     -
     -
     -
     -
     - 0
     -
   * - ``spe_balance``
     - spe
     - repair on the routed database: 8 clock delay buffers, 18 buffers at tile inputs, 32 slew buffers, no hold buffer; every wire routed again, 93 min
     - -35.6 (extracted, before repair)
     -
     - +10.7
     -
     - 0
     -
   * - ``spe_balance`` (``8fbc937``)
     - spe
     - final, extracted; no clock pin over 60 ps at SS; 15 slew misses
     - -5.4
     - -6.9
     - +10.8
     -
     - 0
     -
   * - ``spe_balance``
     - spe
     - sign-off, SIGNOFF OPEN (slack, electrical), 27 passed
     - -5.4
     -
     - +10.8
     -
     - 0 (router), 0 (DRC)
     - 8,148.6
   * - ``spe_second`` trial
     - spe
     - detailed routing of the routed database with three nets' wires removed, stopped (DRT-1231) 9 min in
     -
     -
     -
     -
     -
     -
   * - ``spe_second`` (``cc4cf84``)
     - spe
     - second routed repair: 89 buffers at 81 tile inputs, 140 slew buffers, 9 resizes; every wire routed again, 119 min
     - -5.4 (extracted, before repair)
     -
     - +10.8
     -
     - 0
     -
   * - ``spe_second``
     - spe
     - threshold-voltage swap, 17 drivers; 18 slew misses at cell pins, none at tile inputs
     - +8.5
     - 0
     - +8.8
     -
     - 0
     -
   * - ``spe_second`` (``1ed1032``)
     - spe
     - local repair, 61 nets routed with the rest held; sign-off failed lvs and routing (extraction had dropped the router's patches)
     - +14.6
     - 0
     - +10.2
     -
     - 0
     -
   * - ``spe_second`` (``810740d``)
     - spe
     - the same, extracted in a session of its own; final, extracted, no slew miss
     - +14.6
     - 0
     - +10.2
     -
     - 0
     - 8,172.8
   * - ``spe_second``
     - spe
     - sign-off, SIGNOFF FAIL (routing), 28 passed; with the routing row in the pending list, SIGNOFF OPEN
     - +14.6
     -
     - +10.2
     -
     - 0 (router), 0 (DRC), 6 (routing check)
     - 8,172.8
   * - ``spe_spacing`` (``0f342eb``)
     - spe
     - spacing rounds on the local repair's database: 6, 1 and 1 markers routed again, none left in the fourth check, 9 min
     - +14.1
     - 0
     - +10.2
     -
     - 0
     - 8,172.8
   * - ``spe_spacing``
     - spe
     - sign-off, SIGNOFF PASS, 29 passed, ``signoff/pending`` empty
     - +14.1
     -
     - +10.2
     -
     - 0 (router), 0 (DRC), 0 (routing check)
     - 8,172.8
   * - ``array_depth``
     - two elements (RTL)
     - ring test at fabric depths 125 to 120: completes down to 123 beats, deadlock at 122 and below
     -
     -
     -
     -
     -
     -
   * - ``release_1.0`` (``ef5a17f``)
     - lane
     - clean-checkout ``make signoff``: SIGNOFF PASS, 28 passed; ``--release`` SIGNOFF PASS
     - +39.8
     -
     - +10.4
     -
     - 0 (router), 0 (DRC), 0 (routing check)
     - 2,822.3
   * - ``release_1.0`` (``ef5a17f``)
     - spe
     - clean-checkout ``make signoff``, layout built at 0f342eb: SIGNOFF PASS, 30 passed; ``--release`` SIGNOFF PASS; own checks 17 pass
     - +14.1
     -
     - +10.2
     -
     - 0 (router), 0 (DRC), 0 (routing check)
     - 8,172.8
   * - ``power_breakdown``
     - spe
     - release 1.0's sign-off power sorted by part: 131.8 mW, of which 50.3 in the tiles, 58.9 in the SRAMs
       (*estimate*) and 22.6 in the top's cells
     -
     -
     -
     -
     -
     - 8,172.8
   * - ``spe_power``
     - lane
     - layout rebuilt, equal to release 1.0's; sign-off with the new top RTL: SIGNOFF PASS, 28 passed, 3.29 mW
     - +39.8
     -
     - +10.4
     -
     - 0 (router), 0 (DRC), 0 (routing check)
     - 2,822.3
   * - ``spe_power``
     - spe
     - global route, new RTL and clock tree
     - +15.9
     -
     - +13.1
     - 0
     -
     -
   * - ``spe_power``
     - spe
     - repairs and local routings to ``5_7_local``: +8.0 / +8.0 ps extracted at ``5_5_vt``; power check
       82.9 mW (*estimate*); first spacing round 507 markers, stopped in the second
     - +8.0
     -
     - +8.0
     -
     - 0 (router), 507 (spacing check)
     -
   * - ``register_reset``
     - lane
     - layout rebuilt, equal to release 1.0's; SIGNOFF PASS, 28 passed, 3.29 mW
     - +39.8
     -
     - +10.4
     -
     - 0 (router), 0 (DRC), 0 (routing check)
     - 2,822.3
   * - ``register_reset``
     - spe
     - global route, register port repair
     - +28.4
     - 0
     - +14.9
     - 0
     -
     -
   * - ``register_reset``
     - spe
     - final layout, SIGNOFF FAIL (slack, electrical, drc, gatesim; routing, constrained, exceptions open);
       81.1 mW (*estimate*)
     - -2.8
     - -6.3
     - +10.5
     -
     - 0 (router), about 500 (routing check), 321 (DRC)
     - 8,271.2
   * - ``whole_route``
     - spe
     - final layout after routings of the whole design, SIGNOFF OPEN (routing, drc, constrained,
       exceptions open under rows); 81.2 mW (*estimate*)
     - +14.7
     - 0
     - +12.6
     -
     - 0 (router), 2 (routing check), 1 (DRC)
     - 8,295.4
   * - ``scan_clear``
     - spe
     - final layout with the serving-state flops on chain 8 and a checked local routing, SIGNOFF OPEN
       (constrained, exceptions open under 'tool:' rows); lane SIGNOFF PASS; 81.2 mW (*estimate*)
     - +14.7
     - 0
     - +12.6
     -
     - 0 (router), 0 (routing check), 0 (DRC)
     - 8,295.8

Placement pictures of the last runs: ``lane_placement.png`` and ``spe_placement.png`` (flops blue, clock
gates red, logic green, buffers orange, tiles and SRAMs grey, channel blockages outlined).
