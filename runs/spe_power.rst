spe_power
=========

The first build of both levels with the power changes that the run ``power_breakdown`` called for, from an
empty build folder at eight threads for the top and its routing, four for the lane's placement. It is a
working build in the checkout, not a release run: the stages ran in three make runs as the flow's later
stages were written (``make -j2 spe-route`` from the commits up to 8047cec, then ``make -j2 spe-signoff``
from the commits up to the spacing windows), and no layout input changed between them.

Changes
-------

The RTL of the top changed in three places (Specification, sections Stage enables, Memories and RTL
freeze). Each SRAM wrapper clocks its macro through a clock gate on ``ce_in``, the feeder's registers and
the write register take their input only when a point enters them, and the lanes' copy of the room flag
clears while no point of a sweep is in the feeder output register or lane stages 0 to 14. The lane's RTL
and layout are unchanged, and its rebuilt databases, netlists, abstract and views equal release 1.0's
byte for byte. In the top's clock tree the balancing delay buffers of a gate that drives a single stage
stand behind the gate. The first two routed repairs now route only the nets they change, like the third,
and every repair keeps a 20% slew margin.

The bench passed unchanged (14 of 14 runs, the new assertion ``lanes_run_with_points`` included), with
coverage and mutants at their bars (``signoff run --only lock,design,bench,coverage,mutants``: 9 mutants
set aside by rule, the one survivor the same as before, in ``register_valid_q``), and the halo buffer's
proofs at depths 2, 4 and 8 passed with the changed stub.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - release 1.0
     - spe_power
   * - synthesized cells of the top
     - 37,588
     - 38,237
   * - setup after placement, ideal clocks (ps)
     - +21.5
     - +55.2
   * - tree: delay buffers, groups' spread before them at SS (ps)
     - 2,464, 414.1 to 510.0
     - 4,815, 371.8 to 530.6
   * - tree: groups after balancing, tile flops at SS (ps)
     - 490.1 to 510.4, 500.6
     - 510.9 to 536.0, 518.8
   * - hold buffers after the tree
     - 3,840
     - 1,264
   * - setup, hold after the tree (ps)
     - +0.2, +9.5
     - +0.7, +6.3
   * - setup, hold at global route, SS and FF (ps)
     - +30.4, +14.8
     - +15.9, +13.1
   * - global route overflow
     - 0
     - 0

The tree has twice the delay buffers, since each SRAM's gate now heads a group of its own and the groups
spread wider before balancing, but most of them stand behind gates that are off outside sweeps. The
tiles' flops, balanced to the top's, come about 18 ps later than in release 1.0, within the 595 ps limit.

Routing and repairs
-------------------

The detailed routing took 2 hours 19 minutes (release 1.0: 1 hour 51 minutes, with no other work on the
machine) and ended with no violation. The repairs on the extracted wires, each followed by a routing of
only its changed nets with every other net held::

    5_3_eco    setup -32.1 ps before, +8.8 ps planned, hold +10.1 ps;
               379 nets changed or in the router's violations, 381 more with wires over a changed cell
    5_3_local  760 nets routed, 0 violations after 24 minutes
    5_4_eco    setup -16.5 ps on the routed wires, +20.0 ps planned, hold +10.0 ps;
               337 nets changed, 278 more over a changed cell

    5_4_local  615 nets routed, 0 violations after 8 minutes
    5_5_vt     setup +8.0 ps, hold +8.0 ps on the extracted wires; 8 slew drivers to SLVT
    5_6_eco    +19.9 ps planned, hold +10.4 ps; 16 nets changed, 19 more over a changed cell
    5_7_local  35 nets routed
    5_8        round 1: the 1,302 nets of the three local routings checked in 400 windows,
               507 markers, 576 nets to route again

The first trial of ``5_4_local`` stopped with unrouted nets (``FLW-0198``). The local routing drops the
guides of the nets that it holds, and the incremental global route of the next repair gave guides only to
the nets that the repair changed, so the nets that lost their wires over a changed cell had none and the
router left them. The second and third repairs now give every routed net without guides guides from its
own wire first (commit of that fix), and the second trial routed in 8 minutes.

Stage times at eight threads, from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stages
     - release 1.0
     - spe_power
   * - lane, synthesis to views
     - about 28 minutes with the top to global route
     - 11 minutes
   * - top, synthesis to global route
     -
     - 27 minutes (from 22:22 to 22:49)
   * - top detailed routing
     - 1 h 51 min
     - 2 h 19 min, beside sign-off runs and CI at four threads
   * - first repair and its routing (``5_3``)
     - 1 h 48 min
     - 14 + 24 minutes
   * - second repair and its routing (``5_4``)
     - 2 h 4 min
     - 15 + 8 minutes
   * - SLVT swap, third repair, its routing (``5_5`` to ``5_7``)
     - 23 minutes with the spacing rounds
     - 3 + 7 + 9 minutes
   * - spacing rounds (``5_8``)
     - (in the line above)
     - round 1 alone about 53 minutes

Power
-----

Sign-off's power check on the routed database after the last local routing (``5_7_local.odb``, ahead of
the spacing rounds, which route only the nets of their markers again), with a configuration that points
sign-off's ``files.odb`` at that database and is otherwise the top's (``signoff run ... --only power``)::

    note: each lane counts with the 3.293 mW of its own run
    figures: power_mw=82.86

.. list-table::
   :header-rows: 1

   * - Part (mW, TT, workload)
     - release 1.0
     - spe_power
   * - eight tiles at the lane's own sign-off power
     - 50.3
     - 26.3
   * - SRAMs at 3 and 2 mW each (*estimate*)
     - 28.0
     - 28.0
   * - SRAMs' typical views (*estimate*)
     - 30.9
     - 10.6
   * - top clock cells, delay buffers included
     - 10.9
     - 8.4
   * - of which delay buffers
     - 3.7
     - 2.5
   * - top flops
     - 6.0
     - 4.1
   * - top combinational cells
     - 5.6
     - 5.5
   * - element (*estimate*)
     - 131.8
     - 82.9

The element draws 82.9 mW against the target of at most 118.6 mW, 37% below release 1.0. The top's own
cells draw 18.0 mW (22.6 in release 1.0) and its SRAMs' views 10.6 mW. The tiles and the SRAMs' views
give most of the saving, and both come from cycles outside sweeps: in a run of sweeps without pauses the
enables would save little (Specification, section Stage enables).

Spacing rounds
--------------

The first spacing round checked the 1,302 nets that the three local routings took, in 400 windows of at
most 40 um, in 45 minutes, and found 507 markers, 470 of them between two nets::

    [INFO FLW-0203] round 1: 1302 nets checked, 507 markers, 576 nets to route again

By rule, 364 are corner spacing, 111 end-of-line keep-out on M2 to M5, 22 end-of-line spacing, 8 metal
spacing and 2 minimum width. In run ``spe_spacing`` the 61 nets of one local routing left 6. The router
keeps no end-of-line or corner spacing against the held nets' special shapes, so the misses grow with the
number of nets routed locally, and the two larger repairs now route some 1,400 nets so. The build was
stopped in the second round, before the finish, so this layout has no GDS, views or sign-off run, and its
clock insertion, skew, slew and timing after routing were not measured beyond the repairs' own figures
above.

What is open
------------

- The spacing misses of the local routings. A local routing that leaves fewer of them (nets near the
  changed ones routed again with them instead of held, or the router's checker between the repairs) is the
  next step, judged on the first round's marker count; until then the rounds, at some 45 minutes of
  checking for the first, cost much of the time that the local routings save.
- The top's sign-off, the own checks, ``make result-random`` and ``make handoff`` on this layout, and the
  views against flat timing.
- The release run of release 1.1 from a clean clone, and its stage times.

Not run here: the top's GDS, views, sign-off and own checks on this layout. The power figure above comes
from sign-off's power check alone, on the routed database ahead of the spacing rounds.
