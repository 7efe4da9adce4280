# Pearlite-SPE

Pearlite-SPE is the stencil processing element of a wafer-scale dataflow processor, in ASAP7 at 900 MHz.
It holds a 2,048-point column of a 3D grid in two ping-pong SRAM planes and runs Chebyshev-weighted Jacobi
sweeps of the seven-point stencil in IEEE binary32, one point per cycle in each of eight lane tiles. Four
halo links bring the neighbours' points, an output port returns the updated points to the router, and a
register port on its own clock configures the element. The tile (`lane`) is hardened once and placed eight
times in the top (`spe`), which also holds twelve SRAMs.

![spe placed](runs/spe_placement.png)

The placed top, 273.3 x 308.1 um (run `spe_placement` in `runs/README.rst`, its third row): halo banks and planes in the
west, the feeder strip, and the 2 x 4 array of routed lane tiles in the east (grey). The routed tile alone is
`runs/lane_final.png`.

## Targets and results

Figures marked *estimate* rest on a layout that is not yet routed, or on the SRAMs' typical-only views.
The lane tile is signed off (SIGNOFF PASS, `runs/lane_signoff.rst`, commit 61557ec). The top is not signed off:
it is placed, and its clock tree, routing and sign-off are open (see Closed and open).

| target | limit | measured | run (record in `runs/`) | commit |
|---|---|---|---|---|
| core clock at SS, 5% OCV, 33 ps uncertainty, setup | 1.111 ns | lane +39.8 ps (routed, sign-off); spe +24.3 ps with ideal clocks (*estimate*, placed against the routed tile's views) | `lane_signoff`; `spe_placement` | 61557ec; 769da0d |
| hold at FF, 8 ps uncertainty | 0 ps | lane +10.4 ps (sign-off); spe not yet timed with a tree | `lane_signoff` | 61557ec |
| sweep with halos on time (`FIGURE sweep_cycles`) | 280 cycles | 277 | bench run `test=workload` | 0260bb2 |
| plane read to plane write | 24 advancing cycles | 21, by the RTL assertion in every bench run | bench, all ten runs | 0260bb2 |
| random gaps on all links, random backpressure, bit-exact | no lost or repeated beat | pass (seeds 1 and 2, and alternating backpressure) | bench runs `random`, `alternate` | 0260bb2 |
| clock insertion, pin to every flop and SRAM | 595 ps | lane alone 173 to 195 ps at SS; flat over the top not yet measured | `lane_signoff` | 61557ec |
| clock skew over the flat design | 100 ps | lane alone 21.6 ps at SS; flat not yet measured | `lane_signoff` | 61557ec |
| clock slew | 60 ps | lane 48.3 ps worst at SS, 27.0 ps at TT (sign-off) | `lane_signoff` | 61557ec |
| static IR drop | 0.8% tile, 2.2% top | lane 0.21%; top not yet run | `lane_signoff` | 61557ec |
| SLVT share | 28% of cells | lane 15.2%, spe 1.8%, both levels 12.5% (placed) | `scripts/check_slvt.py` on placement | 0ae5479 |
| channels between tiles | 12 um | 10.8 um | `spe_placement` | 769da0d |
| outline aspect | 1.0 to 1.3 | 1.127 (273.3 x 308.1 um) | `spe_placement` | 769da0d |
| tile utilization at the floorplan | 58% | 58.0% | `placement_4` | 2cda3d0 |
| cells | lane 26,000, top 16,000 (planned) | lane 20,418 synthesized, 21,844 routed; top 37,608 synthesized | `first_synthesis`, `lane_signoff` | a1effe4, 61557ec |
| DRC and LVS | clean | lane clean; top not yet routed | `lane_signoff` | 61557ec |
| fabric buffering per link and direction | 125 beats | two elements complete at 125 and 123 beats, deadlock at 122 | `tests/array/run.sh` | 101ce2b |
| mutants caught, all and control | 26 of 30, 14 of 20 | spe 30 of 30 and 19 of 20; lane 30 of 30 and 3 of 3 drawn | `signoff run --only mutants` | 59731a9 |
| line and branch coverage | 90% | spe 100% and 100% | `signoff run --only coverage` | 2defb84 |

## Closed and open

Closed: the specification, interface, design review and integration notes; the bit-exact model and its
generated cases; the RTL of both levels at full size (column depth 2,048, since the first synthesis showed no
reason to change it); the testbench with ten runs, passing `signoff run --only lock,design,bench,coverage,mutants`
at both levels; the two-element array test; the constraints by mode for both levels, passing
`signoff run --early` at both levels; synthesis, floorplans, scan stitching and placement of both levels; the
lane's clock tree, routing, GDS and hand-off views (LEF, Liberty at SS and FF, netlist, SPEF); and the lane's
whole sign-off run, `signoff run signoff/lane.toml`, which gives SIGNOFF PASS (`runs/lane_signoff.rst`).

Open, and listed in `signoff/pending` where the project's own checks stand:
- The top's clock tree is built (`runs/spe_clock_tree.rst`): the tiles' clock pins are reached at 277 to
  291 ps at SS, which puts their flops at about 472 ps, and the top's flops and SRAMs at 438 to 550 ps. The
  repair after it does not converge on hold: it added 17,398 hold buffers and left 440 scan inputs up to
  80 ps short at FF (setup -17.4 ps at SS), because the sequencer's clock gates drive scattered flops whose
  leaves, grouped by count only, come late at FF. Global routing on that database was stopped unconverged.
  The next step is to group the leaves by their spread as well, then repair, route, finish and run
  `signoff run signoff/spe.toml`. The top has no GDS, views or sign-off run yet.
- Flat timing of the stall and operand paths across the hierarchy at SS and FF, in both modes.
- Clock insertion and skew measured flat over the top and the eight tiles.
- The scan shift simulation and the other own checks on the final netlists and layouts of both levels, and a
  `make signoff` target that runs them all.
- The locked planned cell counts (lane 52,000, spe 32,000) are twice the requirements' figures, and the top
  synthesizes to 37,608 cells against the 16,000 planned, because each of its 10,431 flops has only an
  inverted output and the halo buffers' selects were not counted in the plan (`runs/first_synthesis.rst`).
- RTL freeze is not declared yet.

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
| `make spe-cts`, `spe-route`, `spe-final`, `spe-signoff` | the top's clock tree, routing, GDS and sign-off (the tree's repair does not converge yet) |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` from fixed seeds |

Every stage writes its database under `build/flow/<level>/` and reruns when the content of its inputs
changes. The documents are in `doc/`: the specification, the interface, the design review and the
integration notes. Run records and the run table are in `runs/`.
