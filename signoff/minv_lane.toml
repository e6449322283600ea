# ============================================================================
# minv_lane.toml -- sign-off configuration of the lane partition
# ============================================================================

include = "signoff/minv_lane.limits.toml"
design  = "designs/minv_lane.json"

# The database of record is the final one. An earlier stage can be judged
# while the level is being closed (-D stage=5_1_grt), and a run kept in
# another folder with -D lane_work.
[vars]
stage     = "6_final"
lane_work = "build/lane"

[files]
synth = "$lane_work/results/asap7/minv_lane/base/1_2_yosys.v"
odb   = "$lane_work/results/asap7/minv_lane/base/$stage.odb"
gds   = "$lane_work/results/asap7/minv_lane/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/minv_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/minv_lane.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan and test
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane has no reset synchronizer to bypass; the port is kept so the lane and top declare the same scan ports"

# ----------------------------------------------------------------------------
# Port budgets of the lane
# ----------------------------------------------------------------------------

# Every lane port is registered at the lane edge. The spine takes 40% of
# the period ahead of an input and 50% after an output, as in the lane SDC.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.3333]
output_ns = [0.0, 0.4166]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# A pivot block has a scale of 5 to 19 bits and a determinant of 1 to twice
# the scale in bits, so every pivot exponent lies between -10 and 27. An
# exclusion takes every branch of its line, so the lower clamp of shift_next
# is left out as well, although the runs reach it.
[[coverage.exclude]]
module = "minv_recip"
text   = ["shift_next > 63 ? 6'd63"]
reason = "shift_next is 13 minus the pivot exponent, at most 23, and at most 45 from any c4 register content after the first clock edge"

[[coverage.exclude]]
module = "minv_recip"
text   = ["> 9'sd63 ? 9'sd63"]
reason = "shift_d is 3 plus the largest pivot exponent of the tone minus another, at most 40"
