# ============================================================================
# checks_sim.mk -- scan shift and reset simulations
# ============================================================================

# Include after flow/top/top.mk, which sets TOP_RESULTS and TOP_WORK.

.PHONY: scan-sim scan-sim-lane scan-sim-top scan-sim-case reset-sim reset-sim-case

SCAN_SIM_OUT = $(CURDIR)/build/scan_sim

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Final database, else placed
SCAN_SIM_LANE_DB      ?= $(firstword $(wildcard $(LANE_RESULTS)/6_final.odb) $(LANE_RESULTS)/3_place.odb)
SCAN_SIM_TOP_DB       ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/3_6_place_repair_timing.odb)
SCAN_SIM_LANE_NETLIST ?= $(SCAN_SIM_OUT)/lane/minv_lane.v
SCAN_SIM_TOP_NETLIST  ?= $(SCAN_SIM_OUT)/top/minv_top.v
SCAN_SIM_LANE_CHAINS  ?= $(LANE_WORK)/scan/minv_lane.chains
SCAN_SIM_TOP_CHAINS   ?= $(TOP_WORK)/scan/minv_top.chains

SCAN_SIM = python3 scripts/scan_sim.py --platform $(FLOW_HOME)/platforms/asap7 --jobs $(NUM_CORES)

# Netlists from the databases
$(SCAN_SIM_OUT)/lane/minv_lane.v: $(SCAN_SIM_LANE_DB)
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -exit -no_splash scripts/write_netlist.tcl

$(SCAN_SIM_OUT)/top/minv_top.v: $(SCAN_SIM_TOP_DB)
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -exit -no_splash scripts/write_netlist.tcl

# Lane chains at gate level
$(SCAN_SIM_OUT)/lane/scan_sim.pass: $(SCAN_SIM_LANE_NETLIST) $(SCAN_SIM_LANE_CHAINS) scripts/scan_sim.py
	rm -f $@
	$(SCAN_SIM) --netlist $(SCAN_SIM_LANE_NETLIST) --chains $(SCAN_SIM_LANE_CHAINS) \
	  --work $(SCAN_SIM_OUT)/lane/run | tee $(SCAN_SIM_OUT)/lane/scan_sim.log
	touch $@

# The top run models each lane as shift registers, which is valid only once
# the lane run has passed.
$(SCAN_SIM_OUT)/top/scan_sim.pass: $(SCAN_SIM_OUT)/lane/scan_sim.pass $(SCAN_SIM_TOP_NETLIST) \
  $(SCAN_SIM_TOP_CHAINS) scripts/scan_sim.py
	rm -f $@
	$(SCAN_SIM) --netlist $(SCAN_SIM_TOP_NETLIST) --chains $(SCAN_SIM_TOP_CHAINS) \
	  --lane-netlist $(SCAN_SIM_LANE_NETLIST) --lane-chains $(SCAN_SIM_LANE_CHAINS) \
	  --work $(SCAN_SIM_OUT)/top/run | tee $(SCAN_SIM_OUT)/top/scan_sim.log
	touch $@

scan-sim-lane: $(SCAN_SIM_OUT)/lane/scan_sim.pass
scan-sim-top: $(SCAN_SIM_OUT)/top/scan_sim.pass
scan-sim: scan-sim-lane scan-sim-top

# Two bad inputs of the top must fail: a chain file with two neighbouring
# registers of chain 33 exchanged, and a netlist with the first scan input
# in the file tied low.
SCAN_SIM_CASE = $(SCAN_SIM_OUT)/case

scan-sim-case: $(SCAN_SIM_TOP_NETLIST) $(SCAN_SIM_TOP_CHAINS) $(SCAN_SIM_LANE_NETLIST) $(SCAN_SIM_LANE_CHAINS)
	@mkdir -p $(SCAN_SIM_CASE)
	line=$$(grep -n '^chain 33 ' $(SCAN_SIM_TOP_CHAINS) | cut -d: -f1); \
	  sed "$$((line + 10)){h;d};$$((line + 11))G" $(SCAN_SIM_TOP_CHAINS) > $(SCAN_SIM_CASE)/swapped.chains
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_SIM_TOP_NETLIST) > $(SCAN_SIM_CASE)/broken.v
	if $(SCAN_SIM) --netlist $(SCAN_SIM_TOP_NETLIST) --chains $(SCAN_SIM_CASE)/swapped.chains \
	  --lane-netlist $(SCAN_SIM_LANE_NETLIST) --lane-chains $(SCAN_SIM_LANE_CHAINS) \
	  --work $(SCAN_SIM_CASE)/swapped > $(SCAN_SIM_CASE)/swapped.log 2>&1; then \
	  echo "scan_sim passed a chain file with exchanged registers"; exit 1; \
	fi
	grep "^FAIL chain 33 .*first wrong flop in chain order at position 9 " $(SCAN_SIM_CASE)/swapped.log
	if $(SCAN_SIM) --netlist $(SCAN_SIM_CASE)/broken.v --chains $(SCAN_SIM_TOP_CHAINS) \
	  --lane-netlist $(SCAN_SIM_LANE_NETLIST) --lane-chains $(SCAN_SIM_LANE_CHAINS) \
	  --work $(SCAN_SIM_CASE)/broken > $(SCAN_SIM_CASE)/broken.log 2>&1; then \
	  echo "scan_sim passed a netlist with a scan input tied low"; exit 1; \
	fi
	grep "^FAIL chain 3[2-5] .*first wrong flop" $(SCAN_SIM_CASE)/broken.log
	@echo "scan_sim failed on both bad inputs, as it must"

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

RESET_SIM_OUT = $(CURDIR)/build/reset_sim

# Four-state RTL run
reset-sim:
	python3 scripts/reset_sim.py --platform $(FLOW_HOME)/platforms/asap7 --work $(RESET_SIM_OUT)/rtl

# A copy of the AXI4-Lite registers without the reset of bvalid_q must fail
# on s_axi_bvalid.
reset-sim-case:
	@mkdir -p $(RESET_SIM_OUT)/case
	patch -s -o $(RESET_SIM_OUT)/case/minv_axil_regs.sv rtl/minv_axil_regs.sv \
	  tests/cases/reset_sim_bad/minv_axil_regs.patch
	if python3 scripts/reset_sim.py --platform $(FLOW_HOME)/platforms/asap7 --work $(RESET_SIM_OUT)/case \
	  --replace rtl/minv_axil_regs.sv=$(RESET_SIM_OUT)/case/minv_axil_regs.sv > $(RESET_SIM_OUT)/case.log 2>&1; then \
	  echo "reset_sim passed RTL without the reset of bvalid_q"; exit 1; \
	fi
	grep "^FAIL s_axi_bvalid " $(RESET_SIM_OUT)/case.log
	@echo "reset_sim failed on the RTL without the reset of bvalid_q, as it must"
