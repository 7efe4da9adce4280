First placement of both levels
==============================

The first ``make lane spe`` through detailed placement read the functional constraints as sign-off does,
with ``scan_en`` held at 0 by case analysis in every stage. The lane (RTL at ``ddcf1ea``) met setup by
+93.0 ps at the slow corner with ideal clocks, and the top's first placement (on its RTL before commit
``5dddfbb``, some of it not yet committed) by +71.6 ps, but the placed databases failed in three ways.

The scan enable was never buffered. ``repair_design`` leaves a net under case analysis alone, so the
enable drove 2,007 scan flops and 37 clock gates in the lane, and 10,431 flops and 76 gates in the top,
from one port buffer. From ``3_place.electrical.rpt`` of the lane::

    u_sum_xy.align_larger[12]$_DFF_P_/SE  320.00 9934.45 -9614.45 (VIOLATED)

with 2,045 slew violations in the lane and 10,508 in the top. The flow now leaves the scan enable free
(``read_constraints`` in ``flow/lib/setup.tcl`` lifts the case analysis after reading the mode's file),
so that repair buffers the enable's net and also sees the shift paths into the scan inputs. Reports, the
flow checks and sign-off still hold it as each mode says. After the change both levels showed no slew,
capacitance or fanout violation.

The two resets had no start for their bound. ``check_setup`` of the top::

    Warning: There are 2 unconstrained endpoints.
      u_core_reset_sync.stage1$_DFF_P_/D
      u_reg_reset_sync.stage1$_DFF_P_/D

``set_max_delay -from`` a port with no input delay times nothing in OpenSTA. Each reset now has an input
delay of 0 on its own clock, and the bound of 1,111 ps with ``-ignore_clock_latency`` replaces the check.

The cells added in placement had no supplies. ``scripts/check_flow.tcl`` on the lane after global
placement::

    FAIL supply: place757/VDD is not on VDD
    FAIL supply: 1326 more supply pins off their nets
    FAIL supply: VDD grid: PSM-0069

Every stage that adds cells now ends with ``global_connect``, and the check then passed on the lane after
detailed placement. The check runs on a legalized database, since cells off their rows also fail the
grid.
