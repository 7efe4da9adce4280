==============================
Pearlite-SPE Integration Notes
==============================

Pearlite-SPE is placed beside a fabric router that abuts its west edge, and the wafer repeats the pair. The
element exchanges halos with its four neighbours in x and y through the fabric, returns its results to the
router and is driven by a host through the register port. Its ports and registers are specified in the
Pearlite-SPE Interface, and its sizes are derived in the Pearlite-SPE Specification.

Both levels are signed off in release 1.0 (commit ef5a17f, run ``release_1.0``): one clean build of both
levels, SIGNOFF PASS at both levels and with the release bars. Its layout is the same, file for file, as
that of the runs ``spe_spacing`` (the top) and ``spe_closure`` (the lane, commit bf1a570), and figures below
name the run and the layout commit that produced them. The run ``spe_spacing`` routed 8 nets of
``spe_second``'s layout (commit 810740d) again and left its netlist unchanged.


Pins
====

The outline is 273.294 x 308.070 um (run ``spe_spacing``). Every signal pin of the top is on the west or the south edge, and the
north and east edges carry none. The table gives the pin map of the abstract of the run
``spe_spacing`` (its hand-off LEF), with positions in um from the south-west corner of the die. The floorplan places each link's
pins beside its two halo banks, so a change of bank spacing moves a group along the edge but keeps the
edge, the layers and the order. The LEF of the hand-off is the reference for every position.

.. list-table::
   :header-rows: 1
   :widths: 8 26 8 14 18

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position (um)
   * - west
     - xm link (``halo_xm_*``)
     - 258
     - M4 and M6
     - y 183.4 to 208.0
   * - west
     - xp link (``halo_xp_*``)
     - 258
     - M4 and M6
     - y 136.1 to 160.7
   * - west
     - ym link (``halo_ym_*``)
     - 258
     - M4 and M6
     - y 88.8 to 113.4
   * - west
     - yp link (``halo_yp_*``)
     - 258
     - M4 and M6
     - y 41.4 to 66.0
   * - west
     - output port (``out_*``)
     - 258
     - M4 and M6
     - y 3.3 to 27.9
   * - south
     - register port and its clock and reset (``reg_*``)
     - 77
     - M5
     - x 44.9 to 61.1
   * - south
     - ``clk``, ``rst_n``
     - 2
     - M5
     - x 109.8 to 110.0
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - M5
     - x 151.4 to 155.4

The west edge carries 1,290 signal pins (5 x 258). Each group spreads over one span on two layers, from
south to north. On M4, at every fourth track, run ready, then ``data[0]`` and every even data bit upward,
and on M6, at every third track, valid, then ``data[1]`` and every odd data bit. The
register port runs from west to east as ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
``reg_wdata``, ``reg_ack`` and ``reg_rdata``. The scan pins run from west to east as ``scan_en``,
``scan_in[0]`` to ``scan_in[8]`` and ``scan_out[0]`` to ``scan_out[8]``, under the west tile column. South
pins skip the tracks of the M5 power straps.

The lane tile is 71.82 x 68.31 um. Its 326 functional pins (hand-off LEF of the run ``spe_spacing``) are on
M4 along its west face, toward the feeder
strip, from south to north in the order ``c0``, ``u``, ``c1``, ``zp``, ``zm``, ``clk``, ``flag_next``,
``yp``, ``ym``, ``xp``, ``xm`` and ``result``. Its scan pins are on M5 on its south edge near the west
corner, and its supply pins are on M5.


Clock
=====

``clk`` and ``reg_clk`` enter at the south edge and are asynchronous to each other. The insertion delay from
the ``clk`` pin to every flop and SRAM clock pin of the element, the tiles' flops included, is at most
595 ps, and the skew over the whole element is within 100 ps. The cap is the figure to plan the wafer's
clock with. The element's measured insertion, over all 26,420 clock pins of the flat design with extracted
parasitics, is given below.

.. list-table:: Flat insertion and skew, run ``spe_spacing``, stages of commit 0f342eb
   :header-rows: 1
   :widths: 10 22 12 12 22

   * - Corner
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
     - Mean arrival of ``clk`` for the port budgets (ps), hand-off readback on the same layout
   * - SS
     - 469.8 to 530.9
     - 499.3
     - 61.1
     - 502.8
   * - FF
     - 288.4 to 323.2
     - 303.2
     - 34.8
     - 305.8

The port budgets of the Interface, section Port timing, count from the mean clock arrival at the element's
port registers. The router's registers that drive and take the halo links and the output port must be
clocked at that same mean arrival, that is, the router's insertion to those registers must equal the
element's mean insertion at each corner, with the router's own skew inside its share of the budget. An
offset between the two adds to the delay of one direction and takes it from the other. ``reg_clk`` has its
own tree in the south strip. The register port's budgets of 2.5 ns each way count from its mean arrival at
the register block's port registers, which the hand-off readback reads as 128.2 ps at SS and 75.2 ps at FF
in ``func`` (run ``spe_spacing``).


Array contract
==============

The array must provide the following for the elements to run without loss or deadlock.

Fabric depth
------------

The fabric must hold at least 125 beats on each link and in each direction between two elements, besides
the elements' own buffers. The figure comes from the final queue depths of the RTL.

Two neighbours that run in step have all 256 result beats of a sweep in flight at once. The sender's last
beat of sweep k leaves at cycle 276 of that sweep, and the receiver's sweep k + 1 reads its first halo only
after its own drain, at cycle 277. SEND before sweep 1 has the same peak. The 256 beats must then be held by
the sender's result queue, the fabric and the receiver's halo buffer together. The receiver's halo buffer
holds 131 beats of a link (two 64-word banks, two staging entries and the link register), and its ready
falls only when all 131 are held. The sender's result queue has four entries, but its pipeline advances
only once the queue has come down to at most two beats (the room flag of the Specification, section Result
queue depth), and it must advance both to push the last beats of the sweep and to start the next one. All
but two of the 256 beats must therefore leave the sender, and the fabric must hold

    256 - 131 - 2 = 123 beats.

The 125 beats of the contract leave a margin of two beats. Counting all four queue entries would give
256 - 131 - 4 = 121 beats, which is not enough, because a stopped queue holds three or four beats and its
room flag stays clear above two.

.. list-table:: Two-element ring test at each fabric depth, seeds 1, 2 and 3, RTL of commit 6b9db4d, run ``array_depth``
   :header-rows: 1
   :widths: 14 50

   * - Depth (beats)
     - Outcome
   * - 125, 124, 123
     - Both problems complete, every beat equal to the model's.
   * - 122, 121
     - Deadlock after SEND, with 253 or 252 of each element's 256 beats delivered and the rest in its
       result queue.
   * - 120
     - Deadlock in SEND, with 251 beats delivered.

Links without a neighbour
-------------------------

On each link that has no neighbour, the fabric must send the beats that a neighbour would send, 256 for
each SEND and 256 for each sweep, in the word layout of the Specification, section Data layout. A problem
of n sweeps therefore takes (n + 1) x 256 boundary beats on such a link, the last 256 of them taken by
DISCARD. Beat w carries the grid's boundary values beside the points of word w. Without these beats, an
edge element waits in its first sweep for ever.

The router must take every beat of the output port whether or not each direction has a neighbour. While
the result queue holds more than two beats, the element's pipeline holds, whatever command runs.

Column data
-----------

For LOAD, the fabric delivers each element's column on its xm link as 256 beats in word order.

Command order
-------------

The host runs a problem on all elements of the array in these steps. The command names and codes are
those of the Interface, section Register map.

1. Every element runs LOAD and reports it done. Before the first problem nothing else is on any link. For
   a later problem, the column data is sent only after every element has finished the previous problem's
   DISCARD, so the xm link carries nothing but the column while an element loads.
2. Once every element has finished LOAD, every element runs SEND. No halo beat is then on a link while an
   element loads.
3. Every element runs RUN with the same total number of sweeps, in one RUN command or several.
4. Every element runs DISCARD after its last RUN, to take the neighbours' last results (or the last boundary
   beats) from its links.

An element has finished a command when ``STATUS`` shows it idle. At that point up to four beats of SEND or
of the last sweep can still wait in the result queue, and the next command holds until the router has
taken all but two of them. The bounds, the coefficients, ``COEF_LEN`` and ``SWEEPS`` are written before
the command that uses them. A write to ``COMMAND`` while the element is busy is ignored, so the host reads
``STATUS`` before each command.


Resets
======

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and synchronized inside, each by two flops of its
own clock. Each must stay low for at least 4 cycles of its own clock. The internal reset is asserted one
edge after the first edge that samples the pin low, and the length covers both synchronizer stages, the
edge at which the control registers reset, and a spare cycle for a pin change that the first edge misses.

.. list-table::
   :header-rows: 1
   :widths: 12 14 60

   * - Reset
     - Minimum
     - What it clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - The register map returns to its reset values. The sequencer becomes idle with sweep number 1 and
       coefficient index 0, and a command in progress is abandoned. The halo buffers and the result queue
       become empty and the beats in them are lost. The stall flags clear and every tile holds. The SRAM
       contents are kept. The register side of the register port keeps its request, and the core serves
       register requests again from the 18th rising edge of ``clk`` after ``rst_n`` rises.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - The register side of the register port drops its request and lowers ``reg_ack``. The register map
       and all core state keep their values, and a computation in progress continues.

From power-up until the internal core reset is asserted (Pearlite-SPE Interface, section Resets at the ports),
``halo_<n>_ready`` and ``out_valid`` come from the power-up state of their flops and can be high, so the
router ignores the element's ports until then. The host likewise ignores ``reg_ack`` until the internal
register reset is asserted, after the second rising edge of ``reg_clk`` after ``reg_rst_n`` falls. At
power-up, ``reg_rst_n`` must have been low for its minimum length before ``rst_n`` rises, because the register
side's power-up state can hold a request that the core performs when it first serves. A core reset alone loses
the beats that the element holds, so a problem in progress cannot continue on that element and the array
restarts the problem. The outcome of a register request that a reset meets is given in the Interface, section
Resets at the ports. In ``shift`` both clocks run at 10 ns with ``scan_en`` high, and the nine chains are
reached through ``scan_in`` and ``scan_out``.


Power feed and IR drop
======================

The element is designed on the assumption that wafer integration feeds each rail from above through bumps
on a 50 um grid with 16 um pads, VDD and VSS alternating, and this assumption is to be confirmed by wafer
integration. The top's M8 and M9 straps lie on a 6.25 um pitch so that every pad covers two straps of its
rail. Sign-off's ``power.sources`` names the M9 points under each pad, four along each strap that the pad
covers, which gives 6 x 6 pads (18 of each rail) and 144 points a rail on the current outline (own checks of the
run ``spe_spacing``). The points
are generated from the top's database by ``scripts/bump_sources.py``, which also compares a configuration
with the database.

The static drop is limited to 3% on each rail. Because the drops of the two levels add, the limit is
split as 2.2% in the top, from the bumps to the tiles' M5 pins and the cells of the top, and 0.8% inside a
tile, from its M5 pins to its cells.

.. list-table:: Static IR drop with the workload's activity
   :header-rows: 1
   :widths: 10 14 22 18 16

   * - Level
     - Limit
     - Measured
     - Fed at
     - Run, commit
   * - ``spe``
     - 2.2%
     - 1.73% (12.1 mV)
     - the bump points
     - ``spe_spacing``, 0f342eb
   * - ``lane``
     - 0.8%
     - 0.21% (1.45 mV)
     - its M5 supply pins
     - ``spe_spacing``, lane bf1a570

The element draws 131.8 mW with the workload's activity in the run ``spe_spacing``, against the plan's
estimate of 150 to 200 mW. That figure counts the SRAMs at the 3 mW and 2 mW per macro of the requirements
and is an estimate.


SRAM views
==========

The twelve SRAMs (``fakeram_256x128`` and ``fakeram7_64x256``) have typical timing views only. Sign-off
derates their cell delays by 10% each way (0.90 early and 1.10 late, twice the 5% of the other cells), and
the design budgets their access at SS at 1.35 times the typical 218 ps, about 295 ps, which is the ratio of
a kit buffer's SS and TT delays. Every timing figure of the top and every arc of the top's Liberty views
that passes through an SRAM rests on these views and is an estimate.


Tile inputs
===========

Each input of the lane tile carries a ``max_transition`` of 100 ps in the lane's Liberty views, whose setup
and hold arcs at each input are computed for input transitions of 10 to 100 ps, setup at the slowest edge
and hold at the fastest. The top's flow repairs every net into a tile to that limit, and the paths from a
tile's inputs to its first registers are closed at that transition through the top's timing on the views.
The lane's own sign-off constraints keep a ``BUFx4_ASAP7_75t_L`` driving cell on every input, since
sign-off requires one. Before this limit the lane's views gave setup and
hold at each input for a sharp edge, so the top's timing through them could not see the slow edge of a
flag net that one buffer drove into four tiles, which made a tile's first cell take 453 ps in the flat
timing (run ``spe_route``, commit 64ddbe5). With the limit, the views agree with flat timing within 14.3 ps on
setup and 17.5 ps on hold at those pins at SS, and within 11.2 ps and 10.5 ps at FF, reading lower on setup in all
but one group and higher on hold (``result_flat``, on the layout of the run ``spe_spacing``).


Hand-off views
==============

``make handoff`` builds the views below from a clean checkout with the installed tools and writes them to
``build/handoff/``. Its manifest (``manifest.txt``) lists each file with its level, view, corner, the layout
commit and the stage that made it, and ``SHA256SUMS`` holds their checksums. ``make handoff`` then reads
every LEF, Liberty view and SDC file back. None of the views is kept in the repository. In release 1.0
``make handoff`` ran on the release layout and read every view back. The per-corner SDC files and the early
port timing below were added after the release. Their scripts ran on the layout of the run ``release_1.0``
(commit ef5a17f) with that commit's constraints and read every view back (``HANDOFF READBACK PASS``).

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 44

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
   * - Netlist
     - yes
     - yes
     - The final netlist with the scan chains stitched.
   * - Liberty
     - SS and FF
     - SS and FF
     - Timing models at the corners of the Specification, section Clocks, modes and corners. Arcs through
       the SRAMs rest on their typical views with the 10% derate and are estimates. The lane's inputs carry
       their 100 ps ``max_transition``.
   * - SPEF
     - SS and FF
     - SS and FF
     - Extracted parasitics of the final layout.
   * - SDC
     - ``func`` and ``shift``, each at SS and FF
     - ``func`` and ``shift``, each at SS and FF
     - The sign-off constraints of each mode at one corner (``constraints/LEVEL_MODE_slow.sdc`` and
       ``_fast.sdc``), with the port budgets of the Interface, section Port timing. No file sources another.
   * - Early port timing
     -
     - SS and FF
     - The shortest clock-to-output and the hold requirement of each port group (``early_arcs/``).

A Liberty view carries one arc per pin, taken from the latest path, so hold at an output read from a view is
optimistic. The early figures are given in the section Early port timing.


Hand-off constraints
====================

The project's mode constraints count every port budget from the clock's arrival at one register, the one
nearest the mean arrival of that clock at every register of the level, through ``-reference_pin``. They
find that register with the sign-off installation's ``sdc.tcl``, which wafer integration does not have.
The hand-off therefore carries one SDC file for each level, mode and corner, written by OpenSTA's
``write_sdc`` from the mode's constraints on the final database and its parasitics, read as sign-off reads
them. In each file the reference register's arrival at that corner is added to every input delay and taken
from every output delay, the late arrival for ``-max`` and the early one for ``-min``, and a comment names
the register and both arrivals. The files contain no ``source`` command.

A number was chosen over a reference pin because a reference pin names a register inside the netlist. It
can only be read on the flat netlist, not on a Liberty view, and it ties each file to one netlist's instance
names. A number reads the same in any timer and on either view. Because the mean arrival moves with the
corner (502.8 ps at SS and 305.8 ps at FF for ``clk`` on the top), each file holds at its own corner only,
and a session must read the file of the corner that it times. The clocks are propagated in every file.

.. list-table:: Reference registers of the hand-off SDC files, both modes, layout of run ``release_1.0``
   :header-rows: 1
   :widths: 8 10 8 44 10 10

   * - Level
     - Clock
     - Corner
     - Register
     - Early (ps)
     - Late (ps)
   * - ``lane``
     - ``clk``
     - SS
     - ``u_sum_y.align_smaller[12]$_SDFF_PP0_``
     - 166.486
     - 194.456
   * - ``lane``
     - ``clk``
     - FF
     - ``u_sum_z.align_smaller[26]$_SDFF_PP0_``
     - 97.384
     - 112.699
   * - ``spe``
     - ``clk``
     - SS
     - ``u_reg_block.c0_table[170]$_DFF_P_``
     - 469.419
     - 536.166
   * - ``spe``
     - ``clk``
     - FF
     - ``u_halo_ym.link_beat_q[215]$_DFF_P_``
     - 285.781
     - 325.724
   * - ``spe``
     - ``reg_clk``
     - SS
     - ``u_reg_block.read_data_q[10]$_DFF_P_``
     - 118.155
     - 138.212
   * - ``spe``
     - ``reg_clk``
     - FF
     - ``u_reg_block.read_data_q[5]$_DFF_P_``
     - 69.780
     - 80.691

For example, the halo inputs' 445 ps budget becomes ``set_input_delay 981.166 -max`` and ``469.419 -min``
in ``spe_func_slow.sdc``. Read a file on the level's netlist with the kit's libraries of its corner (the top
also with the SRAMs' typical views and the lane's Liberty view of that corner) and the SPEF of that corner.
The readback reads each file alone in OpenSTA, without ``sdc.tcl``, and fails on a file that contains
``source``. It compares the arrival and slack of each edge, early and late, at every port, and the worst
setup and hold slack, with those of the project's constraints read in OpenROAD on the final database. The
tolerance is 0.1 ps, against delays written to 0.001 ps, and on the release layout the largest difference
was 0.001 ps.

The shift constraints hold ``scan_en`` at no pin. They time it against ``clk`` into the core domain and
against ``reg_clk``, at the same budget, into the scan enables of the ``reg_clk`` domain's flops, the
test enables of its two clock gates and the scan multiplexers and clear hold-off of its two serving-state
flops, and cut only the setup check of each budget into the other clock's domain. The manifest lists every clock-gate enable that a hand-off SDC file holds at 1. The kit's clock gates give the fall
of their clock arc a condition on the enables, and OpenSTA disables the gate's other arc where that
condition holds, so where a file holds ``scan_en`` or a gate's enable high no rising edge passes the gate.
The kit's SEQ libraries must therefore be read with that condition removed from the gates' ``GCLK`` arcs,
as sign-off and the readback do.


Early port timing
=================

The tables give the top's early timing at each port group, from the final netlist and SPEF of the layout of
the run ``release_1.0`` (commit ef5a17f) with the hand-off SDC files, one corner a session, computed by the
hand-off scripts after the release. The scan ports are timed in ``shift`` and every other port in ``func``.
Every figure counts from the clock's edge at its port, as the SDC files' delays do, and includes the files'
``BUFx4_ASAP7_75t_L`` drivers on every input, clocks included, their 4 fF loads, the 5% OCV derates and the
8 ps hold uncertainty. ``make handoff`` writes the same figures to ``early_arcs/`` in the hand-off folder,
each with the port that binds and the register at the path's other end. The hold slack is that of the
files' own minimum delays, which put the neighbour's edge at the reference register's early arrival. The
resets have no hold check.

.. list-table:: Shortest clock-to-output, layout of run ``release_1.0``
   :header-rows: 1
   :widths: 28 10 12 12 12 12

   * - Outputs
     - Clock
     - SS (ps)
     - SS hold slack (ps)
     - FF (ps)
     - FF hold slack (ps)
   * - ``halo_xm_ready``
     - ``clk``
     - 647.2
     - 169.8
     - 379.4
     - 85.6
   * - ``halo_xp_ready``
     - ``clk``
     - 677.5
     - 200.1
     - 390.7
     - 96.9
   * - ``halo_ym_ready``
     - ``clk``
     - 756.3
     - 278.9
     - 434.8
     - 141.1
   * - ``halo_yp_ready``
     - ``clk``
     - 720.0
     - 242.6
     - 420.2
     - 126.5
   * - ``out_data``
     - ``clk``
     - 586.5
     - 109.1
     - 348.3
     - 54.5
   * - ``out_valid``
     - ``clk``
     - 814.3
     - 336.9
     - 465.8
     - 172.1
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 223.8
     - 97.7
     - 124.2
     - 46.4
   * - ``scan_out[0]`` to ``scan_out[7]``
     - ``clk``
     - 610.6
     - 133.2
     - 361.1
     - 67.3
   * - ``scan_out[8]``
     - ``reg_clk``
     - 268.3
     - 142.1
     - 157.1
     - 79.3

.. list-table:: Smallest input delay that meets hold, layout of run ``release_1.0``
   :header-rows: 1
   :widths: 28 10 12 12 12 12

   * - Inputs
     - Clock
     - SS (ps)
     - SS hold slack (ps)
     - FF (ps)
     - FF hold slack (ps)
   * - ``halo_xm_data``
     - ``clk``
     - 420.0
     - 49.4
     - 270.7
     - 15.1
   * - ``halo_xm_valid``
     - ``clk``
     - 409.6
     - 59.8
     - 263.3
     - 22.4
   * - ``halo_xp_data``
     - ``clk``
     - 416.7
     - 52.7
     - 275.6
     - 10.2
   * - ``halo_xp_valid``
     - ``clk``
     - 429.8
     - 39.6
     - 274.7
     - 11.1
   * - ``halo_ym_data``
     - ``clk``
     - 430.6
     - 38.8
     - 274.7
     - 11.0
   * - ``halo_ym_valid``
     - ``clk``
     - 405.0
     - 64.4
     - 267.6
     - 18.2
   * - ``halo_yp_data``
     - ``clk``
     - 418.3
     - 51.2
     - 273.6
     - 12.2
   * - ``halo_yp_valid``
     - ``clk``
     - 402.2
     - 67.3
     - 260.9
     - 24.9
   * - ``out_ready``
     - ``clk``
     - 356.3
     - 113.1
     - 226.6
     - 59.2
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 48.5
     - 69.7
     - 43.6
     - 26.2
   * - ``scan_in[0]`` to ``scan_in[7]``
     - ``clk``
     - 362.8
     - 106.6
     - 238.3
     - 47.5
   * - ``scan_in[8]``
     - ``reg_clk``
     - 79.8
     - 38.3
     - 49.8
     - 20.0

The halo inputs hold with the least margin, 10.2 ps at FF on ``halo_xp_data``, for a router output that
changes at the reference register's early arrival. A router whose registers are clocked earlier than the
element's must make up the difference in its own clock-to-output delay.
