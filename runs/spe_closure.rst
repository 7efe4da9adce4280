spe_closure
===========

The closure pass of the top, after the first full pass (``spe_route``, layout commit 64ddbe5) left it at
SIGNOFF OPEN with setup, slew, routing, LVS and equivalence misses, and the flat timing and clock slew
checks open. Each fix below was judged on a trial database up to global routing, under
``build/spe_trial`` from the committed synthesis, before the full run. The full run started from the
clock tree at commit f351bef (the repair stage's routing as changed in the commit after it).

Tile inputs
-----------

Flat timing missed setup by 101.8 ps into the east tiles' flag copies, while the top timed through the
lane's views saw at most 26 ps. The slew at every tile input pin of the final top of ``spe_route`` at SS,
read in one session on its extracted wires:

.. list-table::
   :header-rows: 1

   * - Slew at the pin (ps)
     - 0 to 60
     - 60 to 100
     - 100 to 320
     - 320 to 1,405
   * - Tile input pins
     - 638
     - 268
     - 849
     - 629

Nothing bounded them. The lane's views are written without a driving cell, so their setup and hold arcs
were computed for a step at the pin and carried no ``max_transition``, and OpenSTA refuses
``set_max_transition`` on an instance pin (``STA-0100 unsupported object type Pin``), so the top's SDC could
not bound them either. Coefficient nets ran to four tiles with up to 1.4 ns of slew, and one buffer drove
the flag net of a tile column.

The lane's views now take a transition of 10 to 100 ps at every input other than the clock, setup at the
slowest edge and hold at the fastest, and state 100 ps as each input's ``max_transition`` (``c0[0]``: setup
-8.8 / +1.8 ps became +20.2 / +31.7 ps, hold 35.9 ps became 32.1 ps). The lane's own SDC keeps its
``BUFx4`` driving cell, since sign-off requires one on every input (with ``set_input_transition`` in its
place, ``sdc`` failed: ``no set_driving_cell for both edges, min and max``). The lane rebuilt to the same
netlist and LEF and passed sign-off again with the new views (SIGNOFF PASS, 28 passed).

In the top, every net into more than one tile gets a buffer beside each tile's pins before the first
repair (236 buffers on 118 nets on the trial, 232 on 116 in the full run), and repair then holds each pin to the view's limit. On the trial, the
placement stage's repair found 1,162 slew violations and inserted 1,533 buffers, and setup after it was
+24.5 ps with ideal clocks.

Clock tree
----------

The final report of ``spe_route`` read 34 clock pins over the kit's 60 ps at SS on the extracted wires,
worst 149.2 ps at ``clock_tile_u_lane_6/A``: the column buffers drove four tile buffers each along 240 um,
the entry drove the root and the tile trunk 150 um away, and the SRAM group's middle buffers drove leaves
up to 100 um off. Two trees were built on the trial database and judged on the global route's wires (a
fresh ``global_route`` and ``estimate_parasitics -global_routing`` in one session, so both saw the same
method; it reads lower than extraction did on ``spe_route``):

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins over 50 ps
     - Worst clock slew (ps)
     - Top insertion at SS (ps)
     - Delay buffers
     - Hold buffers at the tree
   * - Repeaters on runs over 80 um, a pair buffer for each two tile rows
     - 33
     - 102.1
     - 360.7 to 572.6
     - 3,820
     - 2,410
   * - The same at 65 um, each SRAM a group of its own
     - 9
     - 55.4
     - 352.9 to 549.0
     - 2,082
     - 4,541

A repeater goes on the way to every cluster of loads farther than the run's length from its driver, until
none is, and one that would stand over a tile goes to the tile's nearest edge. The SRAMs had been one group
under middle buffers, whose long wires made them the latest group (554.6 ps at SS on the trial), so every
other group took a chain of four or five delay buffers to meet them (the record ``spe_cell_budget``). Each
SRAM is now a group with its own leaf at its pin, padded with buffer stages like the rest, and the groups'
target fell from 551.7 to 521.9 ps. The second tree left the top flops 12 ps ahead of the tiles' at SS, since
the last balance rounded down, and hold repair then took some 2,000 more buffers, most on the tiles' inputs.
The full run rounds that balance to the nearest 20 ps step instead.

Routing
-------

The six M4 spacing violations of ``spe_route`` lay at the lowest read pin of a halo bank, 0.048 um above its
edge, against the obstruction of the bank below, since the banks were stacked without a gap. The banks now
stand two rows (0.54 um) apart, which leaves eleven M4 tracks, and the south strip goes from 30.9 to 29.3 um.

The three shorts to VDD were ``net12357`` (``u_lane_5/scan_en``), ``net19230`` (``u_lane_5/scan_in[0]``) and
``net1382`` (``u_lane_4/scan_out[3]``). The tiles' scan pins are on their south face on M5, 0.192 um tall, and
the tile stands above them, so they are reached only through M6. At tiles 4 and 5, whose south edge lies at
80.208 um, the top's M6 strap pair covered 79.408 to 80.624 um, and a top M5 strap ended 0.1 um below the
pins on their track. The floorplan now moves the M6 offset (3.0 um before) in steps of 0.054 um until every
strap pair keeps 0.3 um clear of every tile's south pin band, which gave 4.296 um, and fails if a built strap
lies over one.

Setup on clock-gate enables and slew
------------------------------------

The 16 setup misses of ``spe_route`` (-26.0 ps) ran from ``active_op[0]``, clocked late behind its own gate,
through nine cells and three small buffers with slews of 100 to 124 ps into the enables of the halo stage
gates' copies, clocked 150 ps earlier at the top of their groups. Global routing's repair had seen +10.8 ps on
its estimate. The top's global routing stage now repairs with a setup margin of 30 ps, and a new stage
(``flow/spe/route_eco.tcl``) repairs the routed database on its extracted wires: repair_design and
repair_timing with 10 ps margins, only new and resized cells legalized, the wires of changed nets and of the
router's violations removed, and detailed routing again only if a wire was removed.

The stage was tried on the routed database of ``spe_route``. Setup went from -26.0 to +13.1 ps with five
cells resized, 179 slew violations took 22 buffers and 28 resizes, and hold went from +3.9 to +10.1 ps with 22
buffers; 156 nets changed and 9 more lay in the router's violations. Its detailed routing was stopped by the
kernel's out-of-memory killer at 34 GB, in its first pass, with the lane's routing and the trial running
beside it, so the full run gives it the machine alone.

Scan chains
-----------

The top's flops on chains 0 to 7 now follow each tile, from the tile's last scan output to ``scan_out[k]``,
so every tile's ``scan_in[0]`` stays as the RTL has it, and the chains are restitched after the tree in the
same way.

The full run
------------

From the clock tree of commit f351bef. The tree stage built 12 repeaters and 2,470 delay buffers, and its
repair inserted 3,816 hold buffers (top flops and SRAMs 522.6 to 543.9 ps at SS on the placement estimate,
the tiles' flops 540.2 ps). Global routing had no overflow, and after its repair setup was +26.3 ps at SS and
hold +11.3 ps at FF on the route's estimate, with 12 tile input pins still over 100 ps. Detailed routing
took 43 minutes at eight threads (peak 29.8 GB) and ended with no violation, so the bank gap and the M6
offset cleared all nine of ``spe_route``'s.

On the extracted wires the routed database read -10.2 ps of setup at SS and +3.1 ps of hold at FF, with 112
slew violations. The repair stage resized 21 cells and inserted 54 buffers for slew and 52 for hold, all
with the wire-load estimate on the nets that it changed (``EST-0027``, since the session holds extracted
parasitics and no estimate). Its incremental detailed routing then read zero-length segments on 7,958 nets
that it had not touched (``Error2: bp.y() >= ep.y()``), counted 3,038,819 violations at the end of its first
pass and stopped on ``checkConnectivity break``. With every signal wire removed and the global routes kept,
the whole design routed again in 44 minutes with no violation.

.. list-table:: Final top, extracted (``6_final.rpt``)
   :header-rows: 1

   * - Figure
     - ``spe_route`` (64ddbe5)
     - ``spe_closure``
   * - Setup at SS (ps), failing endpoints
     - -26.0, 16
     - -32.1, 2
   * - Hold at FF (ps)
     - +5.2
     - +12.0
   * - Router violations
     - 9
     - 0
   * - Clock pins over 60 ps at SS, worst (ps)
     - 34, 149.2
     - 4, 87.1
   * - Slew violations at SS: tile inputs over 100 ps, cell pins over 320 ps
     - not bounded, 44
     - 13, 19
   * - Placed cells
     - 55,626
     - 54,657

Both setup misses run from the port ``halo_xp_valid``, 445 ps after the mean clock arrival, through two hold
buffers (104 ps together) that the repair stage added on the port's input, into the link's occupancy count.
The slew misses are the coefficient inputs of ``u_lane_7`` and buffers on the long nets that feed them, whose
wire buffers stand in the feeder strip, 86 um from the tile's pins. (This record first gave the cause as the
repair after placement removing four of 236 buffers beside the tiles. The record ``spe_balance`` corrects it:
the stage made 232 buffers on 116 nets in the full run and kept all of them; the coefficient nets had been
buffered by global placement's repair before that step, one placement buffer to each tile's pin, so they got
none beside the tiles, and the route from the strip runs around the west tile.) The four clock pins are
``clock_tile_u_lane_6/A`` (87.1 ps) and three upper buffers (63.6 to 67.7 ps).

What the pass leaves: the repair stage's estimate on changed nets is the wire-load model, and its hold
buffers on ports cost the setup that it did not check on real wires; the coefficient nets into the east
tiles need buffers beside the tiles and in the channels (see the correction above and ``spe_balance``); and the tile path of the tree is 10 stages to the tiles'
pins, which set the balance (tiles 540 ps against a top target of 508 ps at SS before it).

Sign-off
--------

A first whole run on the final database gave SIGNOFF FAIL. ``structure`` found eight nets whose drivers can
fight, ``scan_out[0]`` to ``[7]``: the chains had moved each port to the last top flop, the tile's scan output
kept the net that bore the port's name, and the netlist then joined the two. The four-state run failed on the
same netlist (``uwire "scan_out" must have a single driver, found (9)``). The finish now renames such a net,
and the run was stopped. In it, ``equiv`` and ``lvs`` found nothing failing under their pending rows, so
those rows went, with ``rtl``'s, and the later runs passed all three.

The whole run on the renamed database, ``signoff run signoff/spe.toml --record``::

    SIGNOFF OPEN spe (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

with setup -32.3 ps at SS and hold +12.0 ps at FF, IR drop 1.74% at the bump points, DRC clean on the 174
of 868 windows that the check draws, no router violation, LVS clean, 132.0 mW with the workload, and clock
slew 33.6 ps at TT. The record check was left out in that run because ``--record`` wrote its 14 figures; the
run before it had failed ``record`` on power, wire length and excepted endpoints, which changed with the
layout.

The own checks on the final results: four-state reset, scan flush (nine chains, 26,487 flops), SLVT
(11.0% over both levels), outline, floorplan, channels, bump sources, read-to-write depth (21) and the
array ring pass. Flat insertion and skew at SS, flat timing (the two port paths) and clock slew at SS on four
pins miss, and ``signoff/pending`` lists them with their figures. ``make handoff`` read every LEF, Liberty
and SDC view of both levels back (``HANDOFF READBACK PASS``).
