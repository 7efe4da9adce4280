[files]
synth = "build/flow/lane/1_synth.v"
odb = "build/flow/lane/6_final.odb"
gds = "build/flow/lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# budgets at the lane boundary, derived in the specification
[[timing.port]]
name = ["u", "xm", "xp", "ym", "yp", "zm", "zp", "c0", "c1"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["flag_next"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["result"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches four chains by location after global placement; the RTL ties scan_out low and leaves scan_in unread"
