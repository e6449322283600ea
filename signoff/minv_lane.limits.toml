# Iliamna-MINV lane partition: limits from the specification

kind = "block"
kit = "asap7"
cells = 440000                     # ceiling: twice the corrected estimate of 220,000
                                   # (six multiply-accumulate units, the only count
                                   # that holds 64 cycles a tone)

[limits]
ir_drop_pct = 1.2                  # lane share of the 3% rail budget (top 1.8%)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional mode
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.83334                # 1.2 GHz
uncertainty_ns = [0.010, 0.025]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.010, 0.025]

[[macro]]
name = "fakeram_256x128"

[power]
macro_mw.fakeram_256x128 = 3.0

[[goal]]
figure = "bench_tone_cycles"
max = 64

# Outline at the starting utilization of 53%, fixed at RTL freeze
# (355.968 x 206.280 um)
[[goal]]
figure = "die_area_um2"
max = 73430
