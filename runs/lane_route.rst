Lane routing and final database
===============================

The lane was routed from the placed database of the second placement of both levels (20,020 cells, 57.7%
utilization) with the tree of the lane clock tree record, by ``make lane-final`` (``flow/backend.mk``): global
routing with repair and fill (``flow/lib/global_route.tcl``), detailed routing
(``flow/lib/detail_route.tcl``), the final database with its netlist, parasitics and abstract
(``flow/lib/finish.tcl``), the report (``flow/lib/final_report.tcl``), the GDS (``flow/lib/stream.py``) and
one timing view a corner (``flow/lib/views.tcl``). Routing runs used eight threads. Signals use M2 to M5,
clock nets M4 and M5.

Global routing ran without overflow::

    Total           541306        123810           22.87%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 105961 um

On the global route's parasitics the setup slack was +26.3 ps at SS and the hold slack +12.2 ps at FF. Repair
at both corners with a hold margin of 15 ps added 43 hold buffers. Fill then stopped the first run::

    [ERROR DPL-0050] No fillers found for RVTN.

Each threshold flavour's rows need fill of the same flavour, so fill and decap cells now come in all three.
The second run placed 23,955 of them before detailed routing, which took 5 min 30 s and ended clean after four
optimization rounds (5,360, 607, 351, 4 and 0 violations). The wire length is 73,388 um (M2 25,818, M3 33,130,
M4 13,026, M5 1,414) with 209,081 vias. The kit has no antenna rules, and ``check_antennas`` found none.

The first final database read its own clock nets back from SPEF without parasitics (STA-1652). Its figures are
not kept; the cause and the fix are in the lane clock tree record. The database below was built again from the
tree stage.

.. list-table:: Final database, extracted parasitics, functional mode
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup slack (ps)
     - +54.9
     - +289.5
   * - hold slack (ps)
     - +32.9
     - +9.6
   * - insertion from the clock pin (ps)
     - 169.2 to 191.2
     - 98.6 to 112.5
   * - skew (ps)
     - 22.0
     - 13.9

Setup at the global route was 28.6 ps worse than on the extracted wires. The worst clock slew over the 2,529
pins of the tree is 51.6 ps, under the kit's 60 ps. The final report fails on any pin over that limit. With
the limit set to 40 ps as a bad input, it failed on 15 pins (the outputs of the three largest gates and the
inputs of their middle buffers, the worst at a middle buffer's input). The design has 21,823 cells and 2,821.7
um2 of cell area without taps, fill and decaps, against 2,658.5 um2 placed.
