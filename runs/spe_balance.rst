spe_balance
===========

The second closure pass of the top, from the placement repair of the committed synthesis, after
``spe_closure`` (layout commit b7bcad9) left setup, slew, flat insertion and skew, flat timing and clock slew
open. Each cause below was read on the layout of ``spe_closure`` before the run.

Causes read on spe_closure
--------------------------

**Tile clock pins.** Flat insertion at SS ran from 487.6 ps (a flop of ``u_lane_7``) to 597.9 ps (a flop of
``u_lane_6``). By group, the top's flops came at 520.2 to 574.4 ps and the SRAMs at 524.4 to 556.0 ps; the
east tiles' flops at 487.6 to 539.3 ps and the west tiles' at 528.7 to 597.9 ps. The tiles' clock pins, read in
sta on the top's final netlist and extracted wires with the lane's SS view, came at 338.3 (``u_lane_7``) to
410.6 ps (``u_lane_6``): east 338.3 to 353.2 ps, west 378.5 to 410.6 ps. Each tile's flops came 149 to 187 ps
after its pin (the lane alone, behind its constraints' BUFx4, reads 168.9 to 199.1 ps). So the spread was the
tiles' pins, not the top's tree or the lane's own.

The trunk stood beside the east column, so the west leg ran 80 um with a repeater and the east leg 2 um, and
two delay buffers set on the placement estimate made up the difference for the east tiles. On the extracted
wires the west legs were slower at every stage: the west column's net ran on M7 beside signal wires and read
29.8 fF, 22.3 fF of it coupling to them, where the east column's net of the same length ran on M5 with 11.0
fF and no coupling. The balance on the placement estimate assumed the lane's flops at 184 ps after the pin,
about 23 ps later than they came, so the top's flops had two delay buffers at the root.

**Tile input slew.** The 13 tile pins over the views' 100 ps were coefficient inputs of ``u_lane_7`` and a
few other inputs of the east tiles. The placement stage puts a buffer beside each tile on a net into more
than one tile, but global placement's repair had already split the coefficient nets, one placement buffer to
each tile's pin (the register ``lane_c0[26]`` reaches each tile through a net of its own), so they got none;
their drivers stand in the west strip. The tiles block every layer that the top routes, so the route runs up the
strip, along a row channel and down the channel between the columns: ``net24592`` into ``u_lane_7/c0[26]``
had 34 fF of wire and 374 ps of slew at the pin on the global route's estimate. Repair places its buffers on
the straight line over the west tile, and the legalizer moved them back to the strip. (The record
``spe_closure`` gave the removal of four buffers beside the tiles as the cause; with no buffer removal the
same pins stayed over the limit, so that was not it.)

**Setup on halo_xp_valid.** The two hold buffers that the routed repair put on the port's input (the
estimate was the wire-load model on every net that it made) took 104 ps on the routed wires, on a path that
would have had about 72 ps of setup without them.

Changes
-------

- ``flow/spe/clock.tcl``: the tile trunk stands in the middle row channel midway between the column buffers,
  so both legs are 41 um with no repeater; its feed runs from the entry north beside the west column and east
  along the middle channel in three equal runs, in place of the five repeaters, most of them moved to a tile's
  edge in short hops, that the general rule put there; the long nets of the tree (entry, root, repeaters, the tiles' branch, upper levels, 265 nets)
  take a rule of twice the spacing; the lane's insertion used in the balance is 161 ps. A cluster whose centre
  lay within reach while one load did not had its repeater put on its driver, and the net was cut without end
  (seen on the first try of this tree, which the CTS stage ran for 20 minutes); such a repeater now stands at
  the cluster's centre.
- ``flow/spe/route_eco.tcl``: on the extracted wires, delay buffers ahead of each early tile's buffer and, if
  the tiles come late, ahead of the root, chosen for the least spread over all flops; a buffer beside each tile
  input over the views' transition and, for an east tile fed from the west, another where the channel between
  the columns meets the nearest row channel; hold repair separate from setup repair, keeping 50 ps of setup.
- ``flow/spe/eco.tcl``, ``clock.tcl``, ``global_route.tcl``, ``route_eco.tcl``: the top's timing repair
  removes no buffer (``-skip_buffer_removal``). ``set_dont_touch`` on the buffers beside the tiles stopped the
  placement repair (``RSZ-3006``, no buffer before their loads).

The run
-------

From the placement repair of commit 8fbc937 (the scripts as run; 80bcba0 changes only comments), at eight
threads.

- Placement repair: 232 buffers beside the tiles on 116 nets, as in ``spe_closure``; 1,197 slew violations,
  1,593 buffers.
- Clock tree: 3 feed buffers over 197.7 um, 7 repeaters, 2,464 delay buffers, 265 nets with the spacing rule,
  two delay buffers ahead of the tile trunk; top flops and SRAMs 489.6 to 510.8 ps at SS on the placement
  estimate against the tiles' flops at 500.6 ps; 3,840 hold buffers in the repair after it.
- Global routing: no overflow; setup -14.5 ps before repair (-33.9 in ``spe_closure``), 438 buffers for 267
  slew violations and 107 hold buffers in its repair. On the route's estimate (a session of its own) the
  tiles' pins came at 348.8 to 358.0 ps at SS and the top's flops at 495.9 to 530.8 ps; 12 tile pins were over
  100 ps, the worst ``u_lane_7/c0[26]`` (377 ps), whose net is the one described above.
- Detailed routing: 98 minutes at eight threads, peak 30.0 GB, no violation left (25,017 after the first
  pass, 3,787 after the second; ``spe_closure`` took 43 minutes from 20,107 and 3,192). The spacing rule on the
  tree's 265 nets is the change that this run adds to the router's work.
- On the extracted wires before repair: setup -35.6 ps at SS, hold +10.7 ps at FF; the tiles' pins at 307.7 to
  328.3 ps (20.6 ps apart, 72.3 in ``spe_closure``), the top's flops at 453.8 to 495.4 ps, every flop at 453.8
  to 515.3 ps at SS.
- The routed repair: 8 delay buffers (one ahead of the root, one ahead of each tile but ``u_lane_6``), planned
  flops 473.8 to 530.4 ps; 18 buffers on 9 tile inputs over 100 ps, 9 of them at channel crossings; 32
  buffers for 79 slew violations; setup +12.5 ps on the estimate after 21 resizes; no hold endpoint under its
  10 ps margin, so no hold buffer; 143 nets changed, every signal wire removed and the design routed again
  in 93 minutes (peak 32.5 GB), with no violation left.

Final layout, extracted (``6_final.rpt``): setup -5.4 ps at SS (TNS -6.9 ps), hold +10.8 ps at FF, no clock
pin over 60 ps at SS (worst 53.5 ps, 87.1 ps and four pins in ``spe_closure``), 54,432 cells.

Sign-off, ``signoff run signoff/spe.toml --record`` on that layout::

    SIGNOFF OPEN spe (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

with setup -5.4 ps at SS on 2 of 26,695 endpoints, hold +10.8 ps at FF, IR drop 1.73% at the bump points,
131.8 mW with the workload, clock slew 28.5 ps at TT, DRC clean on the 174 of 868 windows that the check
draws, no router violation, LVS clean.

Flat insertion over the 26,420 clock pins of both levels (own check ``insertion-flat``, PASS):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``spe_closure``
     - ``spe_balance``
   * - SS, insertion (ps)
     - 487.6 to 597.9
     - 470.2 to 532.6
   * - SS, skew (ps)
     - 110.3
     - 62.4
   * - FF, insertion (ps)
     - 300.7 to 378.5
     - 288.7 to 324.6
   * - FF, skew (ps)
     - 77.9
     - 35.9

What stays open
---------------

- Setup -5.4 ps at SS on two stall paths, from ``active_op[1]`` into ``u_lane_7/flag_next[3]`` and the same
  flag of ``u_lane_5``: a ``BUFx24`` drives 43 fF of wire to the buffers beside the east tiles, and the buffer
  beside ``u_lane_7`` takes 159 ps with its input wire. The routed repair read +12.5 ps on its estimate, and
  the design was then routed again.
- 15 slew misses at SS: four tile inputs (``u_lane_7/c0[29]`` 214.3 ps, ``u_lane_6/xp[24]`` 133.9 ps,
  ``u_lane_6/xp[25]`` 114.9 ps, ``u_lane_7/c0[17]`` 101.6 ps, against 100) and 11 cell pins over 320 ps (nine
  clock-gate ``SE`` pins on the scan enable's net, worst 342.3 ps, and two wire buffers). Before the repair
  nine other tile inputs were over, and all nine are now within the limit; the four over it now were within it
  then.
- Both come from the same place: the routed repair judges the nets that it makes on the wire-load model, and
  every wire is then routed again, so the long nets' routes change after it has judged them. A second round
  of the routed repair on the new extraction, or incremental routing of the changed nets only (which stopped
  in ``spe_closure``), is the next step.

Flat timing and the own checks
------------------------------

Flat timing over both levels (own check ``flat-timing``, PASS) meets setup and hold at SS and FF in both
modes: setup +5.1 ps at SS (the same flag of ``u_lane_7``), hold +9.8 ps at FF. The top's sign-off, timed
through the lane's views, reads those flags 10.5 and 10.6 ps lower than flat timing does (``result_flat``).
The own checks on the final results (``scripts/signoff_checks.sh``): SLVT (11.0%), outline, floorplan,
channels, bump sources, four-state reset (627 checks), flat insertion, scan flush (nine chains, 26,487 flops),
array ring, flat timing and clock slew at SS (top 53.5 ps, lane 48.3 ps) pass, 15 of 15; the runner's three
failures in that run were only the pending rows of ``insertion-flat``, ``flat-timing`` and ``clock-slew``,
which the list still held, and a second run of those three checks with the rows removed passed them.

Results and hand-off on this layout: ``make result-random`` passed 8 of 8 on the new netlists
(``result_random``), the tiles' views agree with flat timing within 12.4 ps on setup and 17.6 ps on hold
(``result_flat``), and the hand-off scripts, run by hand, read every view back (``handoff``). ``make handoff``
had started the top's stages again from the placement repair, because comments of ``eco.tcl``, ``clock.tcl``
and ``global_route.tcl`` changed after the run (commit 80bcba0) and the stamps follow content; it was stopped
during global routing, so ``3_2_resized.odb`` and ``4_cts.odb`` in the build folder are those rebuilds, and the
routed and final databases are this run's. CI (``.ci/run`` in a clean clone with an empty HOME) passed 9 of 9
at 80bcba0 in about 12 minutes.

The cell budget of this layout is in ``spe_cell_budget``: 54,412 cells, 2,474 delay buffers, 4,029 hold
buffers (4,282 in ``spe_closure``), none on the tiles' boundary.

Not run: a second round of the routed repair; release 1.0.
