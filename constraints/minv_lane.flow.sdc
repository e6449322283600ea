# ============================================================================
# minv_lane.flow.sdc -- lane constraints for implementation
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

set period 833.34

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Every lane port is registered at the lane edge, so the lane side of a
# port path is one register and its pin wire. The spine gets the larger
# share: an input comes from a column-tap register within about 150 um
# (40% of the period), an output crosses about 250 um of wire and the
# column OR before its tap register (50% of the period).
set input_budget  [expr {0.40 * $period}]
set output_budget [expr {0.50 * $period}]

set data_inputs [all_inputs -no_clocks]
set outside     [at_mean_arrival clk]

set_input_delay  {*}$outside -max $input_budget  $data_inputs
set_input_delay  {*}$outside -min 0              $data_inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0              [all_outputs]

# Scan enable
# scan_en is held at 0 in functional mode and changes only in test, where
# the clock runs at 100 MHz (twelve functional periods). The flow leaves it
# free so that shift paths get hold repair, and gives it twelve periods for
# setup, since at one period its fanout of every scan flop and clock gate
# held about 15,000 endpoints 100 to 280 ps short and took over the setup
# repair. Hold keeps the same-edge check. Sign-off holds scan_en constant
# in each mode by case analysis and needs no exception.
set_multicycle_path -setup 12 -from [get_ports scan_en]
set_multicycle_path -hold  11 -from [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

source flow/common/derate.tcl
