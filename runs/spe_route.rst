Top routing
===========

The top's first full pass from the floorplan to GDS, with the power grid for the bump feed, the second
clock tree and the top's own global routing settings. Every stage ran with ``make`` at eight threads.

Power grid
----------

The first grid (M5 straps on 10.8 um, M6 and M7 on 21.6 um, M8 and M9 1.6 um on 25 um) dropped 10.6% on
VDD and 10.0% on VSS at worst on the placed top, fed at the bump points of the integration assumption, by
a repeat of sign-off's solver step on the placement's parasitics and the workload's activity (119.6 mW).
The method gave sign-off's 0.207% on the routed lane. Fed at every M9 strap, the drop was still 8.3%, so
most of it lay below M8. The grid at commit ``475f9ad`` has M5 straps on 5.4 um with pairs just inside the
row ends beside the SRAM columns, M6 and M7 at 0.544 um on 10.8 um, and M8 and M9 on a 6.25 um pitch, so
that each 16 um pad covers two straps of each rail. On the same placement the estimate fell to 1.22% on
VDD and 1.25% on VSS, with medians of 0.34% and 0.39%.

.. list-table:: Estimated static drop on the placed top, bump feed
   :header-rows: 1

   * - Grid
     - Worst VDD / VSS (%)
     - Median VDD / VSS (%)
   * - first grid
     - 10.59 / 10.04
     - 3.03 / 2.85
   * - M8 and M9 straps added
     - 7.53 / 7.70
     - 1.18 / 1.19
   * - M6 and M7 on 10.8 um only
     - 5.82 / 5.45
     - 1.80 / 1.79
   * - both
     - 3.89 / 3.98
     - 0.52 / 0.55
   * - and M5 on 5.4 um
     - 1.90 / 1.80
     - 0.39 / 0.45
   * - and M6 at 0.544 um
     - 1.77 / 1.60
     - 0.35 / 0.40
   * - and the M5 offset at 3.48 um (``475f9ad``)
     - 1.22 / 1.25
     - 0.34 / 0.39

The trials had M8 and M9 straps 2.0 um wide. The committed grid (``2e7d2eb``) makes them 1.8 um, since
from 1.805 um the technology asks two cuts for a via onto them, and its drop was not estimated again. The
grid took 2.4% of the derated M5 tracks, 8.4% of M6 and 5.4% of M7.

Global routing
--------------

With the kit's derating of 0.25 on every layer the global router left 116 overflows after thirty passes,
at the tiles' pin edges (x 110 to 130 um, y 30 to 60 um), in the feeder strip at the middle row channel
and in the halo channel beside the planes, while no layer above M3 was more than 40% used. With 0.30 on
M2, 0.25 on M3 and 0.10 on M4 to M7 (``flow/spe/global_route.tcl``) the same tree database routed with no
overflow after thirteen passes. The legalization after the repair then stopped on a long-wire buffer over
the middle of a tile (DPL-0036), beyond its default reach of 500 sites and 100 rows, and the top's
legalization may now move a cell up to 1000 um.

A first routing read the register clock's gated flops at a 330 ps slew at SS: the tree builder gives a net
behind a clock gate a tree only when it is listed, and the register clock's gate nets now are
(``64ddbe5``). The stage on that tree:

.. list-table:: Global routing stage, SS setup and FF hold, routed estimate
   :header-rows: 1

   * - Figure
     - Value
   * - overflow, extra passes
     - 0, 9
   * - wire length
     - 1,050,691 um
   * - usage M2, M3, M4, M5, M6, M7
     - 32%, 40%, 32%, 30%, 23%, 9%
   * - setup before repair, worst endpoint
     - -68.5 ps, ``u_lane_7/flag_next[2]``
   * - setup after repair
     - +10.8 ps
   * - hold before repair, endpoints
     - -25.5 ps, 363 (SRAM write data)
   * - hold buffers added, hold after
     - 410, met
   * - cells with taps
     - 55,626

Detailed routing and the final database
---------------------------------------

``flow/lib/detail_route.tcl`` ran 64 passes in 82 minutes at eight threads (peak 30 GB). Violations fell from
20,875 after the first pass to 90 after the fourth and then stayed at 9 to 11. The antenna check found
none. The 9 that remain::

    Short          nets net12357, net19230, net1382 against VDD, M5 and M6, at y 80.05 to 80.29 um
                   (x 130.7 and 211.8 um), where the grid's straps meet the top edge of tiles 4 and 5
    Metal Spacing  read_data[0] of each of six halo banks against the obstruction of the bank below it,
                   M4, at x 36.2 and 68.3 um, y 78.8, 125.6 and 172.4 um

The halo banks are stacked without a gap, and the pin of a bank's lowest read bit lies too close to the
bank below for any wire to leave it. These six need a gap between the banks in the floorplan. The three
shorts need the nets routed again away from the straps.

The final report (``make spe-final``) stopped on the kit's 60 ps clock slew at 34 pins, all on long nets of
the tree's upper part: the column buffers' nets to the tiles' buffers (102 to 149 ps at SS), the nets from
the SRAM group's middle buffers to the SRAMs' leaves (63 to 92 ps) and the upper levels (60 to 82 ps). The
tree's estimate had not shown them, since its delays were set on the placement's wires. Setup at SS on the
extracted wires is -26.0 ps, at a clock-gate enable (``active_op[0]`` to
``u_halo_xm.g_stage[1].u_stage_gate.u_icg_1/ENA``), hold at FF +5.2 ps. 44 data pins exceed the kit's
320 ps transition limit at SS, by up to 48.7 ps.

Flat timing and insertion
-------------------------

``scripts/signoff_checks.sh`` ran the flat scripts on both levels' final netlists and parasitics, each tile
copy annotated with the lane's SPEF.

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - -101.8 (23 failing)
     - +19.2
   * - func, FF
     - +242.6
     - +1.0
   * - shift, SS
     - +329.7
     - +19.2
   * - shift, FF
     - +685.6
     - +1.0

The stall paths into the tiles' flag copies miss setup at SS in the east column: -101.8 ps into
``u_lane_7``, -74.8 into ``u_lane_5``, -22.8 into ``u_lane_3`` and -21.5 into ``u_lane_1``, each from
``core_reset_n``, the core reset synchronizer's output, which clears ``flag_next`` during reset and fans out
to every control register. The west column passes by 77 to 219 ps. The paths from the flag copies to the
clock-gate enables inside each tile have +650.8 ps. The operand paths pass except two into ``u_lane_1``
(``lane_c0[23]`` -27.9 ps, ``lane_c0[10]`` -13.5 ps). Hold is met everywhere, by 1.0 ps at worst at FF.
Timed through the lane's views, the top read at most 26 ps of setup missing. The worst path, read flat in
``sta`` with every SPEF::

     126.9   528.5 -> 655.3  core_reset_n$_DFF_P_/QN (SDFHx1), 5 loads
     284.9   -> 940.3        three reset buffers (place11905, place11904, place11903)
     133.5   -> 1073.8       _52266_ (NOR2x2), place7486 (BUFx6f, 71.6 fF, 4 tiles)
     453.2   -> 1527.1       u_lane_7/hold1623 (BUFx2), the tile's first cell, behind the long net
      71.9   -> 1599.0       u_lane_7/input71, hold1624, flags[2] D
    capture u_lane_7/flags[2] at 1540.9 ps, setup -19.6, uncertainty -33.0: slack -101.8 ps

One buffer drives the flag net of four tiles over 71.6 fF, and the slew it brings to each tile makes the
tile's first cell take 453 ps. The lane's views give setup and hold at their inputs as scalars (``flag_next[2]``
setup -54.5 ps at SS), taken with a sharp input slew, so the top's timing through them cannot see the slow
edge. The fix is in the layout: a driver for each tile's flag inputs beside its pins, or a transition limit
on the tiles' inputs in the top's constraints so that repair buffers these nets. No RTL change is called for.

.. list-table:: Flat insertion from the ``clk`` pin to every flop and SRAM, the tiles' flops included
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
   * - SS
     - 445.8 to 525.2
     - 484.4
     - 79.5
   * - FF
     - 276.2 to 339.8
     - 305.3
     - 63.6

Both are within the requirements' 595 ps and 100 ps, over 26,420 clock pins.

Sign-off
--------

``signoff run signoff/spe.toml -j 8 --out build/signoff_spe --record`` ran on the final database, GDS and
synthesized netlist in 22 minutes, with the lane's whole run of the lane sign-off record beside it::

    SIGNOFF FAIL spe (not signed off): 22 passed; failed: equiv, rtl, crossings, routing, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures of the top
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF (ps)
     - -26.0 / +161.8 / +237.8
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +30.2 / +17.2 / +5.3
   * - setup slack, shift, SS (ps)
     - +329.7
   * - mean clock arrival of clk, SS / TT / FF (ps)
     - 499.0 / 378.9 / 310.0
   * - clock skew of the top's own registers, port skew (ps)
     - 33.1, 18.7
   * - clock slew, worst pin at TT (ps)
     - 29.2
   * - static IR drop at the bump points
     - 1.82% (12.7 mV), limit 2.2%
   * - power with the workload's activity (mW)
     - 135.3, of which 109.2 in the tiles and SRAMs and 14.6 in the clock
   * - router violations, DRC violations
     - 9, 0 (166,635 markers in rules that stock blocks break, 174 of 868 windows)
   * - placed cells, cells over both levels
     - 55,626, 189,567
   * - wire length (um), vias
     - 937,185, 661,971

Timing, clocks, constraints, placement, grid, IR drop, DRC, the bench, coverage, mutants, gate simulation,
power, macros and levels passed. The misses, each listed in ``signoff/pending``:

- ``equiv`` and ``rtl``, item ``macros``: the eight tiles' ``scan_in[0]`` take the last top flop of their
  chain in place of the port ``scan_in[k]``. The [[inserted]] entry names ports only (``u_lane_*/scan_in[0]``
  there was refused), and every register, output, clock and reset of the top is proved equal. Stitching the
  top's flops after each tile, into ``scan_out[k]``, would leave the tiles' inputs as the RTL has them.
- ``crossings``: the shift-mode entry for the reset pins matched no crossing, since in shift mode the
  synchronizers' first stages take the chain. The entry is gone, and ``signoff run --only crossings`` then
  passed (``e7b4695``).
- ``routing`` and ``lvs``: the router's 9 violations, with 3 shorts to VDD (see Detailed routing).
- ``slack``: -26.0 ps at SS on 16 clock-gate enable endpoints.
- ``electrical``: 44 data pins over the 320 ps transition at SS, worst 368.7 ps.

With the crossings entry gone and the remaining misses listed, a second whole run on the same database
(``-j 6``, 28 minutes) read::

    SIGNOFF OPEN spe (not signed off): 24 passed; open: equiv, rtl, routing, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Own checks on the final results
-------------------------------

``scripts/signoff_checks.sh`` on both levels' final results: flat insertion passes (79.5 ps of skew at SS,
63.6 at FF), the four-state reset check passes on the final top netlist with the lane's (627 checks, no
miss), the SLVT share is 14.0% in the lane, 1.4% in the top and 10.9% over the top and eight tiles, the
outline's aspect is 1.127, the widest channel between tiles 10.794 um, the tile's floorplan utilization
58.0%, and the scan flush passes on both levels' final netlists: the top's chains 0 to 7 hold 3,301 flops
each (1,294 of the top's and a tile's 2,007), chain 8 holds 79, and all 26,487 flops of the netlist are on
them, with 64 pattern bits intact in each (19 minutes in Icarus). Flat timing misses as above, and the top's tree
has 34 pins over 60 ps at SS in its own final report.

The runner's summary of its whole run (``build/signoff_checks/summary.txt``), with the read-to-write line of
a run of its own, since the second sign-off run emptied the report that the first read::

    PASS  slvt              both  lane 14.0%, top 1.4%, top and eight lanes 10.9% (limit 28%)
    PASS  outline           spe   273.294 x 308.070 um, aspect 1.127
    PASS  outline           lane  utilization 57.98%, within 57.0 to 59.0%
    PASS  floorplan         lane  starting utilization 58.0%
    PASS  floorplan         spe   aspect 1.13, halo channel 32.0 x 187.2 um, 49% of its rows used
    PASS  channels          spe   widest channel 10.794 um, limit 12 um
    PASS  bump-sources      spe   144 points a rail, equal to the database
    PASS  read-to-write     lane  depth 21 cycles (bound 24) in all 7 bench runs
    PASS  read-to-write     spe   depth 21 cycles (bound 24) in all 10 bench runs
    PASS  four-state-final  spe   627 checks, 0 misses
    PASS  insertion-flat    spe   SS 445.8 to 525.2 ps, skew 79.5 ps; FF 276.2 to 339.8 ps, skew 63.6 ps
    PASS  scan-shift-final  lane  4 of 4 chains intact, 2,007 flops
    PASS  scan-shift-final  spe   9 of 9 chains intact, 26,487 flops
    PASS  array-ring        rtl   5 passed, 0 failed
    OPEN  flat-timing       spe   func SS setup -101.8 ps, 23 endpoints; hold and shift met
    PASS  clock-slew        lane  worst 48.3 ps at SS
    OPEN  clock-slew        spe   34 pins over 60 ps at SS, worst 149.2 ps
