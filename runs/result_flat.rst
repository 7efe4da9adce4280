result_flat
===========

The second result: flat timing across the hierarchy in which the stall and operand paths meet setup and
hold at SS and FF in both modes, on the closed layout of the run ``spe_closure`` (commit b7bcad9 for the
layout, the own checks' runner ``scripts/signoff_checks.sh`` for the flat timing). ``scripts/flat_timing.sh``
read both final netlists flat, the top's SPEF and the lane's SPEF on every tile, one mode and corner a
session, with the sign-off constraints of the top.

Every stall group (the top's flag logic into each tile's flag copies, and each tile's flag copies through
its stall decode to its stage clock gates) and every operand group meets setup and hold at SS and FF, in
``func`` and in ``shift``. The worst setup of the two groups is +11.4 ps at SS (``flags_q[3]`` into
``u_lane_1``'s flag copy), and the worst hold +3.7 ps at FF (``lane_zp[223]`` into ``u_lane_6``'s operand
register). The flat run as a whole misses setup at SS on two endpoints outside these groups, by 23.3 and
6.1 ps, from the port ``halo_xp_valid`` into its link's occupancy count, which ``signoff/pending`` lists. In
``spe_route`` the stall paths missed by 101.8 ps and the operands by 27.9 ps.

.. list-table:: Flat timing, worst of the whole design (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - -23.3 (2 endpoints, port halo_xp_valid)
     - +32.3
   * - func, FF
     - +221.4
     - +3.7
   * - shift, SS
     - +250.7
     - +32.3
   * - shift, FF
     - +620.8
     - +3.7

The views against flat timing
-----------------------------

``scripts/boundary_timing.tcl`` times the top's own netlist through the lane's views at each corner and
takes the worst slack of the paths into each tile's flag and operand pins, beside the flat run's worst slack
of the paths through the same pins. The views are now computed for input transitions of 10 to 100 ps and
state 100 ps as each input's limit, and they agree with flat timing within 12.4 ps on setup, where they read
lower, and within 14.6 ps on hold, where they read higher. Before the change (views for a sharp edge, the
layout of 64ddbe5) setup through the views read up to 221.5 ps better than flat. The hold difference is the
views' optimism that the project's hold margin covers, in line with the 4 to 6 ps that blocks lose flat
elsewhere, and is larger here at SS.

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
     - 126.9
     - 127.1
     - -0.2
     - 327.2
     - 317.3
     - 9.9
   * - stall to flags
     - u_lane_1
     - 0.4
     - 11.4
     - -11.0
     - 448.3
     - 434.9
     - 13.4
   * - stall to flags
     - u_lane_2
     - 218.0
     - 225.9
     - -7.9
     - 241.1
     - 229.2
     - 11.9
   * - stall to flags
     - u_lane_3
     - 8.6
     - 20.0
     - -11.4
     - 349.5
     - 344.4
     - 5.1
   * - stall to flags
     - u_lane_4
     - 194.2
     - 205.0
     - -10.8
     - 274.9
     - 274.2
     - 0.7
   * - stall to flags
     - u_lane_5
     - 28.5
     - 40.5
     - -12.0
     - 408.7
     - 403.6
     - 5.1
   * - stall to flags
     - u_lane_6
     - 96.7
     - 106.2
     - -9.5
     - 349.3
     - 347.4
     - 1.9
   * - stall to flags
     - u_lane_7
     - 12.2
     - 24.0
     - -11.8
     - 494.0
     - 482.1
     - 11.9
   * - operands
     - u_lane_0
     - 287.2
     - 298.5
     - -11.3
     - 115.2
     - 101.1
     - 14.1
   * - operands
     - u_lane_1
     - 21.1
     - 24.7
     - -3.6
     - 213.7
     - 204.8
     - 8.9
   * - operands
     - u_lane_2
     - 305.1
     - 317.5
     - -12.4
     - 129.1
     - 114.5
     - 14.6
   * - operands
     - u_lane_3
     - 102.7
     - 111.4
     - -8.7
     - 248.8
     - 235.8
     - 13.0
   * - operands
     - u_lane_4
     - 493.4
     - 500.6
     - -7.2
     - 116.4
     - 103.6
     - 12.8
   * - operands
     - u_lane_5
     - 212.6
     - 217.6
     - -5.0
     - 198.4
     - 186.6
     - 11.8
   * - operands
     - u_lane_6
     - 616.9
     - 620.5
     - -3.6
     - 94.4
     - 81.7
     - 12.7
   * - operands
     - u_lane_7
     - 239.8
     - 245.9
     - -6.1
     - 237.5
     - 223.6
     - 13.9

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
     - 551.8
     - 552.7
     - -0.9
     - 160.1
     - 153.4
     - 6.7
   * - stall to flags
     - u_lane_1
     - 439.6
     - 448.4
     - -8.8
     - 249.9
     - 241.1
     - 8.8
   * - stall to flags
     - u_lane_2
     - 599.7
     - 605.2
     - -5.5
     - 114.9
     - 109.1
     - 5.8
   * - stall to flags
     - u_lane_3
     - 441.5
     - 451.7
     - -10.2
     - 194.1
     - 193.2
     - 0.9
   * - stall to flags
     - u_lane_4
     - 568.7
     - 575.7
     - -7.0
     - 123.2
     - 121.8
     - 1.4
   * - stall to flags
     - u_lane_5
     - 451.3
     - 459.2
     - -7.9
     - 209.3
     - 207.7
     - 1.6
   * - stall to flags
     - u_lane_6
     - 533.6
     - 533.8
     - -0.2
     - 167.2
     - 156.4
     - 10.8
   * - stall to flags
     - u_lane_7
     - 416.9
     - 422.9
     - -6.0
     - 262.9
     - 258.8
     - 4.1
   * - operands
     - u_lane_0
     - 648.7
     - 659.1
     - -10.4
     - 34.8
     - 26.5
     - 8.3
   * - operands
     - u_lane_1
     - 440.2
     - 443.5
     - -3.3
     - 99.6
     - 96.4
     - 3.2
   * - operands
     - u_lane_2
     - 664.5
     - 675.5
     - -11.0
     - 47.1
     - 37.9
     - 9.2
   * - operands
     - u_lane_3
     - 487.1
     - 496.3
     - -9.2
     - 118.1
     - 108.1
     - 10.0
   * - operands
     - u_lane_4
     - 780.3
     - 788.4
     - -8.1
     - 34.8
     - 26.2
     - 8.6
   * - operands
     - u_lane_5
     - 556.5
     - 563.6
     - -7.1
     - 85.7
     - 80.1
     - 5.6
   * - operands
     - u_lane_6
     - 852.6
     - 856.0
     - -3.4
     - 12.6
     - 3.7
     - 8.9
   * - operands
     - u_lane_7
     - 578.5
     - 586.5
     - -8.0
     - 108.1
     - 101.0
     - 7.1

What was not run: the boundary comparison in ``shift``, and flat timing on any corner but SS and FF.
