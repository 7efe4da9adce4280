spe_spacing
===========

The fourth closure pass of the top, on the layout of ``spe_second`` (layout commit 810740d), whose sign-off
left only routing open: 6 spacing misses, each between a net that the local repair had routed and a routed
net that it held as fixed special shapes. The stage added here (``flow/spe/route_spacing.tcl``, database
``5_8_spacing.odb``, commit 0f342eb) ran on that run's ``5_7_local.odb`` at eight threads, and the finish,
GDS, views and sign-off followed with the commands of ``flow/backend.mk``.

Cause
-----

The router applies no end-of-line and no corner spacing rule between its own wires and the shapes of a
special net, so the local routing, which holds every other routed net as such shapes, could not see the
misses that sign-off's routing check reports::

    fail rules/Corner Spacing/M2: 1 in .../routing/violations.txt: _12113_ and net18448 at 61.933 164.565 um
    fail rules/Corner Spacing/M3: 1 in .../routing/violations.txt: net13413 and net18827 at 75.843 238.939 um
    fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: net19348 and net25131 at 192.425 45.552 um, ...
    fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: net19348 and net25131 at 192.425 45.564 um

On ``5_7_local.odb`` the M4 case is an end of line on one track: ``net25131``'s new M4 wire ends at x =
192.405 um and the held ``net19348`` starts at 192.480 um. The M2 case is between ``net18448``'s new M2 wire
and the M2 enclosure of ``_12113_``'s held via, both at pins of one cell (``_28563_/A`` and ``/B``).

Fix
---

Each round runs the router's own checker (``drt::check_drc``) in a box 1 um around the wires of every net
that the last routing took; those are the nets that still have guides, because the routing session drops
the held nets' guides. Both signal nets of each marker lose their wires and are routed again together with
every other net held, so the router sees the rule between them. The held net gets guides over the global
routing cells that its own wire crosses, and the routing itself is ``route_local.tcl`` on the round's
database. At most six rounds are run, and a marker left after them is reported and left to sign-off.

The three routing rounds each ended with no router violation::

    [INFO FLW-0203] round 1: 61 nets checked, 6 markers, 6 nets to route again
    [INFO FLW-0202] round 2: Corner Spacing M3 (58.5900, 162.5990) - (58.6080, 162.6020), net13413, clock_gate_57_4_leaf_1_output
    [INFO FLW-0203] round 2: 6 nets checked, 1 markers, 2 nets to route again
    [INFO FLW-0202] round 3: Corner Spacing M3 (59.8500, 158.1530) - (59.8680, 158.1550), _08931_, clock_gate_57_4_leaf_1_output
    [INFO FLW-0203] round 3: 2 nets checked, 1 markers, 2 nets to route again
    [INFO FLW-0203] round 4: 2 nets checked, 0 markers, 0 nets to route again

Each later round found one new marker beside a held net that the round before had routed again
(``net13413`` runs 77 um, and its new route met the clock net ``clock_gate_57_4_leaf_1_output``, whose new
route then met ``_08931_``). The stage took 9 minutes 13 seconds at a peak of 6.9 GB. The round-1 check of
the committed script, run again on the same databases, read the same six markers, and each later round the
same marker, so the committed stage repeats this layout.

Results
-------

``signoff run signoff/spe.toml --record`` on the new final database, with ``signoff/pending`` empty::

    PASS  routing      6 of 6 items passed, 648 s
    PASS  drc          3 of 3 items passed, 1222 s
    SIGNOFF PASS spe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spe_second``
     - ``spe_spacing``
   * - verdict
     - SIGNOFF OPEN (routing)
     - SIGNOFF PASS
   * - routing check markers
     - 6
     - 0
   * - setup, SS (ps)
     - +14.6
     - +14.1
   * - hold, FF (ps)
     - +10.2
     - +10.2
   * - worst data slew, SS (ps, limit 320)
     - 318.6
     - 318.6
   * - clock slew, TT (ps)
     - 27.4
     - 27.4
   * - static IR drop, VDD
     - 1.73%
     - 1.73% (12.1 mV)
   * - power (mW, *estimate*)
     - 131.8
     - 131.8
   * - signal wire length (um)
     - 962,218
     - 962,223

Setup moved by 0.6 ps because the clock net ``clock_gate_57_4_leaf_1_output`` was routed again. The final
netlist is the same file, byte for byte, as that of ``spe_second``, so ``result_random``'s gate-level runs
on it stand.

Own checks
----------

``scripts/signoff_checks.sh`` on the final results of both levels, after the top's sign-off run, ended with
``signoff checks: 17 pass, 0 open, 0 fail``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - flat timing
     - setup +25.9 ps at SS, hold +8.4 ps at FF, in ``func`` and ``shift`` (``result_flat``)
   * - flat insertion and skew, ``clk``
     - 469.8 to 530.9 ps (mean 499.3), skew 61.1 ps at SS; 288.4 to 323.2 ps (mean 303.2), skew 34.8 ps at FF
   * - flat insertion and skew, ``reg_clk``
     - 120.4 to 133.7 ps (mean 128.0), skew 13.3 ps at SS
   * - clock slew at SS
     - top 53.4 ps, lane 48.3 ps (limit 60)
   * - SLVT share
     - lane 14.0%, top 1.7%, top and eight tiles 11.0%
   * - scan flush
     - lane 4 chains, 2,007 flops; top 9 chains, 26,487 flops; all intact
   * - four-state reset
     - 627 checks, 0 misses
   * - read-to-write depth
     - 21 cycles in all 7 bench runs of the lane's sign-off and all 10 of the top's
   * - outline, floorplan, channels, bump sources, array ring
     - die 273.294 x 308.070 um, aspect 1.127; widest channel 10.794 um; halo channel rows 50% used; 144
       points a rail; array ring 5 of 5

Each own check then ran on its bad input (``tests/checks/run.sh`` on the lane's placed and floorplan
databases, as ``make signoff`` runs it), and every one failed as it should (``0 checks did not fail on their
bad input``).

The lane
--------

The lane was not rebuilt; its layout is that of commit bf1a570, whose sign-off passed in the run
``spe_closure``. The release bars were run on it once, ``signoff run signoff/lane.toml --release``, on the same
working build::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures: setup +39.8 ps at SS, hold +10.4 ps at FF, clock slew 27.0 ps at TT, IR drop 0.21% (1.45 mV, VDD),
21,844 placed cells, 4,906 um2 of die, mutants 30 of 30 and 3 of 3 of the control set, line and branch
coverage 100%, power 6.3 mW. The top's release bars were not run, since they
belong to the release build.

Not checked here: the layout comes from a working build in which the first routed repair
(``5_3_eco.odb``) is that of commit 8fbc937 and the stages after it ran by hand with the commands of
``flow/backend.mk``. A clean ``make signoff`` at 0f342eb builds every stage afresh, and its layout can
differ from this one.
