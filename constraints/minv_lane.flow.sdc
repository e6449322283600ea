# ============================================================================
# minv_lane.flow.sdc -- lane clock, port environment and budgets, derates
# (read by both sign-off modes and by the implementation SDC)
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

# ============================================================================
# Derates
# ============================================================================

source flow/common/derate.tcl
