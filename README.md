# Pearlite-SPE

Pearlite-SPE is the stencil processing element of a wafer-scale dataflow processor, in ASAP7 at 900 MHz.
It holds a 2,048-point column of a 3D grid in two ping-pong SRAM planes and runs Chebyshev-weighted Jacobi
sweeps of the seven-point stencil in IEEE binary32, one point per cycle in each of eight lane tiles. Four
halo links bring the neighbours' points, an output port returns the updated points to the router, and a
register port on its own clock configures the element. The tile (`lane`) is hardened once and placed eight
times in the top (`spe`), which also holds twelve SRAMs.

![spe routed](runs/spe_final.png)

The routed top, 273.3 x 308.1 um (run `spe_spacing` in `runs/README.rst`, stages of commit 0f342eb): halo banks
and planes in the west, the feeder strip, and the 2 x 4 array of routed lane tiles in the east, with cells
coloured by kind and only the M6 and M7 wires drawn. The routed tile alone is `runs/lane_final.png`, and the
placed top `runs/spe_placement.png`.

## Targets and results

**Release 1.0, commit ef5a17f: both levels are signed off.** One `make signoff` in a clean clone with an
empty build folder (run `release_1.0`, `runs/release_1.0.rst`) built both levels from the RTL to GDS and
hand-off views and gave SIGNOFF PASS at both levels (lane 28 passed, spe 30 passed), with `signoff/pending`
empty; `signoff run --release` then passed at both levels. The top: setup +14.1 ps at SS, hold +10.2 ps at
FF, no slew miss, routing, DRC and LVS clean. The project's own checks all pass (`signoff checks: 17 pass, 0
open, 0 fail`), flat timing (+25.9 ps setup at SS, +8.4 ps hold at FF), flat insertion and skew (530.9 ps
and 61.1 ps at SS) and clock slew at SS (53.4 ps) among them, and each failed on its bad input. In the same
build, `make result-random` passed 8 of 8 runs and `make handoff` read every view back. The layout was built
at commit 0f342eb, whose layout inputs equal ef5a17f's; at 0f342eb the top's sign-off failed only on a stale
`signoff/pending` row, and at ef5a17f no stage was rebuilt (the record gives the whole time line). The
layout is the same, file for file, as that of the working run `spe_spacing`. Figures marked *estimate* rest
on the SRAMs' typical-only views.

**Main after release 1.0: not signed off (the top reads SIGNOFF OPEN on its 'tool:' rows alone).** Main
holds the power recovery that followed release 1.0 (run `spe_power`), the register port's repair for a core
reset, the shift mode's timing of `scan_en` into the register clock's domain, the documents' answers to
eight open questions of the specification, and the register port's two serving-state flops on chain 8.
Its layout is that of run `scan_clear` (`runs/scan_clear.rst`, layout stages of commit 95cfee3, the same as
main's), built in the working checkout on the build folder of run `whole_route` from the top's routed
scan repair onward; the picture is `runs/scan_clear.png`:
- lane: SIGNOFF PASS, 27 passed (run `scan_clear`; layout and views those of `register_reset`, equal to
  release 1.0's);
- spe: SIGNOFF OPEN, 27 passed; open: constrained and exceptions, the 'tool:' rows of the shift mode's
  setup cuts on `scan_en`. Setup +14.7 ps at SS, hold +12.6 ps at FF, no slew miss, routing and the DRC
  deck without a marker, power 81.2 mW (*estimate*, release 1.0: 131.8 mW, target at most 118.6 mW); slack,
  electrical, gate simulation, bench, coverage, mutants, LVS, IR drop, clocks, crossings and equivalence
  pass.
- own checks on the same layout (`scripts/signoff_checks.sh`): `18 pass, 0 open, 0 fail`, among them flat
  timing (+13.4 ps setup at SS, +10.4 ps hold at FF), the top's clock slew at SS (57.8 ps) and the scan
  flush (nine chains intact, all 26,490 flops, the two serving-state flops on chain 8 among them); the own
  checks' bad inputs (`tests/checks/run.sh`): all 19 failed, as they should; `make result-random`: 8
  passed, 0 failed; `make handoff`: `HANDOFF READBACK PASS`, and
  `make handoff-bad-inputs` saw every readback fail on its bad input. `.ci/run` passed 9 of 9 in a clean
  clone with an empty HOME at commit c2449a2.

The table below gives release 1.0's figures; `runs/scan_clear.rst` and `runs/whole_route.rst` give main's.

| target | limit | measured | run (record in `runs/`) | commit |
|---|---|---|---|---|
| core clock at SS, 5% OCV, 33 ps uncertainty, setup | 1.111 ns | lane +39.8 ps (sign-off); spe +14.1 ps, from `active_op[2]` into `u_lane_7/flag_next[0]` (sign-off, *estimate*); flat over both levels +25.9 ps, meeting setup and hold at SS and FF in both modes | `release_1.0`, `result_flat` | ef5a17f |
| hold at FF, 8 ps uncertainty | 0 ps | lane +10.4 ps; spe +10.2 ps (sign-off); flat +8.4 ps, in both modes | `release_1.0` | ef5a17f |
| the tiles' views against flat timing at their flag and operand pins | about 10 ps | setup within 14.3 ps at SS and 11.2 ps at FF (the views lower in all but one group), hold within 17.5 ps at SS and 10.5 ps at FF (the views higher) | `result_flat` | 0f342eb |
| sweep with halos on time (`FIGURE sweep_cycles`) | 280 cycles | 277 | `release_1.0`, sign-off bench, `test=workload` | ef5a17f |
| plane read to plane write | 24 advancing cycles | 21, by the RTL assertion in every bench run | `release_1.0`, every bench run of both sign-off runs | ef5a17f |
| random gaps on all links, random backpressure, bit-exact | no lost or repeated beat | pass at seeds 1 to 4 on the RTL and on both levels' final netlists: every link and the output port moved exactly the beats that the commands take and send, 8,192 points each, none mismatched | `release_1.0` (`make result-random`) | ef5a17f |
| clock insertion, `clk` pin to every flop and SRAM, tiles' flops included | 595 ps | 469.8 to 530.9 ps at SS, 288.4 to 323.2 ps at FF (flat; 487.6 to 597.9 ps at SS in `spe_closure`) | `release_1.0` | ef5a17f |
| clock skew over the flat design | 100 ps | 61.1 ps at SS, 34.8 ps at FF (110.3 ps at SS in `spe_closure`) | `release_1.0` | ef5a17f |
| clock slew | 60 ps | sign-off at TT: lane 27.0 ps, spe 27.4 ps; at SS the lane's worst is 48.3 ps and the top's 53.4 ps (4 pins over and 87.1 ps in `spe_closure`) | `release_1.0` | ef5a17f |
| static IR drop | 0.8% tile, 2.2% top | lane 0.21% at its M5 pins; spe 1.73% at the bump points | `release_1.0` | ef5a17f |
| SLVT share | 28% of cells | lane 14.0%, spe 1.7%, the top and eight tiles 11.0% (final) | `release_1.0` | ef5a17f |
| channels between tiles | 12 um | 10.794 um | `release_1.0` | ef5a17f |
| outline aspect | 1.0 to 1.3 | 1.127 (273.3 x 308.1 um) | `release_1.0` | ef5a17f |
| outline area (goal at RTL freeze) | lane 4,950 um2, top 85,000 um2 | lane 4,906 um2, top 84,194 um2 | `release_1.0` | ef5a17f |
| tile utilization at the floorplan | 58% | 58.0% | `release_1.0` | ef5a17f |
| cells | lane 26,000, top 16,000 (estimates) | lane 21,844 routed; top 37,588 synthesized and 54,658 standard cells in the final layout with the tree and repair buffers, taps, fill and decaps left out (cell budget on the same layout) | `release_1.0`, `spe_cell_budget` | ef5a17f |
| DRC and LVS | clean | lane clean; spe DRC clean on the 174 of 868 windows that the check draws, LVS clean, routing check clean | `release_1.0` | ef5a17f |
| power with the workload | 150 to 200 mW (plan) | 131.8 mW (sign-off, *estimate*) | `release_1.0` | ef5a17f |
| fabric buffering per link and direction | 125 beats | two elements complete at 125 and 123 beats, deadlock at 122 | `array_depth` (`tests/array/run.sh threshold`) | 831e816 |
| mutants caught, all and control | 26 of 30, 14 of 20 | spe 30 of 30 and 19 of 20; lane 30 of 30 and 3 of 3 drawn | `release_1.0` | ef5a17f |
| line and branch coverage | 90% | spe 100% and 100%; lane 100% and 100% | `release_1.0` | ef5a17f |

The cell counts are estimates in the requirements, and the locked counts (lane 52,000, spe 32,000) are a
ceiling at twice each estimate, since synthesis settings alone move the count by half. The top is larger
than its estimate because each ASAP7 flop has only an inverted output, the halo selects were not counted in
the plan, and the clock tree's delay buffers and the hold and repair buffers come on top
(`runs/first_synthesis.rst`, `runs/spe_cell_budget.rst`).

## Closed and open

RTL freeze: release 1.0 was built from the RTL frozen at commit 6b9db4d. No pass through layout and
sign-off (`spe_route`, `spe_closure`, `spe_balance`, `spe_second`, `spe_spacing`) called for an RTL change.
After the release the top's RTL changed for power at commit 24ff612, each change on a line of the power
report (`runs/power_breakdown.rst`), and the register block changed at commit 27dbebd for the repair of a
request that a core reset meets (bench run `reset_request`: 853 requests pass, and the unmended block fails
826 times); the lane's RTL is unchanged. The serving-state flops' scan multiplexers and clear hold-off
are added by the top's last routed repair (`flow/lib/scan_clear.tcl`), not in the RTL.

Closed: release 1.0 (commit ef5a17f, run `release_1.0`): both levels built from a clean checkout and
signed off, SIGNOFF PASS at both levels in `make signoff` and with `signoff run --release`; the own checks,
17 of 17, and each on its bad input; `make result-random` (8 of 8) and `make handoff` (`HANDOFF READBACK
PASS`) in the same build. With it: the specification, interface, design review and integration notes; the
bit-exact model and its generated cases; the RTL of both levels at full size; the testbench, passing
sign-off's bench, gate simulation, coverage and mutants at both levels; the two-element array test and its
depth sweep; the constraints by mode for both levels; flat timing of the whole design at SS and FF in both
modes, every stall and operand path included; flat clock insertion and skew and clock slew at SS; the scan
flush of both levels' final netlists; the four-state reset, SLVT, outline, channel, floorplan, bump source
and read-to-write checks on the final results; the views against flat timing and the cell budget on the
same layout (`runs/result_flat.rst`, `runs/spe_cell_budget.rst`). `signoff/pending` is empty.

Open on main, each with a row in `signoff/pending` (run `scan_clear`):
- Sign-off does not accept the shift mode's setup cuts on `scan_en` between the clocks ('tool:' rows; its
  crossing rule asks for a bound that the locked 1.111 ns cannot give a 4 ns budget, and it reports both
  cuts as matching no path while its own crossing check finds them in force). The own check
  `scan-enable` stands in.

Open without a row:
- The tiles' views agree with flat timing within about 10 ps only at FF. On the layout of `scan_clear`
  (`scripts/boundary_timing.tcl`, `runs/scan_clear.rst`) setup through the views reads 5.3 to 14.3 ps
  lower than flat at SS and up to 11.8 ps lower (0.8 ps higher in one group) at FF, and hold 5.4 to 16.8
  ps higher at SS and 1.3 to 10.3 ps higher at FF, which the flat groups' hold of at least +28.2 ps covers
  (release 1.0: 14.3 and 17.5 ps at SS, `runs/result_flat.rst`).
- The top's DRC check draws a part of the die's windows only; the SRAMs have typical views only, so the
  top's timing and power are estimates.
- The top's local routings hold every net that they don't route as special shapes, against which the
  router keeps no corner rule; the last one (`5_11_local`) therefore checks its nets' boxes in a fresh
  session and routes the nets of each marker again until none is found. Earlier stages' scripts that
  the build no longer runs stay in the tree: the whole-database routing with the wires kept
  (`flow/spe/route_kept.tcl`, `route_kept_session.tcl`, at commit 0b8fe10) and the spacing stage
  (`flow/spe/route_spacing.tcl`, `spacing_check.tcl`, at commit 6a2a1ce).
- No release run of main has been made; release 1.0 at commit ef5a17f stays the signed-off state and is
  still buildable.

## Building and testing

The project needs the machine's `signoff` command (the sign-off of every level), OpenROAD with OpenSTA,
Yosys with its built-in slang reader, Verilator, Icarus Verilog, KLayout, the ORFS ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and Python 3 with pytest.

| command | what it does |
|---|---|
| `make test` | the continuous-integration run (`tests/ci.sh`): the model and its generated cases, the unit benches, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the four-state reset check, the two-element array test, and the lane's flow through placement with the floorplan checks and `signoff run --early` at both levels |
| `make lane spe` | both levels through detailed placement (`build/flow/`) |
| `make lane-final` | the lane's clock tree, routing, GDS and hand-off views |
| `make lane-signoff` | `signoff run signoff/lane.toml` on the routed lane |
| `make spe-cts`, `spe-route`, `spe-final`, `spe-signoff` | the top's clock tree, routing, GDS, hand-off views and `signoff run signoff/spe.toml` (after the lane's) |
| `make signoff` | every level from a clean checkout to GDS and views, `signoff run` at both levels, the own checks on the final results (`scripts/signoff_checks.sh`: flat timing, flat insertion and skew, scan flush, four-state reset, SLVT, outline, channels, floorplan, bump sources, read-to-write depth, clock slew at SS, the shift mode's scan enable timing) and each own check on its bad input (`tests/checks/run.sh`); it exits non-zero on any miss that `signoff/pending` does not list |
| `make result-random` | the random run at seeds 1 to 4 on the RTL and on both levels' final netlists (`LANE_NETLIST`, `SPE_NETLIST`), printing each run's link and output-port beat counts, the points compared and the first mismatch; it fails on any mismatch, miscount, missing count line, simulator error or time-out |
| `make handoff` | both levels' GDS, LEF, netlists, Liberty and SPEF at SS and FF, a self-contained SDC file for each mode and corner, and the top's early port timing (`early_arcs/`) in `build/handoff/` with `manifest.txt` and `SHA256SUMS`, each LEF, Liberty and SDC read back once (`readback/summary.txt`); `make handoff-bad-inputs` then runs each readback on a spoiled view |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` from fixed seeds |

Every stage writes its database under `build/flow/<level>/` and reruns when the content of its inputs
changes. The documents are in `doc/`: the specification, the interface, the design review and the
integration notes. Run records and the run table are in `runs/`.
