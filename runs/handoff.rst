Hand-off readback
=================

The hand-off folder was collected from a frozen copy of the layout of commit ``64ddbe5`` (both levels'
final databases, GDS, abstracts, netlists, Liberty views and SPEF), and every LEF, Liberty and SDC file in
it was read back once. The scripts ran by hand at commit ``8930b7d`` with the same arguments that
``make handoff`` passes, the views' constraints taken from commit ``64ddbe5``, each session at four
threads. ``make handoff`` itself was not run here, since its stamps would have rebuilt the layout, and its
rules were checked with ``make -n handoff``. The whole readback took 6 minutes and ended with
``HANDOFF READBACK PASS``.

Abstracts
---------

Each abstract was read over the kit's technology LEF alone and held to the level's final database. Every
pin's shapes equal the database's port shapes, and every port has a pin.

.. list-table:: Abstracts against the final databases
   :header-rows: 1

   * - Level
     - Outline (um)
     - Signal pins
     - Supply pins
   * - lane
     - 71.820 x 68.310, equal to the die
     - 326 on the west face on M4, 9 scan pins on the south edge on M5
     - VDD and VSS on M5, 15 shapes each
   * - spe
     - 273.294 x 308.070, equal to the die
     - 645 on M4 and 645 on M6 on the west edge (halo links and output port), 98 on the south edge on M5
       (register port, both clocks and resets, scan)
     - VDD and VSS on M9, 43 shapes each

No signal pin lies above M5 in the lane or above M7 in the top. The top's supply pins are on M9, which
carries power only.

Liberty views
-------------

Each view was linked alone under a wrapper of the level's ports and timed against the level's own netlist
with its SPEF (the top with the lane's view of the same corner in every tile), both with the views'
constraints, propagated clocks, every port at its clock's edge with no external delay and 4 fF on the
outputs. The tables give the worst slack of the netlist and of the view per port group, and the range of
the view's slack less the netlist's over the group's ports, so a positive figure is optimistic.
Differences in parentheses are recorded and not judged, and every other difference must stay within
10 ps.

.. list-table:: Top, view less netlist (ps)
   :header-rows: 1

   * - Ports
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - halo inputs, four links, 257 each
     - +0.0
     - +0.0
     - +0.0 to +0.1
     - +0.0
   * - halo ready outputs
     - +1.5 to +1.9
     - +1.5 to +1.6
     - (+77.3 to +185.6)
     - (+46.8 to +104.4)
   * - ``out_ready``
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``out_valid``, ``out_data``
     - +0.3 to +2.0
     - +0.2 to +2.0
     - (+16.8 to +102.6)
     - (+7.7 to +42.0)
   * - register port inputs, 42
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - register port outputs, 33
     - +0.2 to +0.5
     - +0.2 to +0.5
     - (+30.0 to +166.9)
     - (+18.3 to +98.4)
   * - ``rst_n``, ``reg_rst_n``
     - (+109.1 to +474.8)
     - (+66.4 to +296.9)
     - no check
     - no check
   * - scan inputs 0 to 7
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - scan outputs 0 to 7
     - +1.2 to +1.8
     - +1.2 to +2.1
     - (+4.0 to +5.8)
     - (+1.9 to +2.5)
   * - ``scan_in[8]``, ``scan_out[8]``
     - (+112.4), (-114.9)
     - (+67.3), (-65.8)
     - no check
     - no check

.. list-table:: Lane, view less netlist (ps)
   :header-rows: 1

   * - Ports
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - operands and coefficients, 224
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``flag_next``
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - ``result``
     - +0.2 to +0.4
     - +0.2 to +0.4
     - (+13.0 to +14.4)
     - (+6.1 to +6.8)
   * - scan inputs and ``scan_en``
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - scan outputs
     - +1.1 to +4.8
     - +1.4 to +6.1
     - (+8.6 to +13.4)
     - (+0.6 to +5.2)

The input constraints of both views reproduce the netlists to 0.1 ps, and the outputs' latest delays to
6.1 ps. Two kinds of difference are larger, and both come from the view format. An output arc holds one
delay table per edge, written from the latest path, so the view puts an output's early delay at its
latest path and overstates hold slack there by up to 185.6 ps at SS (``halo_yp_ready``). The resets and
the register port's crossings through ``scan_in[8]`` and ``scan_out[8]`` are bounded by
``set_max_delay -ignore_clock_latency``, and their check arcs in the view count the clock's insertion,
which the bound leaves out. ``rst_n`` is optimistic by 474.8 ps at SS, about the core clock's insertion
at its synchronizer. Integration must time hold at the top's and the lane's outputs, and the reset and
crossing bounds, on the netlists with their SPEF, not on the views. The integration notes should say so.

Constraints
-----------

Each mode file of both levels was read in sta from the hand-off folder, as its manifest describes, at SS
and FF, on the handed-off netlist and SPEF, with ``clock_tree_built`` set. All eight sessions read without
a warning, and every clock got a reference register at its mean arrival.

.. list-table:: Mean clock arrival at the reference register (ps)
   :header-rows: 1

   * - Level and mode
     - ``clk`` SS
     - ``clk`` FF
     - ``reg_clk`` SS
     - ``reg_clk`` FF
   * - lane, func and shift
     - 180.5 and 173.2
     - 105.0 and 102.0
     -
     -
   * - spe, func
     - 498.8
     - 309.9
     - 124.7
     - 73.4
   * - spe, shift
     - 492.2
     - 308.1
     - 119.2
     - 71.4

Bad inputs
----------

``scripts/handoff/bad_inputs.sh`` spoiled one file at a time with an edit from ``tests/cases/handoff`` and
ran its readback, which failed each time on the finding named below. In a first run the top's Liberty
case did not fail as it should, because ``liberty_readback.sh`` was edited while it ran and the shell read
a broken line. It failed as it should on the rerun, which took 1 minute 51 seconds for all seven cases.

.. list-table:: Readbacks on spoiled views
   :header-rows: 1

   * - Edit
     - Readback's finding
   * - ``halo_xm_valid`` moved to the top's south edge
     - ``FAIL pins: halo_xm_valid on the south edge at (150.048, 0.000), not on the west``
   * - ``halo_xm_valid`` on M8
     - ``FAIL pins: halo_xm_valid on M8, above M7``
   * - the lane's ``c0[0]`` moved to its east face
     - ``FAIL pins: c0[0] on the east edge at (71.628, 10.752), not on the west``
   * - the lane's abstract 80 um wide
     - ``FAIL outline: the abstract's 80.000 x 68.310 um is not the die's 71.820 x 68.310 um``
   * - ``out_valid`` 100 ps late in the top's SS view
     - ``FAIL setup: out_valid at 48.8 ps in the view, 147.7 ps in the netlist, -98.9 ps``
   * - ``c0[0]`` constraints 100 ps longer in the lane's FF view
     - ``FAIL setup: c0[0] at 1030.0 ps in the view, 1130.0 ps in the netlist, -100.0 ps``
   * - ``out_ready`` misspelt in the top's functional SDC
     - ``Warning 366: spe_func.sdc line 18, port 'out_ready_late' not found.``, so the readback fails

Not checked
-----------

The GDS files were copied and not read back, so their cells, outline and layers were not compared with
the abstracts, and their DRC and LVS are those of sign-off. The abstracts' obstructions and antenna data
were not checked. The netlists and SPEF were read only as inputs of the timing readbacks. The views were
compared in the functional mode alone, at the views' own input edges and at 4 fF, and not at other slews
or loads. The typical views are not handed off.

On the layout of ``spe_balance``
--------------------------------

The hand-off scripts ran by hand on the final databases of the run ``spe_balance`` (layout commit 8fbc937,
the lane of commit bf1a570), with the arguments that ``make handoff`` passes and ``8fbc937`` as the source
commit in the manifest, at four threads::

    scripts/handoff/collect.sh build/flow build/handoff 8fbc937
    THREADS=4 scripts/handoff/readback.sh build/handoff build/flow

``make handoff`` itself had started the top's stages again from the placement repair, since comments of
three stage scripts changed after the run, and was stopped during global routing, before it wrote any
database after the clock tree. The collection took 20 files, and every LEF, Liberty and SDC readback passed
(``HANDOFF READBACK PASS``, about 6 minutes). The tables above, of the layout of 64ddbe5, were not made again;
the readback's own limits held on every port group. The mean clock arrivals that the top's SDC takes as the
reference of its port budgets:

.. list-table:: Mean clock arrival at the reference register, ``spe_balance`` (ps)
   :header-rows: 1

   * - Level and mode
     - ``clk`` SS
     - ``clk`` FF
     - ``reg_clk`` SS
     - ``reg_clk`` FF
   * - spe, func
     - 502.8
     - 305.6
     - 128.2
     - 75.3
   * - spe, shift
     - 493.4
     - 301.3
     - 122.7
     - 73.1

On the layout of ``spe_second``
-------------------------------

The same two scripts ran by hand on the final databases of layout commit 810740d (``make handoff`` would
first rebuild the top's routed repair, whose scripts changed in content after its first round ran). Every
LEF, Liberty and SDC readback passed (``HANDOFF READBACK PASS``), with the readback's own limits held on every
port group.

.. list-table:: Mean clock arrival at the reference register, ``spe_second`` (ps)
   :header-rows: 1

   * - Level and mode
     - ``clk`` SS
     - ``clk`` FF
     - ``reg_clk`` SS
     - ``reg_clk`` FF
   * - spe, func
     - 502.6
     - 305.7
     - 128.2
     - 75.2
   * - spe, shift
     - 493.0
     - 301.1
     - 122.7
     - 73.1

On the layout of ``spe_spacing``
--------------------------------

The same two scripts ran by hand on the final databases of the run ``spe_spacing`` (the top's stages of
commit 0f342eb), ``collect.sh`` with 0f342eb as the source named in the manifest. Every LEF, Liberty and SDC
readback passed (``HANDOFF READBACK PASS``). The mean clock arrivals at the reference registers are those of
``spe_second`` in every mode and corner, to the 0.1 ps that the readback prints, and the top's netlist is
the same file as ``spe_second``'s.

In release 1.0
--------------

``make handoff`` and ``make handoff-bad-inputs`` ran in the release build (``release_1.0``, commit ef5a17f),
on a layout that is the same, file for file, as ``spe_spacing``'s. Every LEF, Liberty and SDC readback
passed (``HANDOFF READBACK PASS``), each readback's tables of the views against the netlists are the same
files as in the readback above, and every readback failed on its spoiled view.
