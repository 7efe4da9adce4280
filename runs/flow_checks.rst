The flow's own checks on bad inputs
===================================

``scripts/check_flow.tcl`` holds a placed database to its functional constraints (no warning while they
are read, no unconstrained endpoint), its macros (fixed, inside the core, apart) and its supplies (every
supply pin on its net, each grid connected by ``check_power_grid``). ``scripts/check_floorplan.tcl`` holds
the flow's settings and the placed database to the floorplan and scan targets: the starting utilization
with the scan flops in, the outline's aspect, the pins' edges and layers, every flop a scan flop on the
scan enable, every chain traced from its head to its tail through flops of one clock and not ending on a
synchronizer's first stage, the tile channels' width and keep-outs, the SRAMs' orientation and halo, and
the halo channel's rows.

Each was seen to fail. ``check_flow`` on the lane after global placement, before the stages connected
the supplies of the cells they add (``runs/placement_1.rst``)::

    FAIL supply: place757/VDD is not on VDD
    FAIL supply: 1326 more supply pins off their nets
    FAIL supply: VDD grid: PSM-0069
    check_flow lane: 13 failures

and on the top twice on macros that had snapped past the core's edge (``runs/placement_3.rst``).
``check_floorplan`` on a copy of the placed lane in which a scratch session had cut the scan input of the
first flop (``flags[0]$_DFF_P_``) and moved ``result[0]`` to the north edge on M5::

    FAIL pins: result[0] on the north edge on M5
    FAIL pins: result[0] is not on the west edge
    FAIL scan: chain scan_in[1] does not reach scan_out[1]
    FAIL scan: 439 of 2007 flops on no chain
    check_floorplan lane: 4 failures

and on the top on logic in the tile channels (``runs/placement_2.rst``). Both exit 1 on a failure, and CI
(``scripts/ci_flow.sh``) stops there.
