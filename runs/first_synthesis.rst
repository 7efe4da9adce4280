First synthesis of both levels
==============================

Both levels were synthesized with ``make lane spe`` (``flow/lib/synth.tcl``) at the slow corner, with the
three threshold flavours, LVT first, no adder map and ``synth -noabc`` ahead of ABC's delay script at the
core period. ``DFFHQx4`` is barred, so every flop maps to ``DFFHQNx1``, which has the scan twin ``SDFHx1``.
The clock gates of the RTL are kept as ``ICGx1`` instances. The top reads the lane as a black box through
the lane's own slow view. The lane's RTL was at commit ``ddcf1ea`` and the top's at ``6b9db4d``.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Cells
     - Flops
     - Clock gates
     - Buffers and ties
     - Cell area (um2)
   * - lane
     - 26,000
     - 20,418
     - 2,007
     - 37
     - 1,131
     - 2,525
   * - spe
     - 16,000
     - 37,608
     - 10,431
     - 76
     - 2,317
     - 5,255

The spe count includes its 8 lane instances and 12 SRAMs, and its cell area leaves them out. From the
report (``build/flow/spe/1_synth.stat``)::

    37608 4.42E+04 cells
    10431  3041.68   DFFHQNx1_ASAP7_75t_L
     7169  313.572   INVx1_ASAP7_75t_R

The lane is 21% under its plan. The top is 2.35 times its plan. Its register inventory of about 10,000
flops came out at 10,431, but every flop of ASAP7 has only an inverted output, so a register that feeds
another register or a port directly takes an inverter (7,188 in all), and the other 17,652 cells are the
logic and 2,317 buffers and ties. The 16,000 of the plan had counted about 6,000 cells beside the
registers. All levels together hold 8 x 20,418 + 37,588 = 200,932 cells against the planned 224,000, and
the top stays within 1.5 times the specification's 32,000, so the column depth stays at 2,048 points.

With the scan flops in, the lane's cell area is 2,672 um2, which at 58% gives a tile of 71.8 x 68.3 um
(aspect 1.05). Eight of them in two columns and four rows with 10.8 um channels make an array of 154.4 x
305.6 um, and the top's die, sized around that array, the halo zone and the feeder strip, is 273.3 x 308.1 um
(``runs/placement_3.rst``), inside the planned 314 x 316 um.
