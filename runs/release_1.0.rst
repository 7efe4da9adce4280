release_1.0
===========

Release 1.0 is one ``make signoff`` in a clean clone of the repository with ``build/`` linked to an empty
folder, run in the background (``make signoff``, from 12:10 ``make -j2 signoff``) with the stages' own
thread counts (four for the lane's placement, eight for its routing and for every stage of the top). It
built both levels from the RTL to GDS and hand-off views, ran ``signoff run`` at both levels and then the
project's own checks and their bad inputs. ``signoff run --release`` at both levels, ``make
result-random`` and ``make handoff`` then ran in the same clone on the same build.

Commits
-------

The build started at commit 0f342eb, the commit that added the spacing rounds (``route_spacing.tcl``). At
that commit ``signoff/pending`` still held the row ``spe:routing:rules/*`` for the six spacing misses that
those rounds remove, and the top's sign-off read::

    FAIL  routing      6 of 7 items passed, 721 s
            fail pending/rules/*: nothing fails under the pending row spe:routing:rules/*: remove the row
    SIGNOFF FAIL spe (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults

The row was removed by commit 92c9c84, whose record ``spe_spacing`` read SIGNOFF PASS on a working build
of the same layout with the row gone. Every commit from 0f342eb to ef5a17f changes only documents, run
records, ``runs/signoff.csv`` and ``signoff/pending``; none of them is an input of a layout stage. The clone
was then checked out at **ef5a17f** and ``make -j2 signoff`` ran again on the same build folder. Every
stage's stamp holds the content hashes of its inputs, and no stamp changed, so no layout stage ran again:
the run at ef5a17f repeated both sign-off runs, the own checks and their bad inputs on the results built at
0f342eb. The release's commit is therefore ef5a17f, and its layout was built from the identical flow
inputs of 0f342eb.

Time line
---------

.. list-table::
   :header-rows: 1

   * - Step (UTC, 2026-12-26)
     - Start
     - End
   * - ``make signoff`` at 0f342eb: lane to GDS and views, top to global routing
     - 09:51:57
     - 10:19:24
   * - top detailed routing (``5_2_route.odb``)
     - 10:19:24
     - 12:10:30
   * - ``make`` stopped and started again as ``make -j2 signoff`` (the first routed repair had just begun)
     - 12:10:38
     - 12:10:53
   * - first routed repair (``5_3_eco.odb``)
     - 12:10:53
     - 13:58:18
   * - second routed repair (``5_4_eco.odb``), ended by a stop of the machine's session before it finished
     - 13:58:18
     - not recorded
   * - ``make -j2 signoff`` at 0f342eb started again; every finished stage was kept by its stamp
     - 14:37:42
     -
   * - second routed repair, again from its start
     - 14:37:42
     - 16:41:28
   * - Vt swap, third repair, local routing and spacing rounds (``5_5`` to ``5_8``)
     - 16:41:28
     - 17:04:04
   * - finish, GDS and the top's views
     - 17:04:04
     - 17:07:05
   * - the top's sign-off, SIGNOFF FAIL on the pending row (above)
     - 17:07:05
     - 17:28:13
   * - ``make -j2 signoff`` at ef5a17f: both sign-off runs, own checks, bad inputs
     - 17:29:00
     - 18:33:36 (exit status 0)
   * - ``signoff run signoff/lane.toml --release`` at ef5a17f
     - 17:29:05
     - 17:40:22
   * - ``make result-random``
     - 17:41:14
     - 17:46:32
   * - ``signoff run signoff/spe.toml --release`` at ef5a17f
     - 17:56:27
     - 18:21:14
   * - ``make handoff`` and ``make handoff-bad-inputs``
     - 18:21:39
     - 18:34:25

Building both levels took 6 hours 36 minutes of run time: 4 hours 6 minutes up to the start of the second
routed repair and 2 hours 29 minutes from the restart to the top's views, with the lost part of the
second repair and the time between the two sessions left out. The top's detailed routing and its first two
routed repairs, each of which routes every net again, took 5 hours 42 minutes of that. The make at ef5a17f,
with both sign-off runs, the own checks and their bad inputs, took 1 hour 5 minutes. The ``--release`` runs,
``make result-random`` and ``make handoff`` ran beside it, at four to six threads each.

Layout
------

Every database of both levels, from the floorplan to ``6_final.odb`` (the spacing rounds' own included),
the synthesized and final netlists, the abstracts and the Liberty views, 40 files in all, are the same
files, byte for byte, as those of the working build of ``spe_spacing``.
The SPEF files differ only in their ``*DATE`` line, and the GDS files only in the date fields of their
library and structure records (read by a record-by-record comparison of the two files). The spacing rounds
read the same markers as in ``spe_spacing``::

    [INFO FLW-0203] round 1: 61 nets checked, 6 markers, 6 nets to route again
    [INFO FLW-0203] round 2: 6 nets checked, 1 markers, 2 nets to route again
    [INFO FLW-0203] round 3: 2 nets checked, 1 markers, 2 nets to route again
    [INFO FLW-0203] round 4: 2 nets checked, 0 markers, 0 nets to route again

Sign-off
--------

In ``make -j2 signoff`` at ef5a17f::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS spe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars, in runs of their own at ef5a17f::

    signoff run signoff/lane.toml --release -j 4
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

::

    signoff run signoff/spe.toml --release -j 6
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS spe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--release`` reports list the same items as the make's sign-off reports, all but the bench's
simulation time.

The top's report lists the same figures as that of ``spe_spacing`` in every item, all but the bench's
simulation time (12.4 s against 11.4 s), and so does the lane's against its working sign-off on the layout
of bf1a570. Figures of both reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane
     - spe
   * - setup at SS (ps)
     - +39.8
     - +14.1 (*estimate*)
   * - hold at FF (ps)
     - +10.4
     - +10.2
   * - placed cells (synthesized)
     - 21,844 (20,418)
     - 54,658 standard cells, tree, repair, hold and Vt cells included, taps, fill and decaps left out
       (37,588)
   * - die (um2)
     - 4,906
     - 84,194
   * - cell area (um2)
     - 2,822.3
     - 8,172.8
   * - signal wire length (um)
     - 73,900
     - 962,223
   * - power with the workload (mW)
     - 6.3
     - 131.8 (*estimate*)
   * - timed endpoints, exceptions
     - 8,174, 2
     - 53,996, 8
   * - sweep with halos on time (cycles)
     - 277
     - 277

Own checks
----------

``scripts/signoff_checks.sh`` in the make, on the final results of both levels::

    PASS  slvt              both  lane: 3050 SLVT of 21844 cells, 14.0%, ...; top: 909 SLVT of 54658 cells, 1.7%, ...;
                                  top and eight lanes: 25309 SLVT of 229410 cells, 11.0%, within the limit of 28%
    PASS  outline           spe   spe: die 273.294 x 308.070 um, a rectangle, aspect 1.127
    PASS  outline           lane  lane: 2671.9 um2 of cells in 4608.0 um2 of core, utilization 57.98%, within 57.0 to 59.0%
    PASS  floorplan         lane  starting utilization 58.0%
    PASS  floorplan         spe   starting utilization 24.0%; outline 273.3 x 308.1 um, aspect 1.13; halo channel 32.0 x 188.8 um, ...
    PASS  channels          spe   widest channel 10.794 um, limit 12 um
    PASS  bump-sources      spe   VDD: 144 points in signoff/spe.flow.toml, 144 from the database, equal; VSS: ... equal
    PASS  read-to-write     lane  depth 21 cycles (bound 24) held in all 7 bench runs of lane sign-off
    PASS  read-to-write     spe   depth 21 cycles (bound 24) held in all 10 bench runs of spe sign-off
    PASS  four-state-final  spe   627 checks, 0 misses
    PASS  insertion-flat    spe   slow clk: insertion 469.8 to 530.9 ps, mean 499.3 (limit 595), skew 61.1 ps (limit 100) ...;
                                  fast clk: insertion 288.4 to 323.2 ps, mean 303.2 (limit 595), skew 34.8 ps (limit 100) ...
    PASS  scan-shift-final  lane  4 of 4 chains intact; chains hold 2007 flops, the netlist 2007
    PASS  scan-shift-final  spe   9 of 9 chains intact; chains hold 26487 flops, the netlist 26487
    PASS  array-ring        rtl   5 passed, 0 failed
    PASS  flat-timing       spe   func/slow: setup: worst 25.9 ps, ...; func/fast: ... hold: worst 8.4 ps, 0 failing endpoints, pass; ...
    PASS  clock-slew        lane  worst 48.3 ps at SS, no pin over 60 ps
    PASS  clock-slew        spe   worst 53.4 ps at SS, no pin over 60 ps
    signoff checks: 17 pass, 0 open, 0 fail

The lines are cut where marked. ``tests/checks/run.sh`` then ran each check on its bad input, and every one
failed as it should (``0 checks did not fail on their bad input``).

Results and hand-off
--------------------

``make result-random`` on the release's final netlists (the same files as ``spe_spacing``'s)::

    run     seed  xm off/acc  xp off/acc  ym off/acc  yp off/acc  out snt/acc points    mismatched cycles      time  verdict
    rtl_1      1  1024/1024   768/768     768/768     768/768     1024/1024   8192      0          5290       0.3 s  pass
    rtl_2      2  1024/1024   768/768     768/768     768/768     1024/1024   8192      0          5929       0.3 s  pass
    rtl_3      3  1024/1024   768/768     768/768     768/768     1024/1024   8192      0          5514       0.3 s  pass
    rtl_4      4  1024/1024   768/768     768/768     768/768     1024/1024   8192      0          4986       0.3 s  pass
    gate_1     1  1024/1024   768/768     768/768     768/768     1024/1024   8192      0          4985       4.7 s  pass
    gate_2     2  1024/1024   768/768     768/768     768/768     1024/1024   8192      0          6097       5.5 s  pass
    gate_3     3  1024/1024   768/768     768/768     768/768     1024/1024   8192      0          5776       5.2 s  pass
    gate_4     4  1024/1024   768/768     768/768     768/768     1024/1024   8192      0          5755       5.3 s  pass
    result-random: 8 passed, 0 failed

``make handoff`` collected 20 files from the release's results, under commit ef5a17f in its manifest, and read every LEF, Liberty and SDC view back (``HANDOFF READBACK PASS``, 5 minutes 27
seconds). ``make handoff-bad-inputs``, which runs the readback again first, then spoiled one view at a time,
and every readback failed on its bad input (``every readback failed on its bad input``). This is the first
time that ``make handoff`` itself ran on the signed-off layout; ``runs/handoff.rst`` ran its scripts by hand.

Not run here
------------

No stage was built twice from an empty folder at ef5a17f itself: the layout is that of 0f342eb, kept by
the stamps. The top's DRC check draws 174 of its 868 windows, as in every run of the top. The SRAMs have
typical views only, so the top's timing and power figures are estimates.
