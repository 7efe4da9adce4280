Random gaps and backpressure on the RTL and the final netlists
===============================================================

``make result-random`` runs the bench's random run (``+test=random``) at seeds 1 to 4 on the RTL and at the
same seeds on the final netlists of both levels together. The runs below were made at commit ``d9c77ba`` with
the netlists of the layout snapshot at commit ``64ddbe5`` (``build/snap_64ddbe5/spe/final/spe.v`` and
``build/snap_64ddbe5/lane/final/lane.v``), since the layout of both levels was being rebuilt at the time::

    make result-random LANE_NETLIST=build/snap_64ddbe5/lane/final/lane.v \
      SPE_NETLIST=build/snap_64ddbe5/spe/final/spe.v

Each run configures the case of its seed (``tests/cases/random<seed>``, written by the model), then runs LOAD,
SEND and RUN of three sweeps. Every link has its own random gaps, redrawn for every command: a gap in up to
70% of cycles and a long gap of 8 to 60 cycles in up to 1.5% of them. During RUN one link at a time is slow
(gaps in 70% to 90% of cycles) for 150 to 400 cycles, so that each link runs dry on its own. ``out_ready`` is
high in 30% to 95% of cycles, with stalls of 4 to 40 cycles. Every output beat is compared with the model's
point by point.

The bench counts what the specification says a link and the output port do. A link beat is offered when the
neighbour drives it with valid high and accepted at the edge where valid and ready are both high. An output
beat is sent in a cycle in which ``out_valid`` is high and the cycle before held no beat waiting for
``out_ready``. LOAD takes 256 beats of the xm
link, SEND sends 256 beats, and each sweep of RUN takes 256 beats of every link and sends 256. A run fails
unless every offered beat is accepted, each link and the port moved exactly those beats, all 8,192 points
match and the bench ends with ``BENCH PASS``. The target also fails on a missing count line, a simulator error,
a build that fails, a missing netlist or a run that does not end within its limit (120 s on the RTL, 900 s on
the netlists).

The RTL runs use the design's files with the behavioural clock gate of the unit benches. The gate runs read
the top's final netlist with the eight tiles from the lane's final netlist, the kit's cell models (L and SL
names mapped to the RVT models, as the function is the same) and the project's SRAM models in
``tb/models/``. The kit's flop primitive is updated by Verilator at once, so a flop whose clock arrives a few
delta cycles later would take its neighbour's new value. The target's copy of the sequential models updates
each flop with a non-blocking assignment instead, which needs no delay, so the lane is built once as a block of
its own. A flat build of all the netlists' cells (about 190,000) ran out of an 8 GB limit in Verilator after
20 minutes. Every state that the bench does not set (flops, SRAM words, the bench's own variables) starts
random from the run's seed.

Results
-------

.. list-table:: Counts per run, offered and accepted on each link, sent and accepted on the output port
   :header-rows: 1

   * - Run
     - Seed
     - xm
     - xp
     - ym
     - yp
     - Output
     - Points compared
     - Mismatched
     - Cycles
     - Time (s)
   * - RTL
     - 1
     - 1,024 / 1,024
     - 768 / 768
     - 768 / 768
     - 768 / 768
     - 1,024 / 1,024
     - 8,192
     - 0
     - 5,290
     - 0.2
   * - RTL
     - 2
     - 1,024 / 1,024
     - 768 / 768
     - 768 / 768
     - 768 / 768
     - 1,024 / 1,024
     - 8,192
     - 0
     - 5,929
     - 0.2
   * - RTL
     - 3
     - 1,024 / 1,024
     - 768 / 768
     - 768 / 768
     - 768 / 768
     - 1,024 / 1,024
     - 8,192
     - 0
     - 5,514
     - 0.2
   * - RTL
     - 4
     - 1,024 / 1,024
     - 768 / 768
     - 768 / 768
     - 768 / 768
     - 1,024 / 1,024
     - 8,192
     - 0
     - 4,986
     - 0.2
   * - Netlists
     - 1
     - 1,024 / 1,024
     - 768 / 768
     - 768 / 768
     - 768 / 768
     - 1,024 / 1,024
     - 8,192
     - 0
     - 5,856
     - 5.5
   * - Netlists
     - 2
     - 1,024 / 1,024
     - 768 / 768
     - 768 / 768
     - 768 / 768
     - 1,024 / 1,024
     - 8,192
     - 0
     - 6,567
     - 5.9
   * - Netlists
     - 3
     - 1,024 / 1,024
     - 768 / 768
     - 768 / 768
     - 768 / 768
     - 1,024 / 1,024
     - 8,192
     - 0
     - 5,223
     - 4.8
   * - Netlists
     - 4
     - 1,024 / 1,024
     - 768 / 768
     - 768 / 768
     - 768 / 768
     - 1,024 / 1,024
     - 8,192
     - 0
     - 4,986
     - 4.5

All eight runs pass, and no run has a mismatched point (``result-random: 8 passed, 0 failed``). The cycle
counts of the same seed differ between RTL and netlists, because the beats that a link offers before the first
reset depend on the random start state, and they move the bench's random draws after it. The RTL bench was
built in 69 s and the gate bench in 183 s, in which Verilator read the lane block in about 20 s and the top in
about 60 s, with at most 1.6 GB in its own report. The whole target took 4 min 35 s with four threads.

Bad inputs
----------

Each of these runs used the same command with the snapshot's netlists, at seed 1 on both the RTL and the
netlists, and the target failed as it should.

.. list-table::
   :header-rows: 1

   * - Input
     - What the target printed
   * - One bit flipped in the model's expectation for sweep 2, word 100, point 3, in a copy of the case
       (``RANDOM_PLUSARGS=+cases=build/results/bad_cases``)
     - RTL and netlists: 8,192 points compared, 1 mismatched, ``first mismatch at case random1 RUN sweep 2
       word 100 point 3: 4df484ad, expected 4df484ac``. Every beat count matched.
   * - The last xp beat left out (``+drop_link=xp +drop_beat=767``)
     - RTL and netlists: ``halo_xp offered 767 and accepted 767 of 768``, ``output sent 1003 and accepted
       1003 of 1024``, 8,024 points compared and none mismatched. The last word of sweep 3 waits for the
       missing beat, and the bench reports RUN still busy after 22,000 cycles.
   * - The 301st xp beat left out (``+drop_link=xp +drop_beat=300``)
     - RTL and netlists: first mismatch at sweep 2, word 44, point 0, and the bench stops after 20 failures
       with 576 of 1,024 output beats.
   * - One XNOR2 cell of the lane's netlist changed to XOR2 (instance ``_31817_``)
     - The RTL run passes and the netlist run fails: first mismatch at sweep 1, word 10, point 7
       (``c4ae624b``, expected ``c4ae624c``).
   * - Missing netlists, and an RTL run limit of 0.05 s (``RTL_SECONDS=0.05``)
     - ``FAIL: the gate bench did not build``, and ``no end within 0.05 s`` with no count line.

What was not run
----------------

The runs above use the netlists of the snapshot at commit ``64ddbe5``. The gate runs have no delays, so they check the function of the netlists and not
their timing, and Verilator is a two-state simulator, so no unknown value is checked here (the four-state reset
check covers that). Other bench runs (``alternate`` among them) are not part of this target.

On the layout of ``spe_closure``
--------------------------------

``make result-random`` with the default paths, on the final netlists of the lane (commit bf1a570) and of the
top (layout commit b7bcad9), at commit d47c0ab: 8 passed, 0 failed, the gate bench built in 185 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - xm, offered and accepted
     - xp, ym, yp, each
     - Output, sent and accepted
     - Points, mismatched
     - Cycles
   * - RTL
     - 1, 2, 3, 4
     - 1,024
     - 768
     - 1,024
     - 8,192, 0
     - 5,290, 5,929, 5,514, 4,986
   * - Netlists
     - 1, 2, 3, 4
     - 1,024
     - 768
     - 1,024
     - 8,192, 0
     - 4,964, 6,692, 5,868, 5,054

On the layout of ``spe_balance``
--------------------------------

``make result-random`` with the default paths, on the final netlists of the lane (commit bf1a570) and of the
top (layout commit 8fbc937), at commit 80bcba0: 8 passed, 0 failed, the gate bench built in 199 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - xm, offered and accepted
     - xp, ym, yp, each
     - Output, sent and accepted
     - Points, mismatched
     - Cycles
   * - RTL
     - 1, 2, 3, 4
     - 1,024
     - 768
     - 1,024
     - 8,192, 0
     - 5,290, 5,929, 5,514, 4,986
   * - Netlists
     - 1, 2, 3, 4
     - 1,024
     - 768
     - 1,024
     - 8,192, 0
     - 4,985, 6,097, 5,776, 5,755

On the layout of ``spe_second``
-------------------------------

``make result-random`` with the default paths, on the final netlists of the lane (commit bf1a570) and of the
top (layout commit 810740d), at commit 810740d: 8 passed, 0 failed, the gate bench built in 228 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - xm, offered and accepted
     - xp, ym, yp, each
     - Output, sent and accepted
     - Points compared, mismatched
     - Cycles
   * - RTL
     - 1, 2, 3, 4
     - 1,024
     - 768
     - 1,024
     - 8,192, 0
     - 5,290, 5,929, 5,514, 4,986
   * - Netlists
     - 1, 2, 3, 4
     - 1,024
     - 768
     - 1,024
     - 8,192, 0
     - 4,985, 6,097, 5,776, 5,755
