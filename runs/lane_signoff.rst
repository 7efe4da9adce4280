Lane sign-off on the routed database
====================================

``signoff run signoff/lane.toml -j 8 --out build/signoff_lane`` ran on the final database, GDS and synthesized
netlist of the lane routing record, in 7 min 55 s::

    SIGNOFF FAIL lane (not signed off): 25 passed; failed: gatesim, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Timing, clocks, electrical limits, placement, grid, IR drop, routing, DRC, LVS, equivalence, the bench,
coverage and mutants passed.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF (ps)
     - +54.9 / +258.5 / +289.3
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +32.9 / +18.5 / +9.6
   * - setup slack, shift, SS (ns)
     - +5.75
   * - mean clock arrival, SS / TT / FF (ps)
     - 178.0 / 130.8 / 103.8
   * - clock skew, worst corner (ps)
     - 22.0
   * - port skew, worst (ps)
     - 13.1
   * - clock slew at TT, worst pin (ps)
     - 25.5
   * - static IR drop, fed at the 15 M5 pin shapes of each rail
     - 0.22% (1.54 mV), limit 0.8%
   * - power with the workload's activity (mW)
     - 6.28
   * - router violations, DRC violations
     - 0, 0 (10,164 markers in rules that stock blocks break)
   * - placed cells, utilization
     - 21,823, 61.7%
   * - wire length (um), vias
     - 73,389, 209,081

The gate-level simulation failed in all 14 runs, seven tests on each netlist, and only from the all-ones start::

    fail final/test=workload: fails from ones: %Error: sequencer.sv:336: Assertion failed in spe_tb.dut.u_sequencer.sweep_begins_drained: 'assert' failed.

The assertion is in the top's sequencer, which is RTL in this run. Run again from its command file, the
all-ones run stopped after 13 ms of wall time, where a run from a random start takes 1.9 s for its 4 us, which
puts the stop within about the first 25 cycles. The bench runs 10 to 60 cycles of traffic before its first
reset, and from all ones the reset synchronizer reads as out of reset, so the assertion, which only the
synchronized reset disables, can judge the sequencer's start state there. The synthesized and the final lane
netlists fail alike, so the layout does not cause it.

The check ``record`` failed because ``runs/signoff.csv`` had no row for the lane. A second run with
``--record`` wrote its 13 figures there and gave the same verdict with gatesim alone failing::

    SIGNOFF FAIL lane (not signed off): 25 passed; failed: gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
