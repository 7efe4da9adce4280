[files]
synth = "build/flow/spe/1_synth.v"
odb = "build/flow/spe/6_final.odb"
gds = "build/flow/spe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spe_shift.sdc"]

# The lane's hand-off views from its routed database. CI's early run, which
# has only the lane's placement, points lane_views at the placed views.
[vars]
lane_views = "build/flow/lane/final"

[[macro]]
name = "lane"
lef = "$lane_views/lane.lef"
gds = "build/flow/lane/6_final.gds"
lib = { slow = "$lane_views/lane_slow.lib", typical = "$lane_views/lane_typical.lib", fast = "$lane_views/lane_fast.lib" }

# In shift mode the first stage of each reset synchronizer takes the chain, so
# its reset crossing is only judged in the functional mode.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode the first stage of each reset synchronizer takes the scan chain, not the reset pin"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and enter their own clock domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.request_q", "u_reg_block.core_ack_q"]
reason = "the four-phase register request crosses into clk and its acknowledge back into reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.address_q", "u_reg_block.write_q", "u_reg_block.write_data_q", "u_reg_block.holding_q"]
reason = "address, write flag and write data are held from the request until the acknowledge returns, and the read data is held from the core's acknowledge until the request falls; each is taken only under its synchronized handshake"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the top's flops by location after global placement, ahead of each tile on chains 0 to 7 and the register clock's on chain 8; the RTL ties scan_out[8] low and leaves scan_in[8] unread"
