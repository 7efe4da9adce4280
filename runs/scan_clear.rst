scan_clear
==========

The register block's two serving-state flops join chain 8, on the layout of run ``whole_route``, by a
repair of the routed database and a checked local routing of the nets it changes. Both flops
(``serving_stage1_q`` and ``serving_seen``) are ``DFFASRHQNx1`` cells, since the internal core reset clears
them asynchronously and the kit has no scan flop with an asynchronous clear, so they had been the design's only
flops off the scan chains, and the floorplan check had allowed exactly these two. The build folder is that of
``whole_route``; the stages from ``5_11_scan`` onward ran here, every one at twelve threads. The RTL, the
bench and the lane are unchanged.

Changes
-------

- ``5_11_scan`` (``flow/spe/route_eco_scan.tcl`` with ``flow/lib/scan_clear.tcl``) reads the last local
  routing of ``whole_route`` and, for each flop that no scan flop replaced, puts an ``AO22x1`` in front of
  its D (D on the inverted ``scan_en``, the chain's scan input on ``scan_en``), joins the flops to their
  clock's chain before the chain's scan flop nearest them, the first stage ahead of the second, and holds
  their active-low clear high while ``scan_en`` is high with an ``OR2x2`` of the clear and the enable. The
  enable is taken from the net on that scan flop's SE pin. Four cells were added (two multiplexers, one
  inverter, one OR2) beside the flops at about (57.8, 16) um; 11 nets changed and 8 more lost their wires
  over a new cell. Every routed net without guides first gets them from its own wire, since the local
  routing before had dropped the held nets' guides: in the first trial 9 nets had none and stayed
  unrouted.
- ``5_11_local`` (``route_local_checked.tcl``, with ``route_local_session.tcl`` and ``marker_check.tcl``)
  routes the nets without wires as the local routings do, holding every other net as special shapes, and
  then checks the result with the router's checker in a session of its own: on the boxes of the session's
  nets widened by 2 um, and in the first session also on those of the 25 nets of the last local routing of
  ``whole_route``, with a marker counted only where checks on two gcell grids agree. The nets of each
  marker, both sides, are routed again in the next session, at most eight. A check in the routing
  session itself reported no marker where sign-off had found two, and a fresh session on the same
  database found both. The router keeps no corner rule against the shapes of special nets, as which the
  local routing holds every other net, so each session of this stage left corner-spacing markers beside
  held wires, and the check in the session of the routing did not see them either; why it did not was not
  traced.
- ``check_floorplan.tcl`` allows no flop off the chains again. A flop other than ``SDFH`` passes only behind
  a scan multiplexer on ``scan_en`` (an ``AO22`` with the enable on B2 and its inverse on A2, driving only
  that D), with every clear and preset that is not tied off driven by an ``OR2`` of ``scan_en``; the chains
  pass through the multiplexer's B1. The chains are judged on ``SCAN_DATABASE``, which the own checks and
  ``make check-floorplan`` set to each level's final database.
- The scan flush (``scripts/scan_shift``) counts every flop of the netlist, not only ``SDFH`` cells.
- ``tests/checks/run.sh``: two bad inputs on the top's final database, the first flop's multiplexer left
  out and the hold-off left out, and the register clock's scan enable pins counted by pattern.

Checks that fail before the repair
----------------------------------

On the final database and netlist of ``whole_route`` (copies kept outside the checkout):

- ``check_floorplan.tcl`` without its exception::

      FAIL scan: u_reg_block.serving_seen$_DFF_PN0_ is a DFFASRHQNx1_ASAP7_75t_L with no scan multiplexer on scan_en
      FAIL scan: u_reg_block.serving_stage1_q$_DFF_PN0_ is a DFFASRHQNx1_ASAP7_75t_L with no scan multiplexer on scan_en
      chain scan_in[8] to scan_out[8]: 79 flops
      check_floorplan spe: 2 failures

- the scan flush of the top (19 min)::

      chain 8: length 79, polarity inverted, 64 of 64 pattern bits intact
      chains hold 26488 flops, the netlist 26490
      SCAN SHIFT FAIL

On the repaired database the check passes with 81 flops on chain 8.

Local routing
-------------

.. list-table::
   :header-rows: 1

   * - Session
     - Nets routed
     - Router's violations at the end
     - Markers found after it
   * - 1
     - 19
     - 0
     - 17 (15 corner-spacing on M2 and M3 in the register block, and the two of ``whole_route`` at (104.1,
       91.7) and (102.8, 105.2) um)
   * - 2
     - 23
     - 0
     - 5
   * - 3
     - 9
     - 0
     - 4
   * - 4
     - 8
     - 0
     - 3, one place: end-of-line keep-out on M3 at (58.6, 7.9) um between ``_01290_`` and ``_28407_``
   * - 5
     - 2
     - 0
     - 0

The stage took 17 minutes (22:53 to 23:10), a session 1 to 7 minutes with its check. Its first build,
which checked the boxes of every net of the earlier sessions again after each session, gave the same
counts in 38 minutes.

Time line
---------

.. list-table::
   :header-rows: 1

   * - Stages (UTC, 2026-12-27)
     - Start
     - End
   * - ``5_11_scan`` and trials of the local routing (unrouted nets without guides; a check in the routing
       session that found no marker)
     - 21:39
     - 21:56
   * - first build of ``5_11_local``, finish and views
     - 21:56
     - 22:38
   * - lane sign-off
     - 22:37
     - 22:46
   * - top sign-off, stopped: the netlist held a cell and a net of one name (``scan_clear_hold_0``), which
       the netlist readers refused and the SPEF left without parasitics
     - 22:46
     - 22:50
   * - ``5_11_scan`` with the nets named apart, ``5_11_local``, finish and views
     - 22:50
     - 23:15
   * - top sign-off
     - 23:15
     - 23:28

Sign-off
--------

``signoff run signoff/lane.toml -j 4 --record`` on the lane (its layout and views are those of
``register_reset`` and release 1.0)::

    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

(28 passed in ``register_reset``, whose run compared the record; with ``--record`` the figures are written
and not compared.)

``signoff run signoff/spe.toml -j 12 --record`` on the top, with ``signoff/pending`` holding the four
'tool:' rows of the scan enable's setup cuts::

    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    OPEN  constrained  18 of 19 items passed   (crossings/shift: clk to reg_clk at 82 pins, reg_clk to clk at 11,148)
    OPEN  exceptions   2 of 3 items passed     (the two setup false paths on scan_en)
    figures: ... cell_area_um2=8295.8 wire_length_um=9.6943e+05 power_mw=81.177 period_ns=1.111 setup_slack_ns=0.014728 hold_slack_ns=0.012552 ...
    SIGNOFF OPEN spe (not signed off): 27 passed; open: constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

Setup +14.7 ps at SS (``out_ready`` into the result queue's tail gate), hold +12.6 ps at FF, no slew miss
(worst 304.8 ps at SS against 320), routing 0 violations, the deck's DRC clean on the 174 of 868 windows
that it draws, LVS, IR drop, clocks, power (81.2 mW, *estimate*), bench (15 of 15), coverage and mutants
(the one known survivor in ``register_valid_q``) pass. The crossing check finds the serving state's
synchronizer and the core reset's two crossings in both modes. The run wrote its figures to
``runs/signoff.csv``. The layout picture is ``scan_clear.png``.

.. list-table::
   :header-rows: 1

   * - Top (sign-off)
     - whole_route
     - scan_clear
   * - setup at SS (ps)
     - +14.7
     - +14.7
   * - hold at FF (ps)
     - +12.6
     - +12.6
   * - power with the workload (mW, *estimate*)
     - 81.2
     - 81.2
   * - routing markers
     - 2
     - 0
   * - deck markers judged
     - 1
     - 0
   * - flops on chain 8
     - 79
     - 81

The project's own checks (``scripts/signoff_checks.sh`` at ten threads, after both sign-off runs)::

    PASS  floorplan         spe   starting utilization 24.0%; outline 273.3 x 308.1 um, aspect 1.13; halo channel 32.0 x 188.8 um, 50% of its rows used
    PASS  scan-shift-final  spe   9 of 9 chains intact; chains hold 26490 flops, the netlist 26490
    PASS  scan-enable       spe   ... SS reg_clk: 85 scan enable pins (79 flops, 2 clock gates, 4 other cells); setup 85 timed, worst +4828.1 ps; hold 85 timed ...
    PASS  flat-timing       spe   func/slow: setup: worst 13.4 ps, ... func/fast: ... hold: worst 10.4 ps, 0 failing endpoints, pass; ...
    PASS  clock-slew        spe   spe: 19994 clock pins of clk, reg_clk, worst 57.8 ps at SS (clock_gate_47_0_leaf_0/A) and 47.0 ps at FF, none over 60 ps
    signoff checks: 18 pass, 0 open, 0 fail

The four other cells of the scan enable check are the two flops' D pins behind the multiplexers and their
two clear pins behind the hold-off, timed against ``reg_clk`` in ``shift``. ``tests/checks/run.sh`` (three
threads) saw all 19 checks fail on their bad inputs, the two new ones among them::

    scan_mux: fails as it should, FAIL scan: u_reg_block.serving_stage1_q$_DFF_PN0_ is a DFFASRHQNx1_ASAP7_75t_L with no scan multiplexer on scan_en
    scan_hold: fails as it should, FAIL scan: u_reg_block.serving_seen$_DFF_PN0_/RESETN is not held off by scan_en
    0 checks did not fail on their bad input

``make result-random`` passed 8 of 8 runs (seeds 1 to 4 on the RTL and on both final netlists). ``make
handoff`` read every view back (``HANDOFF READBACK PASS``). ``.ci/run`` passed 9 of 9 in a clean clone with
an empty HOME at commit c2449a2 (12 min 29 s).

The views against flat timing (``scripts/boundary_timing.tcl`` in ``func`` at SS and FF on the final
netlist, with the flat reports of the own checks): setup through the views reads lower than flat in 15 of
16 groups at SS, by 5.3 to 14.3 ps, and at FF by up to 11.8 ps, with one group (``u_lane_1``'s operands)
0.8 ps higher; hold reads higher, by 5.4 to 16.8 ps at SS and 1.3 to 10.3 ps at FF. At SS 9 groups differ
by more than 10 ps on setup and 12 on hold, at FF 6 and 3. The smallest flat hold of a group is +89.5 ps at
SS and +28.2 ps at FF. Release 1.0 read 14.3 and 17.5 ps at SS and 11.2 and 10.5 ps at FF
(``runs/result_flat.rst``).

What failed or went unchecked
-----------------------------

- The scan enable's setup cuts remain 'tool:' rows, so the top's verdict is SIGNOFF OPEN.
- The deck ran on 174 of the die's 868 windows, as in every run of the top.
- The views agree with flat timing within about 10 ps only at FF.
- No clean-clone release run was made; the layout was built on the build folder of ``whole_route``.
- A ``make handoff-bad-inputs`` called with ``NUM_CORES=3`` found the lane's stamps, which hold the thread
  count, changed and rebuilt the lane's synthesis, placement and clock tree at three threads before it was
  stopped; the lane's routed stages, final database and views were not touched. The target was run again
  at the pinned four threads. The rebuilt clock-tree database equals the earlier
  one (the SHA-256 that the lane's routing stage holds in its stamp), so no routed stage of the lane ran
  again. ``make handoff-bad-inputs`` then saw every readback fail on its bad input.
