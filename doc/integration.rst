==============================
Pearlite-SPE Integration Notes
==============================

Pearlite-SPE is placed beside a fabric router that abuts its west edge, and the wafer repeats the pair. The
element exchanges halos with its four neighbours in x and y through the fabric and returns its results to
the router, and the host drives it through the register port. Its ports and registers are specified in the
Pearlite-SPE Interface, and its sizes are derived in the Pearlite-SPE Specification.


Array contract
==============

The array must provide the following for the elements to run without loss or deadlock.

Fabric depth
   The fabric holds at least 125 beats on each link and direction between two elements, besides the
   elements' own buffers, as derived in the Specification, section Fabric buffering. With less, two
   neighbours can stop at a sweep boundary, each waiting for the other.

Links without a neighbour
   On each link that has no neighbour, the fabric sends the beats that a neighbour would send, 256 for
   each SEND and 256 for each sweep, in the word layout of the Specification, section Data layout. Their
   points stand for the grid beyond the edge. Without them, an edge element waits for ever in its first
   sweep.

Column data
   For LOAD, the fabric delivers each element's column on its xm link as 256 beats in word order.

Command order
   A problem runs on all elements of the array in these steps:

   1. All elements run LOAD. For each problem after the first, the column data is sent only after all
      elements have finished the previous problem's DISCARD.
   2. Once all elements have finished LOAD, they run SEND. No halo beat is then on a link while an element
      loads.
   3. All elements run RUN with the same total number of sweeps, in one RUN command or several.
   4. Each element runs DISCARD after its last RUN, to take the neighbours' last results from its links.

   An element has finished a command when ``STATUS`` shows it idle. The parameters of a sweep (bounds,
   coefficients, ``COEF_LEN``) and ``SWEEPS`` are written before the command that uses them.


Clock and reset
===============

``clk`` and ``reg_clk`` enter at the south edge and are asynchronous to each other. The cap on the clock
insertion delay, which matches the element to the router and the neighbours, and the skew limit are given in
the Specification, section Clocking. The port budgets count from the mean clock arrival (Interface, section
Port timing).

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and synchronized inside, and their minimum lengths
are given in the Specification, section Resets. From power-up until the element's core reset has taken
effect, two rising edges of ``clk`` after ``rst_n`` falls, ``halo_<n>_ready`` and ``out_valid`` come from
the power-up state of their flops and can be high. The router must ignore the element's ports until then.
In the same way the host ignores ``reg_ack`` until two rising edges of ``reg_clk`` after ``reg_rst_n``
falls. A core reset alone loses the beats that the element holds and
abandons its command, so a problem in progress cannot continue on that element. A register reset alone leaves
the computation running. In ``shift`` both clocks run at 10 ns with ``scan_en`` high, and the nine chains
are reached through ``scan_in`` and ``scan_out``.


Pins
====

The four halo links and the output port use 1,290 signal pins on M4 and M6 along the west edge, where the
router abuts. The clocks, resets, register port and scan ports are on the south edge. The LEF abstract gives
every pin's position and layer.


Power feed
==========

The element is designed on the assumption that wafer integration feeds each rail from above through bumps
on a 50 um grid with 16 um pads. Sign-off takes the M9 points under each pad as the supply sources, so the
element's static drop is analysed from those points. This assumption is to be confirmed by wafer
integration. The power estimate and the grid are given in the Specification, section Power.


Hand-off views
==============

The Makefile builds the views below from a clean checkout with the installed tools. None of them is kept in
the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - View
     - ``lane``
     - ``spe``
     - Notes
   * - GDS
     - yes
     - yes
     - The top's layout places the tile eight times.
   * - LEF abstract
     - yes
     - yes
     - Outline, pins and obstructions.
   * - Liberty
     - SS and FF
     - SS and FF
     - Timing models at the corners of the Specification, section Clocks, modes and corners. Arcs through
       the SRAMs rest on their typical views with the 10% derate and are estimates.
   * - Netlist
     - yes
     - yes
     - The final netlist, scan chains in.
   * - SPEF
     - yes
     - yes
     - Extracted parasitics of the final layout.
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``
     - The constraints of each mode, with the port budgets of the Interface.
