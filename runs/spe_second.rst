spe_second
==========

The third closure pass of the top, on the routed database of ``spe_balance`` (layout commit 8fbc937), which
left setup (-5.4 ps at SS) and slew (15 misses) open. The first round of the routed repair, with the
clock balance, is that run's; this pass adds the stages after it. All stages ran at eight threads.

Causes read on spe_balance
--------------------------

Read in sta on the final netlist with the SS parasitics (``6_final.rpt`` of ``spe_balance``):

- ``u_lane_7/c0[29]`` (214.3 ps): a ``BUFx2`` that the routed repair had inserted (``wire25087``) drove
  22 fF, 19.4 fF of it wire, to the tile pin 85 um away and to a placement buffer beside it. The repair had
  judged that net on the wire-load estimate, which does not see the route around the tiles. ``u_lane_6/xp[24]``
  and ``xp[25]`` had the same cause (``BUFx2``, 14 to 16 fF over 70 um).
- The clock-gate ``SE`` pins (up to 342.3 ps): one ``BUFx16f`` drove 22 gate copies over 135 um of the halo
  channel, 32.6 fF of wire; the slew is that of the wire, not of the driver.
- Setup on ``active_op[1]`` into ``u_lane_7/flag_next[3]`` (-5.4 ps): the ``BUFx24`` ``place12198`` drove 43
  fF of wire to the buffers beside the east tiles, which reached ``tile_input_32`` at 250 ps of slew, and that
  buffer took 76 ps.

Incremental detailed routing, tried first
-----------------------------------------

A trial routed ``5_3_eco.odb`` of ``spe_balance`` again with only three nets' wires removed. The first pass
had reached 10% after 4 minutes 18 seconds at 27 GB, so a pass over the whole die would take about as long
as a whole route, and the run then stopped 9 minutes in on a net that it had not touched::

    [ERROR DRT-1231] Pin u_halo_ym.link_beat_q\[82\]$_DFF_P_/SE does not have access point

The router gains nothing here from the existing wires, so the second round below routes every net again,
as the first did.

Threshold-voltage trial
-----------------------

A trial of ``route_vt.tcl`` on the same database swapped three cells of the flag path to SLVT
(``tile_input_32``, ``tile_input_33``, ``place12180``), which took setup from -5.4 to +5.8 ps, and the
drivers of eight slew misses, which took ``u_lane_7/c0[29]`` from 214.3 to 199.1 ps, ``u_lane_6/xp[24]`` from
133.9 to 121.8 ps and the worst ``SE`` pin from 343.6 to 341.5 ps. A faster threshold voltage mends setup, but
not a slew that the wire makes.

The second round (``route_eco_second.tcl``)
-------------------------------------------

On the first round's extracted wires: setup -5.38 ps, hold +10.81 ps. A buffer was put beside each tile
input within 30% of the views' 100 ps (81 inputs, 89 buffers, 12 of them where the column channel meets a
row channel); ``repair_design`` with 20% margins inserted 140 buffers on 209 of 211 nets; setup repair with
20 ps of margin resized 9 cells (8 of them to a faster threshold voltage) and read +23.7 ps on its estimate;
no hold endpoint was under its margin. 451 nets changed, every signal wire was removed and the design was
routed again: 26,354 violations after the first pass, 3,868 and 3,302 after the next two, and none after
the seventh pass of the router's stubborn-tile mode. The stage took 1 hour 59 minutes, peak 37.4 GB.

After it, on the extracted wires: setup +8.55 ps, hold +8.82 ps, every tile input within 100 ps, and 24 cell
pins over 320 ps. 17 of them were inputs of the placement buffers beside the east tiles (``tile_input_57/A``
472.3 ps, the worst), behind ``BUFx2`` buffers that this round's ``repair_design`` had put in the channel
at x = 115 um: ``wire25116`` drove ``tile_input_56`` and ``tile_input_57``, 82 and 160 um away along the
east column, through 39.2 fF of wire once routed, and the four others read had 33 to 43 fF. The wire-load estimate had the same blind spot as in the first round.

The threshold-voltage stage (``route_vt.tcl``) swapped the drivers of 17 slew misses and no setup cell; 18
misses stayed, worst 449.0 ps.

Local repair (``route_eco_local.tcl``, ``route_local.tcl``)
-----------------------------------------------------------

Every net that the repair does not change keeps its wires, so that the extraction that judged the repair
stays valid for all but the repaired nets. The router holds them as fixed shapes: each routed net is made
special with its wire's shapes as special wires, its own wire is detached and its guides dropped, the
router takes the nets that have no wire, and the held wires are attached again. Trials on the lane's final
database found the steps that this takes:

- The router finds no preferred access point for a held net's pin and stops in its final write
  (``DRT-0300``), so the repair's session writes every pin's access points (``pin_access``) and the router
  reads them (``-no_pin_access``). In the repair's own session the router reused the design it had read for
  the access points, in which the held nets were ordinary, and routed 73,902 um of them; the router therefore
  runs in a session of its own.
- A held M2 wire over a new buffer stayed shorted to it through all 64 passes. Nets whose M1, M2 or V1 and
  V2 shapes reach within one M2 spacing of a new, resized or moved cell therefore lose their wires as well.

The first try on the top, from the threshold-voltage stage: ``repair_design`` with 10% margins inserted 16
buffers on 44 nets, setup repair resized one cell and hold repair inserted one buffer; 36 changed nets and 19
under changed cells were routed in about 4 minutes (57 violations after the first pass, none after the
fourth), and the final layout read setup +15.1 ps, hold +10.2 ps and one slew miss, ``wire19808/A`` at 321.1
ps behind a ``BUFx2`` 78 um away, which ``repair_design`` had left. A buffer that drives a pin still over its
limit after ``repair_design`` now gets twice its strength. The second try upsized that one, routed 38
changed nets and 23 under changed cells with no violation left, and read setup +14.6 ps, hold +10.2 ps and
no slew miss. Its sign-off, stopped before DRC and mutants had run, passed slack and electrical and failed
two checks::

    FAIL  lvs          6 of 7 items passed, 317 s
            fail gds/wires: 18 wires, vias or pins of the database are missing from the GDS: on M2 at 104.874 30.735 um, ...
    FAIL  routing      5 of 22 items passed, 985 s
            fail rules/Corner_Spacing/M3: 4348 in .../routing/violations.txt: ...

with 17 failing rule items, 7,585 misses in the 12 that it printed (7,542 of them corner spacing on M2 to M7), and the GDS stream had warned of 22
short-edged M2 paths. The cause is extraction: ``extract_parasitics`` encodes each wire again and drops the
router's patches. The scan enable's net ``net18791``, which no repair touched, had 646 entries in its wire
in ``5_4_eco.odb`` and 134 after extraction in a session that read that database. The two rounds route every
wire after they extract, and the finish writes its database before it extracts, but the threshold-voltage
stage and the local repair wrote theirs after. Both now extract in a session of their own
(``flow/spe/extract.tcl``) and read its SPEF, and the third try ran from the threshold-voltage stage again.
It made the same swaps and the same repair (38 changed nets, 23 under changed cells, one buffer upsized),
and its routing ended with no violation after the fourth pass, about 5 minutes for the stage.

.. list-table:: Final top, extracted (``6_final.rpt``)
   :header-rows: 1

   * - Figure
     - ``spe_balance`` (8fbc937)
     - second round and swap (cc4cf84)
     - local repair, third try (810740d)
   * - Setup at SS (ps)
     - -5.4
     - +8.5
     - +14.6
   * - Hold at FF (ps)
     - +10.8
     - +8.8
     - +10.2
   * - Slew misses at SS
     - 15 (4 tile inputs)
     - 18 (no tile input)
     - 0
   * - Clock slew at SS, worst (ps)
     - 53.5
     - 53.4
     - 53.4
   * - Cells
     - 54,432
     - 54,661
     - 54,678

Sign-off
--------

``signoff run signoff/spe.toml --record`` on the third try's layout, with ``signoff/pending`` empty::

    SIGNOFF FAIL spe (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

Slack and electrical pass: setup +14.6 ps at SS (``active_op[2]`` into ``u_lane_7/flag_next[0]``), hold +10.2
ps at FF (``halo_xp_data[34]`` into its link register), the worst slew 318.6 ps at ``wire19220/A`` against 320,
no tile input over 100 ps. LVS is clean, DRC clean on the 174 of 868 windows that the check draws, IR drop
1.73% at the bump points, 131.8 mW with the workload, clock slew 27.4 ps at TT, mutants 30 of 30 and 19 of 20.
Routing fails on six spacing misses::

    FAIL  routing      5 of 9 items passed, 930 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _12113_ and net18448 at 61.933 164.565 um
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net13413 and net18827 at 75.843 238.939 um
            fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: net19348 and net25131 at 192.425 45.552 um, ...
            fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: net19348 and net25131 at 192.425 45.564 um

In each pair the first net was held and the second routed by the local repair (``net18448``, ``net18827``
and ``net25131`` had no wire in ``5_6_eco.odb``). The router checks spacing against a special net's shapes
as against a fixed blockage, with no end-of-line or corner rule, so it did not see these. They are listed in
``signoff/pending``, and a second sign-off run with that row read ``SIGNOFF OPEN spe (not signed off): 28 passed; open:
routing``, with the same figures.

A trial that left the routed nets within 1 um of the new nets' guides ordinary (8,003 nets), so that the
router would check against them and could move them, had 665 violations at 20% of its first pass after 4
minutes at 24.6 GB, about as slow as routing the whole design, and was stopped. A second trial ran a check
pass on the third try's result: the 61 new nets and the 6,353 routed nets with a shape within 0.3 um of
theirs stayed ordinary with their wires, and the rest were held. It read 598 violations at 20% and 30% of its
first pass, 4 minutes in at 24.5 GB, and was stopped too. Both trials leave thousands of routed nets
ordinary, and the router then works as on the whole design.

A third trial kept ordinary only the routed nets with a shape on the same layer within 0.15 um of a new wire
(1,443 nets): its first pass took 8 minutes and ended with 344 violations (end-of-line and its keep-out on M2
to M6, and metal spacing) on wires that no pass had changed, against the 6 that sign-off finds on the same
layout, so the router reads misses there that sign-off's check does not, and the trial was stopped in its
second pass. The layout above is the third try's. None of the three trials' scripts is committed; a next
attempt could give the local router's held nets their own guides and ordinary status only at the six places,
or repair the six by hand in a scripted stage.

Own checks and results
----------------------

The own checks on the final results (``scripts/signoff_checks.sh``) pass 15 of 15: flat timing meets setup
and hold at SS and FF in both modes (setup +26.4 ps at SS, hold +8.2 ps at FF), flat insertion 469.8 to 530.9
ps with 61.1 ps of skew at SS and 288.4 to 323.2 ps with 34.8 ps at FF, clock slew 53.4 ps at SS on the top
and 48.3 ps on the lane, SLVT 11.0% over the top and eight tiles, scan flush of both netlists, four-state
reset (627 checks), read-to-write depth 21 in every bench run of both levels' sign-off, and the outline,
floorplan, channel, bump-source and array-ring checks. ``make result-random`` passed 8 of 8 on the new
netlists (``result_random``).

Not run on this layout: the tables of the tiles' views against flat timing (``result_flat``, last made on
``spe_balance``), the cell budget (``spe_cell_budget``), ``make handoff`` through make (its scripts ran by hand,
``HANDOFF READBACK PASS``, ``handoff``), and release 1.0.
