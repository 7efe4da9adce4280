Top cell budget
===============

The top was synthesized at 37,588 standard cells and placed and routed at 55,626 (layout of commit
``64ddbe5``, top routing record). ``scripts/cell_budget.tcl`` sorts every cell of a top database by the stage
that made it, from the names and masters that the flow gives, and fails when a cell, a hold buffer or a
chain of delay buffers fits none of its classes. It ran on frozen copies of that layout's tree and final
databases, with the lane's views of the same layout beside them::

    BLOCK=spe OUT=build/snap_64ddbe5/spe NUM_CORES=4 openroad -threads 4 -no_init -exit scripts/cell_budget.tcl
    BLOCK=spe OUT=build/snap_64ddbe5/spe NUM_CORES=4 DATABASE=4_cts.odb openroad -threads 4 -no_init -exit scripts/cell_budget.tcl

The report goes to ``build/cell_budget/spe_6_final.rpt`` (``REPORT`` names another file), with every hold
buffer, its class and the pins it feeds in ``spe_6_final.hold`` beside it. Arrivals on the final database
are read on its extracted parasitics without the OCV derates, and on the tree database on the placement's
estimate. The figures below are those of the layout of commit ``64ddbe5`` and are to be repeated with the
same script on the closed layout.

Cells by origin
---------------

.. list-table:: Cells by origin, final database
   :header-rows: 1

   * - Origin
     - Names and masters
     - Cells
     - Share
   * - synthesized logic
     - ``_N_``, any logic master but buffers
     - 24,764
     - 44.5%
   * - flops
     - ``SDFH*``
     - 10,431
     - 18.8%
   * - clock gates
     - ``ICG*`` with the wrapper's name
     - 76
     - 0.1%
   * - clock gate copies
     - ``ICG*`` named after a gate with ``_N`` added
     - 728
     - 1.3%
   * - clock tree buffers
     - ``clock_*`` leaves, middle and upper levels, root, entry, tile buffers, ``clkbuf_*``
     - 1,388
     - 2.5%
   * - clock tree stage pads
     - ``clock_gate_*_pad*``, ``clock_free_*_pad*``
     - 834
     - 1.5%
   * - clock delay buffers
     - ``clock_delay_N``, ``delaybuf_N_``
     - 3,871
     - 7.0%
   * - hold buffers
     - ``holdN``
     - 6,642
     - 11.9%
   * - setup and slew repair buffers
     - ``place``, ``wire``, ``load_slew``, ``max_cap``, ``rebuffer``, ``clone``
     - 5,507
     - 9.9%
   * - port buffers
     - ``inputN``, ``outputN``
     - 1,385
     - 2.5%
   * - total
     -
     - 55,626
     -

The 8 tiles, 12 SRAMs, 7,877 taps, 45,703 decaps and 32,143 fill cells are listed but not counted. The synthesized cells
that remain (logic, flops and gates, 35,271) are the 37,588 of synthesis less its 2,316 buffers and one tie
cell, which were gone after global placement (``3_1_global.odb`` holds no ``_N_`` buffer, and holds 4,669
``placeN`` buffers of the timing-driven placement instead). On the tree database the counts are the same
except 6,233 hold buffers and 5,434 repair buffers (55,144 cells). Delay buffers, pads and hold buffers
together are 11,347 cells, 20.4% of the top and 63% of the 18,038 cells that layout added to synthesis.

The tree stage's log reports ``Inserted 4328 hold buffers`` while its database holds 6,233 cells named
``holdN``, none of which existed before that stage. The difference was not traced. Global routing added 410
more (``Inserted 410 hold buffers``), which are the 413 ``BUF`` hold buffers below, since the kit's ``HB*``
cells are freed only for the tree stage's repair.

Delay buffers by group
----------------------

A chain of delay buffers is followed to the head of the group that it delays: a clock gate or gate copy for
a region of top flops, a free register leaf, the SRAMs' buffer, a tile's pin buffer, the tile trunk or the
root. Times are at SS on the extracted wires. The chain's delay is the head's arrival less the arrival at
the chain's input, and the sinks are the flop, SRAM and tile clock pins below the group.

.. list-table:: Delay buffers by group, final database
   :header-rows: 1

   * - Group
     - Buffers
     - Groups, delayed
     - Chain (ps)
     - Share of head arrival
     - Sinks at SS (ps)
     - Sinks at FF (ps)
   * - gate regions of the feeder
     - 740
     - 163, 163
     - 90.5
     - 20.8%
     - 504.8
     - 304.8
   * - gate regions of the four halo buffers
     - 1,374
     - 308, 308
     - 86.3 to 93.1
     - 19.8 to 21.5%
     - 506.8 to 509.3
     - 303.4 to 309.5
   * - gate regions of the register block
     - 634
     - 127, 127
     - 98.5
     - 22.9%
     - 502.0
     - 302.5
   * - gate regions of the result queue
     - 647
     - 145, 145
     - 89.2
     - 20.5%
     - 505.7
     - 306.5
   * - gate regions of the sequencer and the write gate
     - 278
     - 59, 59
     - 95.1, 92.6
     - 21.8%, 21.2%
     - 501.2, 505.9
     - 301.5, 305.0
   * - free register leaves
     - 192
     - 45, 45
     - 80.4
     - 16.8%
     - 504.0
     - 307.7
   * - SRAM leaves
     - 0
     - 1, 0
     -
     -
     - 510.1
     - 319.4
   * - each tile's clock pin
     - 2
     - 8, 2
     - 33.1
     - 12.3%
     - 309.7 (pins)
     - 200.5 (pins)
   * - tiles against the top's flops (trunk)
     - 2
     - 1, 1
     - 53.0
     - 34.3%
     -
     -
   * - top's flops against the tiles (root)
     - 0
     - 1, 0
     -
     -
     -
     -
   * - register clock (the tree builder's)
     - 2
     - 1, 1
     - 46.7
     -
     -
     -

Every one of the 847 groups of top flops carries a chain of four to five ``BUFx2`` (80 to 99 ps), and the
only group without one is the SRAMs'. The SRAM group is the latest group and sets the target for all the
others. Its leaves stand at each macro's clock pin on the macros' far edges, behind the group's middle
buffers and long nets (the final report's clock slew misses of 63 to 92 ps lie on those nets, top routing
record), and the tree stage's log shows the spread that the chains closed::

    [INFO FLW-0151] round 0: groups from 399.0 to 516.9 ps at SS, 3802 delay buffers added
    [INFO FLW-0151] round 1: groups from 485.3 to 511.6 ps at SS, 63 delay buffers added
    [INFO FLW-0152] round 0: top flops and SRAMs 502.3 ps (491.0 to 518.3), tile flops 461.9 ps at SS

The tiles do not cause the delay buffers. The root carries none, and the trunk only two, which bring the
tiles' flops (their pin plus 184 ps inside) up to top flops that the SRAM group had already made late.

Hold buffers by path
--------------------

A chain of hold buffers is followed forward to the pins it feeds and back to its driver. The first class
that fits is taken, in the order scan chain, SRAM pin, tile boundary, block port, crossing and functional.
A chain that feeds, through logic, only SRAM pins or only tile pins counts as an SRAM's or a tile's. A block port chain lies between a pin and its port buffer. ``HB``
cells come from the tree stage's repair and ``BUF`` cells from the global routing stage's.

.. list-table:: Hold buffers by path, final database
   :header-rows: 1

   * - Path
     - Buffers
     - Share
     - ``HB``, ``BUF``
     - Pins fed
     - Capture less launch at FF (ps)
   * - SRAM pin
     - 3,596
     - 54.1%
     - 3,419, 177
     - 3,870
     - not measured
   * - block port
     - 1,138
     - 17.1%
     - 1,068, 70
     - 1,071
     - not measured
   * - functional inside the top
     - 1,023
     - 15.4%
     - 909, 114
     - 1,034
     - not measured
   * - scan chain
     - 885
     - 13.3%
     - 833, 52
     - 992
     - -7.1 to +8.5, mean +0.3
   * - tile boundary
     - 0
     -
     -
     -
     -
   * - crossing between ``clk`` and ``reg_clk``
     - 0
     -
     -
     -
     -

More than half the hold buffers delay data into the SRAMs. The SRAM group is level with the top's flops at
SS (510.1 against 501.2 to 509.3 ps) but 10 to 18 ps later at FF (319.4 against 301.5 to 309.5 ps), because
the flops' groups reach the level through chains of cells, which speed up at FF, and the SRAM group
through wire, which does not. The tree database, on the placement's estimate, shows the same (SRAM group
515.4 ps at SS and 324.1 ps at FF, the other groups 506.6 to 511.5 and 306.2 to 312.7 ps), and its hold
buffers split alike (3,423 SRAM, 1,068 port, 909 functional, 833 scan). The repair's hold margin of 15 ps and the 8 ps hold uncertainty come on top of that
on short paths from the halo staging registers into the banks. The block port buffers, one on almost every
input, come from the input budgets' minimum delay of 0 ps against the mean clock arrival, so that a port's
data reaches its first flop at that flop's own clock. The scan hops need theirs without skew (mean +0.3
ps), so they come from the 15 ps margin on a direct ``QN`` to ``SI`` hop, not from the tree. Crossings have no
hold check, and none got a buffer.

What would reduce it
--------------------

In the tree plan, the SRAM group should be made early instead of the rest late. The SRAMs' leaves could be
driven from an upper level of the tree, ahead of the stages that every gate group has, and balanced by
delay buffers of their own, so that the target falls to the bulk of the gate groups. The tiles' flops then
set it at about 441 ps at SS (their pins at 309.7 ps less the trunk's 53.0 ps, plus 184 ps), 64 ps below
the top's flops now, which is three of the four to five steps of every chain. That figure is arithmetic on
the table above, not a run. Balancing each group to within one 20 ps step of the latest is also tighter
than the 100 ps skew limit needs (the flat skew is 79.5 ps at SS), and a wider window would leave the
shortest chains out. With the SRAM group on delay cells like the others, it would also track the flops at
FF, which is where most of the hold buffers come from.

The block port buffers would go with a minimum input delay that reflects the router's own clock-to-output
time, which the integration notes would have to state, and the scan hop buffers with a hold margin for the
tree stage's repair below 15 ps, or with a lockup element on each hop. Neither was tried.

What was not measured
---------------------

The launch to capture skew of the SRAM, port and functional hold paths was not measured, because their
chains are driven through logic of more than one input and the script reads the skew only where one flop
drives the chain through single-input cells. Hold slack without the buffers, the delay that each hold
buffer adds, and the effect of any change to the tree were not measured either. No tree with an earlier
SRAM group was built. The cells inside the tiles are not part of this budget.

Check on bad inputs
-------------------

The script fails with a non-zero exit on a database that does not exist::

    DATABASE=5_2_route.odb
    [ERROR FLW-0190] no database build/snap_64ddbe5/spe/5_2_route.odb

and on a copy of the tree database (``build/cell_budget/bad/spe/4_cts.odb``) in which one hold buffer is
renamed from ``hold12984`` to ``holding12984``, a name that no stage gives::

    [ERROR FLW-0191] 1 cells match no origin, first {holding12984 (HB4xp67_ASAP7_75t_R)}

On the layout of ``spe_closure``
--------------------------------

The same script on the final database of the run ``spe_closure`` (after the SRAM groups and the buffers
beside the tiles were added to its classes, ``tile`` for ``tile_input_*`` and ``repeat`` among the tree's
buffers):

.. list-table::
   :header-rows: 1

   * - Origin
     - 64ddbe5
     - ``spe_closure``
   * - synthesized logic
     - 24,764
     - 24,764
   * - flops
     - 10,431
     - 10,431
   * - clock gates and copies
     - 804
     - 793
   * - clock tree buffers and stage pads
     - 2,222
     - 1,396
   * - clock delay buffers
     - 3,871
     - 2,472
   * - hold buffers
     - 6,642
     - 4,282
   * - setup and slew repair buffers
     - 5,507
     - 8,882
   * - port buffers
     - 1,385
     - 1,385
   * - buffers beside the tiles
     -
     - 232
   * - total
     - 55,626
     - 54,637

With each SRAM a group of its own, the SRAMs no longer set the target: they take 18 delay buffers, and a
gate region's chain now delays it by 52 to 68 ps at SS where it was 80 to 99 ps. Hold buffers into the SRAMs
fell from 3,596 to 1,706. Repair for slew and setup grew by 3,375 buffers, most of them on the nets into
the tiles, which the lane's views now hold to 100 ps.

On the layout of ``spe_balance``
--------------------------------

The same script on the final database of the run ``spe_balance`` (layout commit 8fbc937), after the delay
buffers of the routed repair (``clock_delay_eco_*``) joined the delay class and the buffers at tile inputs
that it adds (``tile_slew_*``) the buffers beside the tiles; the tree's feed buffers (``clock_tile_feed_*``)
count as tree buffers. No cell fit no origin, and no hold buffer fit no path class.

.. list-table::
   :header-rows: 1

   * - Origin
     - ``spe_closure``
     - ``spe_balance``
   * - clock tree buffers and stage pads
     - 1,396
     - 1,394
   * - clock delay buffers
     - 2,472
     - 2,474
   * - hold buffers
     - 4,282
     - 4,029
   * - setup and slew repair buffers
     - 8,882
     - 8,892
   * - buffers beside the tiles
     - 232
     - 250
   * - total
     - 54,637
     - 54,412

The other classes are unchanged. Of the 4,029 hold buffers, 1,616 stand on SRAM pins, 1,138 on block ports,
719 on scan chains and 556 on functional paths inside the top, and none on the tiles' boundary. Two delay
buffers stand ahead of the tile trunk and one ahead of the root, the latter from the routed repair; seven
stand ahead of tiles' buffers, all from the routed repair. The report is
``build/cell_budget/spe_balance.rpt``.

On the layout of ``spe_spacing``
--------------------------------

The same script, unchanged in its classes, on the final database of the run ``spe_spacing`` (the layout
that sign-off passed, stages of commit 0f342eb). No cell fit no origin, and no hold buffer fit no path
class.

.. list-table::
   :header-rows: 1

   * - Origin
     - ``spe_balance``
     - ``spe_spacing``
   * - clock tree buffers and stage pads
     - 1,394
     - 1,394
   * - clock delay buffers
     - 2,474
     - 2,474
   * - hold buffers
     - 4,029
     - 4,030
   * - setup and slew repair buffers
     - 8,892
     - 9,048
   * - buffers beside the tiles
     - 250
     - 339
   * - total
     - 54,412
     - 54,658

The second routed repair and the local repair of ``spe_second`` added the 156 repair buffers and the 89
buffers beside the tiles; the tree is unchanged. Of the 4,030 hold buffers, 1,616 stand on SRAM pins, 1,138
on block ports, 720 on scan chains and 556 on functional paths inside the top. Delay and hold buffers
together are 6,504 cells, 11.9% of the top's 54,658. The report is ``build/cell_budget/spe_6_final.rpt``.
