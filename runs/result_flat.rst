result_flat
===========

The second result: flat timing across the hierarchy in which the stall and operand paths meet setup and
hold at SS and FF in both modes, on the layout that passed the top's sign-off in the run ``spe_spacing``
(the stages of commit 0f342eb; the own checks' runner ``scripts/signoff_checks.sh`` for the flat timing).
``scripts/flat_timing.sh`` read both final netlists flat, the top's SPEF and the lane's SPEF on every tile,
one mode and corner a session, with the sign-off constraints of the top.

Every stall group (the top's flag logic into each tile's flag copies, and each tile's flag copies through
its stall decode to its stage clock gates) and every operand group meets setup and hold at SS and FF, in
``func`` and in ``shift``. The worst setup of the groups is +25.9 ps at SS (``active_op[2]`` into
``u_lane_7``'s flag copy ``flags[0]``), and the worst hold +32.4 ps at FF (``lane_ym[9]`` into ``u_lane_0``'s
operand register ``input_ym[9]``). The flat run as a whole meets setup and hold at both corners in both
modes, the worst hold being +8.4 ps at FF on the input ``halo_xp_data[34]``, outside these groups. On the
layout of ``spe_balance`` the groups' worst were +5.1 ps of setup and +31.1 ps of hold; in ``spe_closure``
+11.4 ps and +3.7 ps, and in ``spe_route`` the stall paths missed setup by 101.8 ps.

.. list-table:: Flat timing, worst of the whole design (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +25.9
     - +27.9
   * - func, FF
     - +235.2
     - +8.4
   * - shift, SS
     - +241.5
     - +27.9
   * - shift, FF
     - +620.7
     - +8.4

The worst paths of each group into each tile are the ``Setup, flat`` and ``Hold, flat`` columns of the
tables below. The stall groups through each tile's own flag copies to its clock gates read the same in
every tile (+650.8 ps of setup and +201.3 ps of hold at SS, +853.2 and +107.2 ps at FF).

The views against flat timing
-----------------------------

``scripts/boundary_timing.tcl`` times the top's own netlist through the lane's views at each corner and
takes the worst slack of the paths into each tile's flag and operand pins, beside the flat run's worst slack
of the paths through the same pins. The tables below are made by ``scripts/boundary_table.py`` from its
logs, run as::

    CORNER=slow MODE=func OUT=build/boundary NETLIST=build/flow/spe/final/spe.v \
      SPEF=build/flow/spe/final/spe_slow.spef VIEW=build/flow/lane/final/lane_slow.lib \
      FLAT=build/signoff_checks/flat_timing/flat_func_slow.rpt sta -no_init -exit scripts/boundary_timing.tcl

The views are computed for input transitions of 10 to 100 ps and state 100 ps as each input's limit. On
setup they read lower than flat timing in all but one group, by up to 14.3 ps at SS and 11.2 ps at FF (the
views pessimistic), and 1.0 ps higher on ``u_lane_0``'s flags at SS. That is why the top's sign-off reads
+14.1 ps on the flags of ``u_lane_7`` where the flat path meets by 25.9 ps. On hold they read higher (the
views optimistic), by at most 17.5 ps at SS and 10.5 ps at FF, which the flat groups' hold of at least
+32.4 ps at FF covers. Of the 16 groups, 10 differ by more than 10 ps on setup and 10 on hold at SS, and 6
on setup and 3 on hold at FF (by at most 11.2 ps), so the views agree with flat timing within about 10 ps
only at FF. Before the views bounded the transition (the layout of 64ddbe5), setup through them read up
to 221.5 ps better than flat.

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
     - 146.1
     - 145.1
     - 1.0
     - 311.6
     - 302.2
     - 9.4
   * - stall to flags
     - u_lane_1
     - 30.8
     - 42.3
     - -11.5
     - 412.6
     - 398.9
     - 13.7
   * - stall to flags
     - u_lane_2
     - 211.7
     - 218.0
     - -6.3
     - 225.9
     - 214.0
     - 11.9
   * - stall to flags
     - u_lane_3
     - 35.1
     - 47.1
     - -12.0
     - 330.0
     - 323.8
     - 6.2
   * - stall to flags
     - u_lane_4
     - 149.2
     - 159.3
     - -10.1
     - 274.0
     - 257.8
     - 16.2
   * - stall to flags
     - u_lane_5
     - 24.4
     - 34.1
     - -9.7
     - 348.7
     - 340.4
     - 8.3
   * - stall to flags
     - u_lane_6
     - 29.2
     - 43.5
     - -14.3
     - 360.3
     - 344.1
     - 16.2
   * - stall to flags
     - u_lane_7
     - 14.1
     - 25.9
     - -11.8
     - 422.2
     - 415.9
     - 6.3
   * - operands
     - u_lane_0
     - 289.3
     - 300.6
     - -11.3
     - 111.1
     - 97.7
     - 13.4
   * - operands
     - u_lane_1
     - 76.9
     - 85.6
     - -8.7
     - 202.5
     - 196.6
     - 5.9
   * - operands
     - u_lane_2
     - 307.8
     - 320.3
     - -12.5
     - 123.0
     - 110.3
     - 12.7
   * - operands
     - u_lane_3
     - 107.3
     - 116.9
     - -9.6
     - 229.1
     - 215.0
     - 14.1
   * - operands
     - u_lane_4
     - 483.7
     - 491.2
     - -7.5
     - 121.3
     - 108.6
     - 12.7
   * - operands
     - u_lane_5
     - 207.7
     - 219.9
     - -12.2
     - 217.3
     - 208.7
     - 8.6
   * - operands
     - u_lane_6
     - 480.3
     - 492.6
     - -12.3
     - 144.5
     - 133.0
     - 11.5
   * - operands
     - u_lane_7
     - 265.2
     - 276.1
     - -10.9
     - 205.2
     - 187.7
     - 17.5

Largest difference: 17.5 ps.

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
     - 550.9
     - 551.2
     - -0.3
     - 158.7
     - 152.6
     - 6.1
   * - stall to flags
     - u_lane_1
     - 455.2
     - 463.6
     - -8.4
     - 234.9
     - 226.2
     - 8.7
   * - stall to flags
     - u_lane_2
     - 586.1
     - 591.1
     - -5.0
     - 113.2
     - 107.6
     - 5.6
   * - stall to flags
     - u_lane_3
     - 454.8
     - 463.5
     - -8.7
     - 188.4
     - 185.9
     - 2.5
   * - stall to flags
     - u_lane_4
     - 536.4
     - 543.1
     - -6.7
     - 135.1
     - 125.1
     - 10.0
   * - stall to flags
     - u_lane_5
     - 433.1
     - 443.8
     - -10.7
     - 182.0
     - 177.8
     - 4.2
   * - stall to flags
     - u_lane_6
     - 457.2
     - 468.4
     - -11.2
     - 181.1
     - 171.0
     - 10.1
   * - stall to flags
     - u_lane_7
     - 402.8
     - 412.3
     - -9.5
     - 222.9
     - 218.0
     - 4.9
   * - operands
     - u_lane_0
     - 644.7
     - 654.9
     - -10.2
     - 40.4
     - 32.4
     - 8.0
   * - operands
     - u_lane_1
     - 453.6
     - 462.0
     - -8.4
     - 93.7
     - 86.9
     - 6.8
   * - operands
     - u_lane_2
     - 661.3
     - 672.4
     - -11.1
     - 49.6
     - 41.0
     - 8.6
   * - operands
     - u_lane_3
     - 485.4
     - 494.1
     - -8.7
     - 108.7
     - 98.6
     - 10.1
   * - operands
     - u_lane_4
     - 766.0
     - 774.3
     - -8.3
     - 50.5
     - 42.0
     - 8.5
   * - operands
     - u_lane_5
     - 571.2
     - 582.2
     - -11.0
     - 101.6
     - 97.4
     - 4.2
   * - operands
     - u_lane_6
     - 760.3
     - 771.3
     - -11.0
     - 59.7
     - 51.6
     - 8.1
   * - operands
     - u_lane_7
     - 585.5
     - 593.5
     - -8.0
     - 96.5
     - 86.0
     - 10.5

Largest difference: 11.2 ps.

What was not run: the boundary comparison in ``shift``, and flat timing on any corner but SS and FF.
