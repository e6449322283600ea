# ============================================================================
# eco_swap.tcl -- threshold-voltage swaps on the routed lane
# ============================================================================

utl::set_metrics_stage "eco_swap__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SWAP_INPUT).odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]

if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_swap_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_swap_before.spef
}

proc report_state { label } {
  puts "eco swap $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

report_state before

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Swaps
# Only the threshold voltage of a cell changes. The flavours share their
# layout and pins, so every wire stays as routed and the parasitics hold.
# The global router follows every master change, so it is started
# incrementally first. Its guides of the swapped cells' nets are redone at
# the end, and the detailed wires are left as they are.
# The last gasp phase and pin swaps of repair_timing run even with a swap
# sequence, and on the routed lane they resized 14 cells and swapped the
# pins of 9 (run lane_swap_1), so both are turned off.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SWAP_MARGIN) \
  -repair_tns $::env(ECO_SWAP_TNS_PERCENT) -max_passes $::env(ECO_SWAP_PASSES) \
  -skip_last_gasp -skip_pin_swap -verbose

global_route -end_incremental
report_state after

# Every change must be a swap within one footprint.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] } {
    utl::error FLW 51 "eco swap added $name"
  }
  set before [dict get $masters_before $name]
  set after  [[$inst getMaster] getName]
  if { $before eq $after } {
    continue
  }
  set master_before [[ord::get_db] findMaster $before]
  if { [$master_before getWidth] != [[$inst getMaster] getWidth]
       || [regsub {_ASAP7_75t_[A-Z]+$} $before ""] ne [regsub {_ASAP7_75t_[A-Z]+$} $after ""] } {
    utl::error FLW 52 "eco swap changed $name from $before to $after"
  }
  incr swapped
}
if { [dict size $masters_before] != [llength [$block getInsts]] } {
  utl::error FLW 53 "eco swap removed cells"
}
puts "eco swap: $swapped cells swapped"

orfs_write_db $::env(RESULTS_DIR)/5_2_swap.odb
