Top power breakdown
===================

Sign-off of release 1.0 (run ``release_1.0``, commit ef5a17f, layout built at 0f342eb) measured 131.8 mW
for the element at TT with the workload's activity. ``scripts/power_breakdown.tcl`` sorts that figure by
part of the design from sign-off's own files: the per-instance power of the top and of the lane, the
activity that sign-off annotated, its clock group and the limits' ``macro_mw``. It reads the routed top
database (``6_final.odb``, checked against the hash in sign-off's report), sorts every cell by the origin
classes of ``scripts/cell_budget.tcl``, which it runs for the hold buffers' path classes and whose
``origin`` and ``group_of`` procs it takes from that script, and follows the clock nets from the gates and
buffers to the flops, SRAMs and tiles they reach. It ran on the release's build::

    BLOCK=spe OUT=/var/cache/pearlite/release/build/flow/spe NUM_CORES=4 REPORT=/var/cache/pearlite/h_power/spe_power.rpt \
      openroad -threads 4 -no_init -exit scripts/power_breakdown.tcl

The sign-off folders are found beside the flow folder (``SIGNOFF_OUT``, ``LANE_SIGNOFF_OUT`` and ``LIMITS``
name others). The report goes to ``REPORT``, with every instance, its class, part, unit, gate and power in
``spe_power.tsv`` beside it. The run took 2 minutes 14 seconds, about one of them in the cell budget's own
run, and ended with::

    [INFO FLW-0239] every sum within 0.5% of sign-off's figures, report /var/cache/pearlite/h_power/spe_power.rpt

The script's own timer session reads the kit's typical cell libraries, sign-off's copies of the macro
views, its TT parasitics, port loads and activity, and reproduces sign-off's power of every standard cell
and SRAM exactly (53.471288 mW against 53.471288 mW, worst cell off by 0). With the kit's own SRAM views
instead of sign-off's copies it gave the standard cells 0.09 mW less. The flops' and SRAMs' pins other than
the clock are then given no toggles at their annotated duty, which leaves the internal power of the clock
pin alone. Every figure below is in mW at TT. The SRAMs have typical views only, and their power is what
those views and the limits' ``macro_mw`` state, so every figure that includes them is an *estimate*.

Totals
------

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - top standard cells, sign-off's clock group
     - 4,661
     - 6.909
     - 4.001
     - 0.012
     - 10.922
   * - top standard cells, sequential (flops)
     - 10,431
     - 5.413
     - 0.606
     - 0.029
     - 6.048
   * - top standard cells, combinational
     - 39,566
     - 1.530
     - 4.071
     - 0.028
     - 5.629
   * - SRAMs, Liberty (clock pin 29.029)
     - 12
     - 29.063
     - 0.262
     - 1.547
     - 30.873 (*estimate*)
   * - SRAMs, ``macro_mw`` (3.0 per 256x128, 2.0 per 64x256)
     - 12
     -
     -
     -
     - 28.000 (*estimate*)
   * - tiles, each at the lane's own sign-off power of 6.286
     - 8
     -
     -
     -
     - 50.289
   * - element
     -
     -
     -
     -
     - 131.760 (*estimate*)

Each group agrees with sign-off's figure to 0.000%: the clock, sequential and combinational groups, the
macros (109.161), the internal, switching and leakage sums (42.915, 8.940, 1.616) and the total, and for
the lane its total (6.286), its three parts and its three groups. The top's own 53.5 mW are therefore 22.6
mW of standard cells and 30.9 mW of the SRAMs' views. Of those 30.9 mW, 29.0 mW is the clock pin's internal
power (1.345 pJ per rise and per fall at 1.799e9 clock toggles per second, 2.419 mW in every SRAM),
1.55 mW the views' leakage and 0.26 mW the read data's switching. Note that the SRAMs' clock pins run at the
full rate while their ``ce_in`` is high in 27% to 40% of the cycles:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - ``ce_in`` duty
     - Clock pin
     - Liberty
   * - halo xm banks 0 and 1
     - 0.342, 0.342
     - 2.419 each
     - 2.598, 2.573 (*estimate*)
   * - halo xp, ym, yp banks
     - 0.270 to 0.272
     - 2.419 each
     - 2.566 to 2.598 (*estimate*)
   * - plane 0, lo and hi
     - 0.402
     - 2.419 each
     - 2.554 (*estimate*)
   * - plane 1, lo and hi
     - 0.268
     - 2.419 each
     - 2.550 (*estimate*)

Clock network
-------------

The top's clock group is exactly its tree buffers, clock gates and delay buffers. The final database has no
middle buffers and no stage pads. The flops' clock pins draw 4.122 of the flops' 5.413 mW of internal power.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Total
   * - entry and root
     - 2
     - 0.020
   * - upper tree (``clock_upper_*``)
     - 238
     - 1.946
   * - tile trunk (``clock_tile_*``)
     - 18
     - 0.167
   * - repeaters
     - 7
     - 0.067
   * - delay buffers (``clock_delay_*``, ``clock_delay_eco_*``, ``delaybuf_*``)
     - 2,474
     - 3.751
   * - clock gates (originals and copies)
     - 793
     - 0.942
   * - leaf buffers (``clock_gate_*_leaf_*``)
     - 1,011
     - 3.240
   * - free register heads and leaves
     - 77
     - 0.510
   * - SRAM heads and leaves
     - 24
     - 0.267
   * - register clock tree (``clkbuf_*``)
     - 17
     - 0.012
   * - clock network cells
     - 4,661
     - 10.922
   * - flops' clock pins
     - 10,431
     - 4.122
   * - SRAMs' clock pins
     - 12
     - 29.029 (*estimate*)

A tree cell belongs to a unit when every flop, SRAM and tile below it does, and is shared otherwise:

.. list-table::
   :header-rows: 1

   * - Unit
     - Trunk and upper
     - Delay
     - Gates
     - Leaves and heads
     - Flop clock pins
     - Total without SRAMs
   * - feeder
     - 0.021
     - 0.849
     - 0.457
     - 2.056
     - 2.522
     - 5.903
   * - halo xm, xp, ym, yp
     - 0.008 to 0.041
     - 0.288 to 0.558
     - 0.054 to 0.086
     - 0.253 to 0.375
     - 0.260 to 0.315
     - 0.891 to 1.239
   * - planes and write register
     - 0
     - 0.175
     - 0.079
     - 0.375
     - 0.269
     - 0.898
   * - register block
     - 0.148
     - 0.568
     - 0.041
     - 0.049
     - 0.022
     - 0.828
   * - result queue
     - 0.080
     - 0.467
     - 0.056
     - 0.070
     - 0.099
     - 0.772
   * - sequencer
     - 0
     - 0.111
     - 0.041
     - 0.128
     - 0.103
     - 0.383
   * - flags and resets
     - 0
     - 0.013
     - 0
     - 0.035
     - 0.008
     - 0.057
   * - tiles
     - 0.167
     - 0.013
     - 0
     - 0
     - 0
     - 0.180
   * - shared
     - 1.705
     - 0.025
     - 0
     - 0.096
     - 0
     - 1.826

Each halo buffer adds 4.838 mW of SRAM clock pins and the planes 9.676 mW (*estimate*).

Every delay buffer toggles at the full clock rate but the two of the register clock. Of the 2,474, 2,310
(3.527 mW) stand ahead of a gate's head and keep toggling whatever its enable: 729 of them (1.100 mW) ahead
of gates enabled in at least half the cycles and 1,581 (2.427 mW) ahead of gates enabled in fewer. The rest
stand ahead of the free register leaves (134, 0.181 mW), the SRAM heads (18), the tiles' buffers (7), the
trunk (2) and the root (1).

Clock gates
-----------

Gates of one kind are listed together. The enable is the duty of ``ENA``, and each row holds the gates and
their copies, the delay buffers ahead of them, the cells below them and their flops with the flops' clock
pins.

.. list-table::
   :header-rows: 1

   * - Gates
     - Count (cells)
     - Enable
     - Flops
     - Gates
     - Delay ahead
     - Below
     - Flop clock pins
     - Flops
     - Total
   * - feeder slices ``gen_slice[*].u_slice_gate``
     - 8 (127)
     - 0.998
     - 1,792
     - 0.338
     - 0.614
     - 1.547
     - 1.908
     - 2.378
     - 4.877
   * - feeder read register ``u_read_gate``
     - 1 (45)
     - 0.998
     - 512
     - 0.110
     - 0.212
     - 0.463
     - 0.545
     - 0.701
     - 1.486
   * - feeder coefficients ``u_coefficient_gate``
     - 1 (4)
     - 0.998
     - 64
     - 0.010
     - 0.022
     - 0.046
     - 0.069
     - 0.069
     - 0.147
   * - write register ``u_write_gate``
     - 1 (34)
     - 0.998
     - 256
     - 0.079
     - 0.167
     - 0.287
     - 0.269
     - 0.380
     - 0.913
   * - sequencer ``u_control_gate``, ``u_valid_gate``
     - 2 (17)
     - 0.999
     - 95
     - 0.039
     - 0.084
     - 0.127
     - 0.103
     - 0.108
     - 0.359
   * - sequencer ``u_sweep_gate``
     - 1 (6)
     - 0.001
     - 128
     - 0.002
     - 0.027
     - 0
     - 0
     - 0.001
     - 0.030
   * - halo staging ``u_link_gate``
     - 4 (30)
     - 0.271 to 0.348
     - 1,024
     - 0.043
     - 0.096
     - 0.196
     - 0.313
     - 0.580
     - 0.915
   * - halo staging ``g_stage[*].u_stage_gate``
     - 8 (55)
     - 0.117 to 0.184
     - 2,048
     - 0.054
     - 0.177
     - 0.178
     - 0.265
     - 0.572
     - 0.981
   * - halo holding ``u_holding_gate``
     - 4 (102)
     - 0.000
     - 1,024
     - 0.034
     - 0.464
     - 0.001
     - 0
     - 0.081
     - 0.580
   * - halo read data ``u_read_data_gate``
     - 4 (132)
     - 0.268 to 0.335
     - 1,024
     - 0.137
     - 0.650
     - 0.322
     - 0.312
     - 0.595
     - 1.704
   * - result queue head ``u_head_gate``
     - 1 (17)
     - 0.335
     - 256
     - 0.020
     - 0.065
     - 0.069
     - 0.091
     - 0.220
     - 0.373
   * - result queue tail ``g_tail[*].u_tail_gate``
     - 3 (105)
     - 0.000
     - 768
     - 0.035
     - 0.402
     - 0.001
     - 0
     - 0.072
     - 0.510
   * - coefficient table ``g_coef[*].u_c0_gate``, ``u_c1_gate``
     - 32 (112)
     - 0.002
     - 1,024
     - 0.038
     - 0.519
     - 0.003
     - 0.002
     - 0.010
     - 0.570
   * - register block, other gates (``clk`` and ``reg_clk``)
     - 6 (7)
     - 0.002 to 0.076
     - 185
     - 0.002
     - 0.028
     - 0.002
     - 0.002
     - 0.004
     - 0.035

The per-gate list is in the report. The 225 flops on free leaves of ``clk`` (halo, register block, result
queue, flags and resets) draw 0.277 mW, of which 0.242 mW on their clock pins, and the six free ``reg_clk``
flops 0.002 mW.

Flops by unit
-------------

A flop's unit comes from the RTL path in its name. Top-level names belong to the unit whose output they
drive in the RTL: ``lane_*`` and ``read_register`` to the feeder, ``halo_*_word`` to the halo buffers,
``u_plane*.write_data`` to the write register, ``out_data`` and ``room_next`` to the result queue,
``sweep_*``, ``busy``, ``active_op``, ``sweep_number`` and ``feeder_first``/``last`` to the sequencer,
``bound_*``, ``sweeps``, ``coef_len`` and ``command_*`` to the register block. A flop counts as clocked at
the full rate when its clock pin toggles at 99% of the clock's rate or more, and its output toggles are
counted per clocked cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - At full rate
     - Internal (clock pin)
     - Switching
     - Leakage
     - Total
     - Output toggles
   * - feeder, operand slices ``lane_u`` to ``lane_zp``
     - 1,792
     - 1,792
     - 2.215 (1.908)
     - 0.159
     - 0.005
     - 2.378
     - 12.8%
   * - feeder, read register ``read_register`` and ``word``
     - 512
     - 512
     - 0.640 (0.545)
     - 0.060
     - 0.001
     - 0.701
     - 14.0%
   * - feeder, coefficients ``lane_c0``, ``lane_c1``
     - 64
     - 64
     - 0.069 (0.069)
     - 0
     - 0
     - 0.069
     - 0.0%
   * - halo xm, xp, ym, yp (each)
     - 1,328 to 1,329
     - 48 to 49
     - 0.424 to 0.520 (0.260 to 0.315)
     - 0.057 to 0.074
     - 0.004
     - 0.489 to 0.598
     - 39% to 42% (staging, read registers)
   * - write register
     - 256
     - 256
     - 0.325 (0.269)
     - 0.054
     - 0.001
     - 0.380
     - 16.6%
   * - result queue
     - 1,032
     - 8
     - 0.224 (0.099)
     - 0.073
     - 0.003
     - 0.300
     - 40.4% (head)
   * - sequencer
     - 223
     - 95
     - 0.106 (0.103)
     - 0.002
     - 0.001
     - 0.109
     - 2.6% (control)
   * - register block
     - 1,229
     - 16
     - 0.028 (0.022)
     - 0.001
     - 0.004
     - 0.032
     - 3.0% to 7.5%
   * - flags and resets
     - 9
     - 7
     - 0.008 (0.008)
     - 0
     - 0
     - 0.008
     - 0.1%
   * - total
     - 10,431
     - 2,944
     - 5.413 (4.122)
     - 0.606
     - 0.029
     - 6.048
     -

Nets into the tiles
-------------------

Each tile input is followed back through buffers and inverters to the cell that drives it. The 1,792
operand pins are fed by the feeder's slice flops through one inverter each and repeaters:

.. list-table::
   :header-rows: 1

   * - Operand nets (1,792 pins, 7,156 nets)
     - Cells
     - Internal
     - Switching
     - Total
   * - slice flops (in the flops above)
     - 1,792
     - 2.215
     - 0.159
     - 2.378
   * - synthesized inverters
     - 1,792
     - 0.019
     - 0.083
     - 0.102
   * - ``place*`` repair buffers
     - 2,065
     - 0.162
     - 0.523
     - 0.688
   * - ``wire*`` repair buffers
     - 1,439
     - 0.254
     - 0.352
     - 0.608
   * - ``tile_input_*``, ``tile_slew_*`` and ``load_slew*``
     - 68
     - 0.009
     - 0.005
     - 0.013

These nets carry 31.1 pF of wire and 8.5 pF of pins. Their switching is 1.122 mW, of which 0.883 mW
charges the wire. The coefficient nets (512 pins, 64 flops, 1,258 cells on the way, 11.3 pF of wire), the
flag nets (40 pins from five gates, 80 cells) and the scan inputs (40 pins) switch 0.001 mW or less in
the workload. All cells on the nets into the tiles other than their flops draw 1.419 mW, against 4.210 mW for
the rest of the combinational logic:

.. list-table::
   :header-rows: 1

   * - Combinational cells (cell budget's origin)
     - On tile nets
     - Elsewhere
   * - synthesized logic
     - 1,861, 0.102
     - 22,903, 1.753
   * - setup and slew repair buffers
     - 4,559, 1.303
     - 4,489, 1.970
   * - buffers beside the tiles
     - 339, 0.014
     -
   * - port buffers
     - 9, 0.000
     - 1,376, 0.247
   * - hold buffers, SRAM pin
     -
     - 1,616, 0.068
   * - hold buffers, block port
     - 1, 0.000
     - 1,137, 0.108
   * - hold buffers, scan chain
     -
     - 720, 0.033
   * - hold buffers, functional
     -
     - 556, 0.032

The 4,030 hold buffers draw 0.241 mW, the 9,048 repair buffers 3.273 mW and the 2,474 delay buffers 3.751
mW. The cell counts of every origin class equal those of the cell budget's own report on the same database.

Leakage by threshold voltage
----------------------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Leakage
   * - top, ``_L``
     - 25,005
     - 0.056
   * - top, ``_R``
     - 28,744
     - 0.003
   * - top, ``_SL``
     - 909
     - 0.011
   * - top, SRAMs (typical views)
     - 12
     - 1.547 (*estimate*)
   * - lane, ``_L``
     - 3,478
     - 0.008
   * - lane, ``_R``
     - 15,316
     - 0.002
   * - lane, ``_SL``
     - 3,050
     - 0.030

Lane
----

The lane's breakdown comes from its own sign-off files (the same workload with the lane's netlist in each
tile). Its 37 stage gates are all enabled with a duty of 0.998, and all 2,007 of its flops are clocked at
the full rate. The flops' clock pins are not separated by a session of the lane's own; the figure below
applies the top's mean clock-pin energy per edge of the same cell (``SDFHx1_ASAP7_75t_L``) to the lane's
clock toggles, so it is an *estimate*.

.. list-table::
   :header-rows: 1

   * - Lane part
     - Cells
     - Total
   * - leaf buffers
     - 134
     - 1.275
   * - middle buffers
     - 46
     - 0.352
   * - stage gates
     - 37
     - 0.108
   * - delay buffers
     - 35
     - 0.068
   * - root, branches and free register buffers
     - 8
     - 0.070
   * - clock group
     - 260
     - 1.873
   * - flops (clock pins 2.129, *estimate*)
     - 2,007
     - 2.660
   * - synthesized logic
     - 17,243
     - 1.449
   * - repair, hold and port buffers
     - 2,334
     - 0.303
   * - lane
     - 21,844
     - 6.286

What the breakdown points to
----------------------------

Most of the element's power is clock. In the top, the clock network's cells and the flops' clock pins draw
15.0 of the 22.6 mW of standard cells, and the SRAMs' clock pins another 29.0 mW (*estimate*). In each
tile, the clock group and the flops' clock pins draw about 4.0 of 6.3 mW (*estimate*). Data switching is
small by comparison, and the 7,156 operand nets into the tiles, with their 31 pF of wire, switch 1.1 mW.

The pipeline's gates are enabled by ``advance`` alone, and with halos on time and no backpressure it is
high in 99.8% of the cycles, while the sequencer is busy in 42.6% of the workload. The feeder's slice, read
and coefficient gates, the write register's gate and the sequencer's control and valid gates therefore
clock their 2,719 flops at the full rate whether a point is in the stage or not, and with their delay
buffers and leaves they draw 7.8 mW. The lanes' stage gates do the same in every tile. The feeder's
operand registers change their output in only 12.8% of their clocked cycles. The SRAMs are charged for
their clock pin at every edge, although they are accessed in 27% to 40% of the cycles (*estimate*).

The delay buffers of the tree stand ahead of the gates, so they toggle at the full rate wherever the gate
is off. Of their 3.53 mW, 2.43 mW lie ahead of gates enabled in less than half the cycles. The halo holding
registers and the result queue's tail entries never load in this workload, yet their gates' delay chains
draw 0.87 mW, and the coefficient table's 32 gates, enabled in 0.2% of the cycles, carry 0.52 mW of delay
buffers. Because the pipeline almost never holds in this workload, the registers that toggle during a hold
(the halo holding registers) cost nothing here, and this workload does not measure the hold case.

Check on bad inputs
-------------------

The script fails with a non-zero exit on an ``instances.tsv`` cut after its first 100,000 lines, in a copy
of sign-off's folder named by ``SIGNOFF_OUT``::

    [ERROR FLW-0236] 41856 instances of the layout are not in .../bad/signoff_spe/power/instances.tsv, first FILLER_533_852 ...

on one cut in the middle of a line::

    [ERROR FLW-0234] .../bad/signoff_spe/power/instances.tsv line 46581 does not parse: {output1096	BUFx4_ASAP7_75t_L	1.5116232}

on a lane sign-off folder that does not exist::

    [ERROR FLW-0231] missing input .../bad/no_such_folder/report.json

and on a copy of the limits with ``macro_mw`` of ``fakeram_256x128`` set to 4.0::

    [ERROR FLW-0239] 2 sums do not reconcile with sign-off, first {macros: SRAM Liberty, macro_mw and tiles: 113.161 against sign-off's 109.161 mW} {element: 135.760 against sign-off's 131.760 mW}

A cell outside the cell budget's origins, a flop of no unit, a clock cell of no tree part or outside
sign-off's clock group, a hold buffer without a path class and a lane cell of no class each fail the run
too (FLW-0237, FLW-0238). There is no class for other cells, and on the release's files every instance
found its class. Among those checks only the lane's classes were seen to fail, on a first version of the
script that did not know the lane's ``clock_free`` buffers.

What was not measured
---------------------

The activity comes from a run without cell delays, so glitch power is left out, as in sign-off. The SRAMs'
power is only what their typical views and ``macro_mw`` state. The lane's flops' clock-pin power is an
estimate from the top's cells, and the lane's stage gates' subtrees were not traced, since the lane's
database was not read. A split of the repair buffers elsewhere in the top (1.970 mW) by the nets they
drive, and the power at other corners, were not measured. No change that the breakdown suggests was built
or run.
