Runs
====

Every run was made with ``make`` at four threads (``NUM_CORES=4``). Timing is setup at the slow corner
(SS, 0.63 V, 100 C) and hold at the fast corner, with ideal clocks, scan flops and clock gates in, 5% OCV,
33 ps of setup and 8 ps of hold uncertainty, in the functional mode, on wires estimated from the
placement. The top is timed through the lane's timing view written from its placed, unrouted layout and
through the SRAMs' typical views, so its figures are estimates. Overflow is the global router's on the
placed database after ten congestion passes. No run has been routed in detail, so there is no DRC count
yet, and the placement column counts ``check_placement`` violations instead. Cell area leaves out taps,
SRAMs and tiles.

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

Placement pictures of the last runs: ``lane_placement.png`` and ``spe_placement.png`` (flops blue, clock
gates red, logic green, buffers orange, tiles and SRAMs grey, channel blockages outlined).
