# Pearlite-SPE

Pearlite-SPE is the stencil processing element of a wafer-scale dataflow processor, in ASAP7 at 900 MHz.
It holds a 2,048-point column of a 3D grid in two ping-pong SRAM planes and runs Chebyshev-weighted Jacobi
sweeps of the seven-point stencil in IEEE binary32, one point per cycle in each of eight lane tiles. Four
halo links bring the neighbours' points, an output port returns the updated points to the router, and a
register port on its own clock configures the element. The tile (`lane`) is hardened once and placed eight
times in the top (`spe`), which also holds twelve SRAMs.

![spe routed](runs/spe_final.png)

The routed top, 273.3 x 308.1 um (run `spe_route` in `runs/README.rst`, commit 64ddbe5): halo banks and planes
in the west, the feeder strip, and the 2 x 4 array of routed lane tiles in the east, drawn from the top's
GDS with the lane's own layout in each tile. The routed tile alone is `runs/lane_final.png`, and the placed
top `runs/spe_placement.png`.

## Targets and results

Figures marked *estimate* rest on the SRAMs' typical-only views or on a layout before extraction. The lane
tile is signed off (SIGNOFF PASS, `runs/lane_reroute.rst`, commit 61557ec). The top is routed and has two whole
sign-off runs, `signoff run signoff/spe.toml`, on the layout of commit 64ddbe5 (`runs/spe_route.rst`): the
first gave SIGNOFF FAIL with 22 checks passed and seven failed, and with one constraint entry removed and
every remaining miss listed in `signoff/pending`, the second gives SIGNOFF OPEN, 24 passed and six open
(equiv, rtl, routing, lvs, slack, electrical). The top is not signed off. Top figures below come from those
runs and that commit.

| target | limit | measured | run (record in `runs/`) | commit |
|---|---|---|---|---|
| core clock at SS, 5% OCV, 33 ps uncertainty, setup | 1.111 ns | lane +39.8 ps (sign-off); spe -26.0 ps on 16 clock-gate enables (sign-off, *estimate*); flat over both levels -101.8 ps on the stall paths into the east tiles | `lane_signoff`; `spe_route` | 61557ec; 64ddbe5 |
| hold at FF, 8 ps uncertainty | 0 ps | lane +10.4 ps; spe +5.3 ps (sign-off); flat +1.0 ps | `lane_signoff`; `spe_route` | 61557ec; 64ddbe5 |
| sweep with halos on time (`FIGURE sweep_cycles`) | 280 cycles | 277 | bench run `test=workload` | 0260bb2 |
| plane read to plane write | 24 advancing cycles | 21, by the RTL assertion in every bench run | bench, all ten runs | 0260bb2 |
| random gaps on all links, random backpressure, bit-exact | no lost or repeated beat | pass (seeds 1 and 2, and alternating backpressure) | bench runs `random`, `alternate` | 0260bb2 |
| clock insertion, `clk` pin to every flop and SRAM, tiles' flops included | 595 ps | 445.8 to 525.2 ps at SS, 276.2 to 339.8 ps at FF (flat) | `spe_route` | 64ddbe5 |
| clock skew over the flat design | 100 ps | 79.5 ps at SS, 63.6 ps at FF | `spe_route` | 64ddbe5 |
| clock slew | 60 ps | sign-off at TT: lane 27.0 ps, spe 29.2 ps; at SS the lane's worst is 48.3 ps and 34 pins of the top's tree exceed 60 ps (worst 149.2 ps) | `lane_signoff`; `spe_route` | 61557ec; 64ddbe5 |
| static IR drop | 0.8% tile, 2.2% top | lane 0.21% at its M5 pins; spe 1.82% at the bump points | `lane_signoff`; `spe_route` | 61557ec; 64ddbe5 |
| SLVT share | 28% of cells | lane 14.0%, spe 1.4%, the top and eight tiles 10.9% (final) | `spe_route` | 64ddbe5 |
| channels between tiles | 12 um | 10.794 um | `spe_route` | 64ddbe5 |
| outline aspect | 1.0 to 1.3 | 1.127 (273.3 x 308.1 um) | `spe_route` | 64ddbe5 |
| tile utilization at the floorplan | 58% | 58.0% | `placement_4` | 2cda3d0 |
| cells | lane 26,000, top 16,000 (planned) | lane 21,844 routed; top 37,588 synthesized, 55,626 placed with the tree, repair and taps; 189,567 over both levels | `lane_signoff`, `spe_route` | 61557ec, 64ddbe5 |
| DRC and LVS | clean | lane clean; spe DRC clean, 9 router violations and 3 shorts to VDD | `lane_signoff`; `spe_route` | 61557ec; 64ddbe5 |
| power with the workload | 150 to 200 mW (plan) | 135.3 mW (sign-off) | `spe_route` | 64ddbe5 |
| fabric buffering per link and direction | 125 beats | two elements complete at 125 and 123 beats, deadlock at 122 | `tests/array/run.sh` | 101ce2b |
| mutants caught, all and control | 26 of 30, 14 of 20 | spe 30 of 30 and 19 of 20; lane 30 of 30 and 3 of 3 drawn | `signoff run --only mutants` | 59731a9 |
| line and branch coverage | 90% | spe 100% and 100% | `signoff run --only coverage` | 2defb84 |

## Closed and open

RTL freeze: the RTL of both levels is frozen at commit 6b9db4d, the last change to `rtl/`. The first full
pass through layout and sign-off called for no RTL change (`runs/spe_route.rst`). A later RTL change needs a
reason from a report, a review or a failing test.

Closed: the specification, interface, design review and integration notes; the bit-exact model and its
generated cases; the RTL of both levels at full size; the testbench with ten runs, passing
`signoff run --only lock,design,bench,coverage,mutants` at both levels, with coverage in CI; the two-element
array test; the constraints by mode for both levels; both levels through routing, GDS and hand-off views
(LEF, Liberty at SS, FF and typical written one corner a session, netlist, SPEF); the lane's whole sign-off
run, SIGNOFF PASS; the top's whole sign-off run, recorded with every miss; flat insertion and skew within
their limits; the scan flush of both levels' final netlists (the top's nine chains hold all 26,487 flops of
the top and its tiles); the four-state reset, SLVT, outline, channel, floorplan, bump source and read-to-write checks
on the final results.

Open, each in `signoff/pending` with its figure:
- Flat timing over both levels misses setup at SS by 101.8 ps on the stall paths from the core reset
  synchronizer's output into the flag copies of the east tiles, and by 27.9 ps on two operand bits into
  `u_lane_1`. One buffer drives the flag net of four tiles, and its slow edge makes each tile's first cell
  take up to 453 ps, which the lane's scalar input constraints do not show to the top (timed through the
  views, the top saw at most 26 ps). The fix is a driver for each tile's flag inputs, in the layout.
- The top misses setup by 26.0 ps at SS on 16 clock-gate enables, and 44 data pins exceed the 320 ps
  transition at SS; neither is repaired on the routed database yet.
- 34 pins on the long upper nets of the top's tree exceed 60 ps of clock slew at SS (sign-off's TT figure,
  29.2 ps, passes).
- 9 router violations: six M4 spacings at the lowest read pin of halo banks stacked without a gap, and
  three shorts of signal nets to VDD straps at the top edge of tiles 4 and 5 (also an LVS short).
- `equiv` and `rtl` find the eight tiles' `scan_in[0]` rewired by the top's chains, which run ahead of
  each tile; [[inserted]] names ports only.
The locked cell counts (lane 52,000, spe 32,000) are a ceiling at twice each level's estimate, since
synthesis settings alone move the count by half; the requirements' 26,000 and 16,000 are estimates. The top
is larger than its estimate (37,588 cells at synthesis) because each ASAP7 flop has only an inverted output,
the halo selects were not counted in the plan, and the clock tree and hold buffers come on top
(`runs/first_synthesis.rst`).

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
| `make signoff` | every level from a clean checkout to GDS and views, `signoff run` at both levels, the own checks on the final results (`scripts/signoff_checks.sh`: flat timing, flat insertion and skew, scan flush, four-state reset, SLVT, outline, channels, floorplan, bump sources, read-to-write depth, clock slew at SS) and each own check on its bad input (`tests/checks/run.sh`); it exits non-zero on any miss that `signoff/pending` does not list |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` from fixed seeds |

Every stage writes its database under `build/flow/<level>/` and reruns when the content of its inputs
changes. The documents are in `doc/`: the specification, the interface, the design review and the
integration notes. Run records and the run table are in `runs/`.
