Top clock tree
==============

The top's tree must bring the clock from the ``clk`` pin to every top flop, every SRAM and every flop inside
the eight tiles within 595 ps, with 100 ps of skew over the flat design. A tile's flops sit 173 to 195 ps
behind its clock pin at SS (lane reroute record), so the tiles' pins must be reached that much earlier than
the top's flops and SRAM pins. The trials below ran ``flow/spe/clock.tcl`` without the repair that follows
it, and read the latencies at SS on the placement's wire estimate. The first four ran on the placement of
the committed floorplan, the last on the placement of the top placement record's third run.

``clock_tree_synthesis``, with the SRAMs and tiles taken off the clock before it and the SRAMs joined after
it to the nearest register leaf, spread the top's flops from 433 to 775 ps. Its balancing put twelve
buffers ahead of the register tree to meet the gated flops, and an SRAM on a leaf of flops reached a clock
slew of 612 ps::

    Clock clk
     749.35 source latency u_halo_ym.g_stage[1].tag_q[0]$_DFFE_PP_/CLK ^
    -179.13 target latency u_halo_ym.g_stage[1].u_stage_gate.u_icg/CLK ^

The tree is now built by the clock script itself, as the lane's is. Almost every top flop is behind one of
74 clock gates (225 are not), so each gate is sized to ``ICGx4``, moved to its flops' centroid and given a
subtree of leaves of at most 20 flops and levels of at most six buffers. The free flops get the same
subtree behind a plain buffer in a gate's place, and the 12 SRAMs a leaf each at their pins behind another.
Shallow subtrees get plain buffer stages until every group has as many stages as the deepest. Two upper
levels of at most six loads and a root at their centroid join the groups, and an entry buffer stands beside
the pin. From the entry a trunk at the tiles' centroid and one buffer at each tile's pin drive the tiles.
Delay buffers (``BUFx2``, about 20 ps at SS) then go ahead of each group whose flops come early, ahead of
each early tile, and ahead of the tile trunk or the root until the tiles' flops, taken as their pin plus
184 ps, meet the top's.

.. list-table:: Trials, SS, placement wire estimate
   :header-rows: 1

   * - Tree
     - Top flops and SRAMs (ps)
     - Tile pins (ps)
     - Delay buffers
   * - ``clock_tree_synthesis``, tiles on their own buffers
     - 433 to 775
     - 324 to 340
     - 63 (the tool's)
   * - own tree, gates driving their leaves
     - 415 to 624
     - 243 to 308
     - 532
   * - own tree, gate subtrees, SRAMs in flop leaves
     - 417 to 617
     - 276 to 302
     - 480
   * - own tree, SRAM leaves of their own
     - 435 to 508
     - 276 to 302
     - 478
   * - own tree, equal stages below each gate
     - 438 to 550
     - 277 to 291
     - 358

The SRAM pins had been the late end (578 to 634 ps, on a leaf with 103 fF and a 391 ps slew), and a leaf
each brought them in. In the last trial 98% of the top's pins lie between 440 and 483 ps at SS and between
265 and 303 ps at FF. Its late end is three of the sequencer's valid flops among the free flops (534 to 550
ps at SS, 349 to 366 ps at FF), and its tile pins (277 to 291 ps) put the tiles' flops between about 450 and
486 ps.

The first ``make spe-cts``, with the fourth trial's tree on the final placement (438 to 543 ps), stopped
in its repair::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10192 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

In the fourth trial the worst hold paths before repair were scan hops between groups, for example ``lane_zm[219]$_DFF_P_`` to
``u_feeder.word[205]$_DFF_P_/SI`` at -63.0 ps at FF, clocked at 246 and 338 ps there: the delay buffers
matched the groups at SS but scale with the cells, not with the wires, and left some 90 ps between groups
at FF. The equal stages cut the delay buffers from 478 to 358, and repair may now add buffers up to 40% of
the cells (``hold_buffer_percent``, set in the clock script).

Tree stage on the final placement
---------------------------------

``make spe-cts`` with the last trial's tree (414 delay buffers, the free registers in leaves of eight)
built the same spread, 438 to 550 ps at SS, with the tiles' flops at a mean of 472 ps. Repair then found 35
setup and 11,340 hold endpoints, and did not converge on hold::

    [INFO RSZ-0046] Found 11340 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 17398 hold buffers.
    worst slack max -17.40
    worst slack min -83.93

The design grew from 41,718 to 60,552 cells. On the repaired database 440 endpoints still miss hold at FF,
every one a scan input, led by the sequencer's and the feeder's flops::

    sweep_number[1]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  400.62  320.20  -80.42 (VIOLATED)
    u_sequencer.write_valid_q$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  390.24  338.09  -52.15 (VIOLATED)
    u_feeder.word[193]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  345.12  303.76  -41.36 (VIOLATED)

``sweep_number[1]`` is clocked at 391.6 ps at FF and its scan predecessor ``halo_xp_word[28]`` at 277.2
ps. The late flops belong to the sequencer's own small gates (``u_sequencer.u_control_gate``,
``u_valid_gate``), whose flops lie far apart: a leaf of 12 or 13 of them took two more long-wire buffers
(``max_length*``) from the register clock's tree repair, which also mends the nets of this tree, and ended
more than 100 ps behind the halo channel's groups at FF. The clusters are made by count only, so the cause
is the tree's own, not the repair's. The changes that followed are in Second tree below.

.. list-table:: Tree stage, placement wire estimate
   :header-rows: 1

   * - Figure
     - Value
   * - top flops and SRAMs at SS (ps)
     - 438 to 550, mean 456
   * - tile clock pins at SS (ps)
     - 277 to 291
   * - tile flops at SS, pin plus 184 ps (ps)
     - mean 472
   * - clock buffers and gates added, delay buffers among them
     - 414 delay buffers
   * - hold buffers from repair
     - 17,398
   * - setup WNS at SS, hold WNS at FF after repair (ps)
     - -17.4, -83.9
   * - cells
     - 60,552

Global routing of this database was started (``make build/flow/spe/5_1_grt.odb``, eight threads) and
stopped by hand after 13 minutes. The router was still removing overflow in its 18th of 30 extra passes,
which had slowed from about 20 s to about 100 s each, so no overflow or timing figure of a routed top
exists yet. It routed 1,510 clock nets over the 60,552 cells that the hold repair left, and is to be run
again on the tree that the fix above gives.


Second tree
-----------

Three changes came first, at commit ``6c3fcc7``. Leaves are split while their flops span more than 25 um,
as well as by count. After the tree, the core clock's chains are stitched again: each chain keeps its band
of flops from south to north, and its leaves follow in falling arrival at FF, in steps of 4 ps, so that a
scan hop goes to a flop clocked no later than its source (the latest hop is 4.2 ps later). The kit's hold
buffers ``HB1xp67`` to ``HB4xp67`` are freed for the repair after the tree. On the same placement, hold
endpoints before repair fell from 11,340 to 5,468, and the repair met setup and hold with 413 hold buffers
in place of 17,398.

Global routing of that database passed with no overflow after 23 extra passes, but on its wires the tree
spread out again. The top's flops and SRAMs lay between 443 and 576 ps at SS and the tiles' clock pins
between 272 and 346 ps, and hold at the tiles' operand pins was 96 ps short at FF. Reading the routed tree
gave two causes. A gate's flops can lie along the whole feeder strip, so its subtree crossed the die twice,
and the centres of its buffers fell on the plane SRAMs, where legalization moved stacked delay buffers to
either side of the macro in turn, so that each drove a wire across it (slews of 50 to 68 ps). The tiles'
trunk at the pins' centroid stood inside a tile, and its legs to the west column came 60 ps late.

At commit ``cf28dab`` each gate's flops are split into regions of at most 20 um, narrower than a plane
SRAM, and each region has its own copy of the gate at its centre (630 copies of 74 gates), the free
registers likewise. The tiles' trunk stands where the channel between the columns crosses the middle row
channel, with a buffer for each column on the line of its pins, so every leg runs in a channel. The tree's
cells are legalized before each round of delay buffers, which are then judged on legal places. The figures
below come from a trial of ``flow/spe/clock.tcl`` on the committed placement, read after a global route of
five passes.

.. list-table:: Tree against global routing, SS (FF)
   :header-rows: 1

   * - Tree
     - Top flops and SRAMs (ps)
     - Tile clock pins (ps)
     - Delay buffers
   * - ``6c3fcc7``
     - 443 to 576 (262 to 382)
     - 272 to 346 (179 to 249)
     - 485
   * - ``cf28dab``
     - 482 to 521 (298 to 336)
     - 300 to 333 (200 to 231)
     - 3,407

With the tiles' flops 173 to 195 ps behind their pins at SS, the flat spread on these wires is about 473 to
528 ps, within the 100 ps skew and the 595 ps insertion of the requirements. The price is 3,407 delay
buffers (``BUFx2``), since the shallow regions are brought to the deepest. The tree stage (``make spe-cts``)
on this tree repaired setup from -118.5 ps (clock-gate enables, whose nets now reach every copy) to +12.7
ps and hold to +10.7 ps with 1,260 hold buffers, on the placement's wire estimate.
