Second placement of both levels
===============================

With the scan enable free in the flow, the resets bounded from an input delay and supplies connected after
every stage (``runs/placement_1.rst``), ``make flow`` placed both levels again. The lane (RTL at
``ddcf1ea``) is final for this round. The top's first try stopped in detailed placement on one west port
buffer (``DPL-0036``, ``input1075``, setup +20.6 ps after repair): the halo banks stand flush with the
core's west edge, and the nearest row lay beyond the default search of about 27 um. The search is now 60
um across and 30 um up, and the second try (RTL at ``6b9db4d``) placed, with the figures below and two
faults that its own checks found.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Cell area (um2)
     - Utilization
   * - lane
     - +82.4
     - 0
     - +3.9
     - 0
     - 2,658.5
     - 57.7%
   * - spe
     - +140.2
     - 0
     - -1.2
     - 377
     - 6,391.0
     - 27%

Timing is at the slow corner for setup and the fast corner for hold, with ideal clocks, scan flops and
clock gates in, 5% OCV and 33 ps of setup uncertainty, in the functional mode with the scan enable held at
0. Overflow is the global router's after ten congestion passes.

The lane's worst paths all start at an adder's operand register and end in its alignment stage, the
exponent compare that selects the smaller operand and its shift amount. From ``3_place.setup.rpt``:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``sum_xy[24]$_SDFF_PP1_``
     - ``u_sum_all.align_smaller[1]$_DFF_P_``
     - +82.4
   * - ``input_xm[24]$_DFF_P_``
     - ``u_sum_x.align_smaller[10]$_DFF_P_``
     - +97.4
   * - ``input_zp[28]$_DFF_P_``
     - ``u_sum_z.align_smaller[0]$_DFF_P_``
     - +107.8
   * - ``u_product_neighbours.product_rows[116]$_DFF_P_``
     - ``u_product_neighbours.product_exponent[9]$_DFF_P_``
     - +108.3
   * - ``g_product_centre_delay[8].stage[23]$_DFF_P_``
     - ``u_update.align_smaller[0]$_DFF_P_``
     - +108.5

The worst has 23 gates and arrives at 967 ps against 1,055 ps required. The lane's ports keep more room:
``flag_next`` into the flag copies has +322.6 ps after its 700 ps budget and ``result`` +377.0 ps after
550 ps. No path needs an RTL change at this stage.

``scripts/check_floorplan.tcl`` failed the top on its channels::

    FAIL keep-outs: 10 logic cells in the channel at 112.3 69.4
    FAIL keep-outs: 20 logic cells in the channel at 112.3 148.5

They were feeder output registers that the 10.8 um feeder strip had no room for. The global router's
overflow gathered in the same place, where the plane zone, the top of the east halo column and the feeder
strip meet (``3_place.congestion.rpt``: plane read data, read registers and operand nets at x 68 to 100
um, y 216 to 272 um). Hard blockages over the channels made detailed placement fail on 689 repair
buffers that had no row within reach (``DPL-0036``), so the channels stay soft and the feeder strip was
widened to 16.2 um (``runs/placement_3.rst``).
