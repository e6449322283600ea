# ============================================================================
# minv_top.toml -- sign-off configuration of the top level
# ============================================================================

include = "signoff/minv_top.limits.toml"
design  = "designs/minv_top.json"
patience = 4

[vars]
stage      = "6_final"
lane_views = "build/lane/abstract"
lane_work  = "build/lane"

[files]
synth = "build/top/results/asap7/minv_top/base/1_2_yosys.v"
odb   = "build/top/results/asap7/minv_top/base/$stage.odb"
gds   = "build/top/results/asap7/minv_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/minv_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/minv_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened lane and memories
# ----------------------------------------------------------------------------

[[macro]]
name = "minv_lane"
lef  = "$lane_views/minv_lane.lef"
gds  = "$lane_work/results/asap7/minv_lane/base/6_final.gds"
lib  = { slow = "$lane_views/minv_lane_slow.lib", fast = "$lane_views/minv_lane_fast.lib", typical = "$lane_views/minv_lane_typical.lib" }

# ----------------------------------------------------------------------------
# Scan and test
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each asserted and released through a two-stage synchronizer into clk, which the aclk registers take through one aclk stage"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
          "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
          "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
          "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
          "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[2]", "s_axi_wstrb[3]"
]
reason = "the registers are word-aligned and every writable field lies in bits 11 to 0, so the byte offset, the upper data bits and their strobes are not decoded"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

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
