result_flat
===========

The second result: flat timing across the hierarchy in which the stall and operand paths meet setup and
hold at SS and FF in both modes, on the layout of the run ``spe_balance`` (commit 8fbc937 for the layout,
the own checks' runner ``scripts/signoff_checks.sh`` for the flat timing). ``scripts/flat_timing.sh`` read
both final netlists flat, the top's SPEF and the lane's SPEF on every tile, one mode and corner a session,
with the sign-off constraints of the top.

Every stall group (the top's flag logic into each tile's flag copies, and each tile's flag copies through
its stall decode to its stage clock gates) and every operand group meets setup and hold at SS and FF, in
``func`` and in ``shift``. The worst setup of the two groups is +5.1 ps at SS (``active_op[1]`` into
``u_lane_7``'s flag copy ``flags[3]``), and the worst hold +31.1 ps at FF (``lane_ym[9]`` into ``u_lane_0``'s
operand register). The flat run as a whole meets setup and hold at both corners in both modes, the worst
hold being +9.8 ps at FF outside these groups. In ``spe_closure`` the groups' worst were +11.4 ps of setup
and +3.7 ps of hold, and the whole run missed setup by 23.3 ps on two port paths; in ``spe_route`` the stall
paths missed by 101.8 ps.

.. list-table:: Flat timing, worst of the whole design (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +5.1
     - +27.6
   * - func, FF
     - +219.1
     - +9.8
   * - shift, SS
     - +244.2
     - +27.6
   * - shift, FF
     - +619.1
     - +9.8

The views against flat timing
-----------------------------

``scripts/boundary_timing.tcl`` times the top's own netlist through the lane's views at each corner and
takes the worst slack of the paths into each tile's flag and operand pins, beside the flat run's worst slack
of the paths through the same pins. The tables below are made by ``scripts/boundary_table.py`` from its
logs. The views are computed for input transitions of 10 to 100 ps and state 100 ps as each input's limit.
On setup they agree with flat timing within 12.4 ps at SS and 10.9 ps at FF, mostly reading lower (the
views pessimistic; up to 9.9 ps higher on three operand groups at SS), and that is why the top's sign-off
misses by 5.4 ps on the flags of ``u_lane_7`` and ``u_lane_5`` while the flat paths meet by 5.1 and 9.1 ps.
On hold they read higher (the views optimistic), by at most 17.6 ps at SS and 10.5 ps at FF (14.6 ps in
``spe_closure``), which the flat groups' hold of at least +31.1 ps at FF covers. Before the
views bounded the transition (the layout of 64ddbe5), setup through them read up to 221.5 ps better than
flat.

SS:

.. list-table::
   :header-rows: 1

   * - Group
     - Tile
     - Setup, views
     - Setup, flat
     - Difference
     - Hold, views
     - Hold, flat
     - Difference
   * - stall to flags
     - u_lane_0
     - 144.0
     - 143.6
     - 0.4
     - 310.7
     - 301.5
     - 9.2
   * - stall to flags
     - u_lane_1
     - 16.4
     - 27.7
     - -11.3
     - 410.5
     - 396.9
     - 13.6
   * - stall to flags
     - u_lane_2
     - 206.4
     - 213.5
     - -7.1
     - 223.3
     - 211.4
     - 11.9
   * - stall to flags
     - u_lane_3
     - 19.0
     - 28.5
     - -9.5
     - 328.3
     - 323.7
     - 4.6
   * - stall to flags
     - u_lane_4
     - 165.0
     - 175.4
     - -10.4
     - 234.0
     - 231.8
     - 2.2
   * - stall to flags
     - u_lane_5
     - -1.5
     - 9.1
     - -10.6
     - 350.9
     - 342.2
     - 8.7
   * - stall to flags
     - u_lane_6
     - 86.2
     - 84.9
     - 1.3
     - 362.4
     - 345.8
     - 16.6
   * - stall to flags
     - u_lane_7
     - -5.4
     - 5.1
     - -10.5
     - 424.5
     - 417.2
     - 7.3
   * - operands
     - u_lane_0
     - 286.0
     - 297.1
     - -11.1
     - 109.9
     - 96.7
     - 13.2
   * - operands
     - u_lane_1
     - 94.4
     - 102.8
     - -8.4
     - 197.5
     - 191.6
     - 5.9
   * - operands
     - u_lane_2
     - 304.0
     - 316.4
     - -12.4
     - 120.1
     - 108.4
     - 11.7
   * - operands
     - u_lane_3
     - 132.1
     - 141.6
     - -9.5
     - 218.0
     - 212.9
     - 5.1
   * - operands
     - u_lane_4
     - 487.4
     - 494.7
     - -7.3
     - 118.2
     - 105.5
     - 12.7
   * - operands
     - u_lane_5
     - 280.2
     - 273.7
     - 6.5
     - 213.9
     - 205.2
     - 8.7
   * - operands
     - u_lane_6
     - 543.5
     - 533.6
     - 9.9
     - 143.9
     - 132.4
     - 11.5
   * - operands
     - u_lane_7
     - 298.0
     - 305.7
     - -7.7
     - 200.7
     - 183.1
     - 17.6

Largest difference: 17.6 ps.

FF:

.. list-table::
   :header-rows: 1

   * - Group
     - Tile
     - Setup, views
     - Setup, flat
     - Difference
     - Hold, views
     - Hold, flat
     - Difference
   * - stall to flags
     - u_lane_0
     - 554.2
     - 554.7
     - -0.5
     - 157.5
     - 151.3
     - 6.2
   * - stall to flags
     - u_lane_1
     - 430.9
     - 438.8
     - -7.9
     - 233.5
     - 224.8
     - 8.7
   * - stall to flags
     - u_lane_2
     - 587.7
     - 592.9
     - -5.2
     - 111.0
     - 105.4
     - 5.6
   * - stall to flags
     - u_lane_3
     - 431.5
     - 439.6
     - -8.1
     - 186.4
     - 185.3
     - 1.1
   * - stall to flags
     - u_lane_4
     - 542.2
     - 553.1
     - -10.9
     - 112.5
     - 110.9
     - 1.6
   * - stall to flags
     - u_lane_5
     - 431.3
     - 440.9
     - -9.6
     - 181.8
     - 177.5
     - 4.3
   * - stall to flags
     - u_lane_6
     - 499.9
     - 499.3
     - 0.6
     - 181.7
     - 171.4
     - 10.3
   * - stall to flags
     - u_lane_7
     - 408.0
     - 417.8
     - -9.8
     - 222.7
     - 217.5
     - 5.2
   * - operands
     - u_lane_0
     - 639.5
     - 649.6
     - -10.1
     - 38.9
     - 31.1
     - 7.8
   * - operands
     - u_lane_1
     - 465.1
     - 473.6
     - -8.5
     - 90.6
     - 85.7
     - 4.9
   * - operands
     - u_lane_2
     - 657.7
     - 668.6
     - -10.9
     - 47.8
     - 39.6
     - 8.2
   * - operands
     - u_lane_3
     - 487.3
     - 495.6
     - -8.3
     - 107.0
     - 96.9
     - 10.1
   * - operands
     - u_lane_4
     - 768.6
     - 776.7
     - -8.1
     - 47.5
     - 39.1
     - 8.4
   * - operands
     - u_lane_5
     - 601.1
     - 609.1
     - -8.0
     - 99.1
     - 94.9
     - 4.2
   * - operands
     - u_lane_6
     - 801.5
     - 800.3
     - 1.2
     - 58.2
     - 50.1
     - 8.1
   * - operands
     - u_lane_7
     - 591.0
     - 599.4
     - -8.4
     - 93.8
     - 83.3
     - 10.5

Largest difference: 10.9 ps.

What was not run: the boundary comparison in ``shift``, and flat timing on any corner but SS and FF.
