# Iliamna-MINV top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 24000                      # ceiling: twice the estimate of 12,000

[limits]
ir_drop_pct = 1.8                  # top share of the 3% rail budget (lane 1.2%)

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.83334             # asynchronous reset inputs to their synchronizers

# Functional mode
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.66667                # 600 MHz, clk divided by two
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.83334                # 1.2 GHz
uncertainty_ns = [0.010, 0.025]

# Scan shift
[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.010, 0.025]

# Functional port budgets
[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.330]            # Gram link, weight requests and the rest
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift port budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"

[[goal]]
figure = "bench_update_cycles"
max = 16320                        # one 13.6 us symbol at 1.2 GHz

# Strip of four lane columns of 355.968 x 206.280 um, 10 um column
# channels, 12 um spine, margins 12 um west and east and 4 um north and
# south, on whole sites and rows (1,477.872 x 432.810 um), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 639700
