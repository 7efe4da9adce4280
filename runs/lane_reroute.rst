Lane routed again without the scan enable's setup
=================================================

The flow now leaves the scan enable's own setup out of its functional repair (``read_constraints`` in
``flow/lib/setup.tcl``), since the enable switches only in shift mode, which sign-off times at 10 ns. At the
top, that setup at the core period had held the resized placement at -82.8 ps into a tile's enable::

    final |       1 |      44 |        7 |      0 |     0 |    +0.0% |  -82.790 |      -82.8 |     -404.4 |      7 | u_lane_1/scan_en

The change is in every stage's inputs, so the lane was placed again (``make flow``, four threads), and its
tree, routes and views were built again with ``make lane-final`` (eight threads from global routing on),
with the same scripts as the lane routing record. The new placement differs from the old one, so the
figures below replace those of the lane routing and lane sign-off records.

Global routing ran without overflow (``Total 541352 123568 22.83% 0 / 0 / 0``), with setup at +1.9 ps and
hold at +11.3 ps on the global route's parasitics before repair, which added 68 hold buffers. Detailed
routing ended clean after six optimization rounds (5,833, 627, 312, 11, 1, 1 and 0 violations), with
73,900 um of wire (M2 25,757, M3 33,353, M4 13,131, M5 1,658) and 209,682 vias.

.. list-table:: Final database, extracted parasitics, functional mode
   :header-rows: 1

   * - Figure
     - Lane routing record
     - This run
   * - setup slack at SS (ps)
     - +54.9
     - +39.8
   * - hold slack at FF (ps)
     - +9.6
     - +10.4
   * - insertion at SS (ps)
     - 169.2 to 191.2
     - 173.2 to 194.8
   * - insertion at FF (ps)
     - 98.6 to 112.5
     - 100.0 to 114.7
   * - skew at SS / FF (ps)
     - 22.0 / 13.9
     - 21.6 / 14.8
   * - worst clock slew (ps)
     - 51.6
     - 48.3
   * - cells, cell area (um2)
     - 21,823, 2,821.7
     - 21,844, 2,822.3

The top's clock script takes the lane's insertion as 184 ps at SS, midway in the new range (sign-off's mean
is 180.5 ps). The views of
this database are the ones that the top is placed and timed against from here on.

Sign-off
--------

``signoff run signoff/lane.toml -j 4 --out build/signoff_lane --record`` ran on this database, its GDS and
the synthesized netlist, in 13 min, with the bench's fix for the all-ones start in::

    SIGNOFF PASS lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Gate simulation passed in all 14 runs. The other figures: setup +39.8 ps at SS, +258.9 ps at TT and +289.0
ps at FF, hold +10.4 ps at FF, a mean clock arrival of 180.5 ps at SS, 21.6 ps of clock skew, 14.3 ps of
port skew, a worst clock slew at TT of 27.0 ps, 0.21% (1.45 mV) of static IR drop against 0.8%, 6.29 mW,
no router or DRC violation (10,272 markers in rules that stock blocks break), and 73,900 um of wire. The
run wrote its 13 figures to ``runs/signoff.csv``.
