# NETLIST CHECKS
# Scan shift through every chain, four-state reset and equivalence with the RTL, each on the netlists of the flow,
# and scan capture of both reset pins on the routed netlist. The -final targets check the routed netlist that
# FINAL_TARGET writes.
VERIFY = $(BUILD)/verify
PLACED_DB = $(BUILD)/3_3_detail_place.odb
FINAL_NETLIST = $(BUILD)/final.v
FINAL_TARGET ?= gds
VERIFY_ENV = FILE_LIST=$(FILE_LIST)

.PHONY: scan-sim scan-sim-final capture-sim-final reset-sim reset-sim-final equiv equiv-final
.PHONY: scan-sim-fault capture-sim-fault reset-sim-fault equiv-fault verify-faults

# SCAN SHIFT
scan-sim: place
	@$(VERIFY_ENV) tools/verify/scan_sim.sh $(PLACED_DB) $(VERIFY)/scan_placed

scan-sim-final: $(FINAL_TARGET)
	@$(VERIFY_ENV) tools/verify/scan_sim.sh $(FINAL_NETLIST) $(VERIFY)/scan_final

# SCAN CAPTURE
capture-sim-final: $(FINAL_TARGET)
	@$(VERIFY_ENV) tools/verify/capture_sim.sh $(FINAL_NETLIST) $(VERIFY)/capture_final

# FOUR-STATE RESET
reset-sim: place
	@$(VERIFY_ENV) tools/verify/reset_sim.sh rtl $(VERIFY)/reset_rtl
	@$(VERIFY_ENV) tools/verify/reset_sim.sh $(PLACED_DB) $(VERIFY)/reset_placed

reset-sim-final: $(FINAL_TARGET)
	@$(VERIFY_ENV) tools/verify/reset_sim.sh $(FINAL_NETLIST) $(VERIFY)/reset_final

# EQUIVALENCE
# The synthesized netlist is proved equal to the RTL, and each netlist of the layout equal to the synthesized one.
equiv: synth place
	@$(VERIFY_ENV) tools/verify/equiv.sh rtl $(SYNTH_NETLIST) $(VERIFY)/equiv_synth
	@$(VERIFY_ENV) tools/verify/equiv.sh $(SYNTH_NETLIST) $(PLACED_DB) $(VERIFY)/equiv_placed

equiv-final: synth $(FINAL_TARGET)
	@$(VERIFY_ENV) tools/verify/equiv.sh rtl $(SYNTH_NETLIST) $(VERIFY)/equiv_synth
	@$(VERIFY_ENV) tools/verify/equiv.sh $(SYNTH_NETLIST) $(FINAL_NETLIST) $(VERIFY)/equiv_final

# FAULTS
# Each check must fail on a faulty copy of the placed or synthesized netlist.
scan-sim-fault: place
	@$(VERIFY_ENV) tools/verify/expect_failure.sh 'SCAN FAIL' \
		tools/verify/scan_sim.sh $(PLACED_DB) $(VERIFY)/fault_scan_enable enable
	@$(VERIFY_ENV) tools/verify/expect_failure.sh 'chains do not trace' \
		tools/verify/scan_sim.sh $(PLACED_DB) $(VERIFY)/fault_scan_break break
	@$(VERIFY_ENV) tools/verify/expect_failure.sh 'CLK is not held low by a tie cell' \
		tools/verify/scan_sim.sh $(PLACED_DB) $(VERIFY)/fault_scan_spare spare

reset-sim-fault: place
	@$(VERIFY_ENV) tools/verify/expect_failure.sh 'RESET FAIL' \
		tools/verify/reset_sim.sh $(PLACED_DB) $(VERIFY)/fault_reset open

equiv-fault: synth place
	@$(VERIFY_ENV) tools/verify/expect_failure.sh 'Verdict: NOT-EQUIVALENT' \
		tools/verify/equiv.sh rtl $(SYNTH_NETLIST) $(VERIFY)/fault_equiv_synth swap
	@$(VERIFY_ENV) tools/verify/expect_failure.sh 'Verdict: NOT-EQUIVALENT' \
		tools/verify/equiv.sh $(SYNTH_NETLIST) $(PLACED_DB) $(VERIFY)/fault_equiv_placed swap

verify-faults: scan-sim-fault reset-sim-fault equiv-fault

# The capture faults are made in copies of the routed netlist, so they wait for FINAL_TARGET and stay out of
# verify-faults.
capture-sim-fault: $(FINAL_TARGET)
	@$(VERIFY_ENV) tools/verify/expect_failure.sh 'CAPTURE FAIL' \
		tools/verify/capture_sim.sh $(FINAL_NETLIST) $(VERIFY)/fault_capture_reset reset
	@$(VERIFY_ENV) tools/verify/expect_failure.sh 'CAPTURE FAIL' \
		tools/verify/capture_sim.sh $(FINAL_NETLIST) $(VERIFY)/fault_capture_swap swap

# POWER AND IR DROP
# Power and static drop of the virus and sustained workloads on the built routed design, with a drop map of each
# rail. The virus drop is solved at sign-off's power where that is the larger, from IR_SIGNOFF_REPORT when it exists.
# The fault target hands the analysis the virus activity under another scope, the nets' activity without its pins,
# a sign-off report of another DEF, sign-off sources without one VSS tap and with a VDD source at the edge of its
# tap, a DEF whose cells are not joined to VDD and a technology LEF with a TopMetal2 limit of 1 mA/um, and each must
# be refused.
IR_OUT ?= build/ir
IR_THREADS ?= 4
IR_SIGNOFF_REPORT ?= $(BUILD)/signoff/report.json
IR_FAULT = IR_DEF=$(BUILD)/final.def IR_WORKLOAD=virus IR_OUT=$(IR_OUT)/fault THREADS=$(IR_THREADS)

.PHONY: ir-maps ir-maps-fault

ir-maps:
	@THREADS=$(IR_THREADS) IR_SIGNOFF_REPORT=$(IR_SIGNOFF_REPORT) \
		tools/verify/ir_maps.sh $(FINAL_NETLIST) $(BUILD)/final.def $(IR_OUT)

ir-maps-fault:
	@mkdir -p $(IR_OUT)/fault
	@sed '0,/^(INSTANCE dut$$/s//(INSTANCE top/' $(IR_OUT)/virus/virus.saif > $(IR_OUT)/fault/virus_scope.saif
	@$(IR_FAULT) IR_SAIF=$(IR_OUT)/fault/virus_scope.saif \
		tools/verify/expect_failure.sh 'FAIL, no activity under' $(LAYOUT) scripts/ir_map.tcl
	@$(IR_FAULT) IR_SAIF=$(IR_OUT)/virus/virus_nets.saif \
		tools/verify/expect_failure.sh 'FAIL, the simulation gives the activity of' $(LAYOUT) scripts/ir_map.tcl
	@printf '{"figures": {"power_mw": 224.84}, "inputs": {"build/ovc/final.def": "%064d"}}\n' 0 \
		> $(IR_OUT)/fault/signoff_other_def.json
	@$(IR_FAULT) IR_SAIF=$(IR_OUT)/virus/virus.saif IR_SIGNOFF_REPORT=$(IR_OUT)/fault/signoff_other_def.json \
		tools/verify/expect_failure.sh 'FAIL, sign-off.s report .* is of another DEF' $(LAYOUT) scripts/ir_map.tcl
	@sed '/^sources.VSS/,/\]\]$$/s/, \["TopMetal2", [0-9.]*, [0-9.]*\]\]$$/]/' $(SIGNOFF_CONFIG) \
		> $(IR_OUT)/fault/five_vss_taps.toml
	@$(IR_FAULT) IR_SAIF=$(IR_OUT)/virus/virus.saif IR_SIGNOFF_CONFIG=$(IR_OUT)/fault/five_vss_taps.toml \
		tools/verify/expect_failure.sh 'FAIL, the sources of VSS reach 5 of its 6 taps' $(LAYOUT) scripts/ir_map.tcl
	@sed 's/\["TopMetal2", 500.33, 20.67\]/["TopMetal2", 486.33, 20.67]/' $(SIGNOFF_CONFIG) \
		> $(IR_OUT)/fault/source_at_tap_edge.toml
	@$(IR_FAULT) IR_SAIF=$(IR_OUT)/virus/virus.saif IR_SIGNOFF_CONFIG=$(IR_OUT)/fault/source_at_tap_edge.toml \
		tools/verify/expect_failure.sh 'FAIL, the solver feeds VDD at .* nodes off them' $(LAYOUT) scripts/ir_map.tcl
	@sed 's/^\(    - VDD ( PIN VDD )\) ( \* VDD )/\1/' $(BUILD)/final.def > $(IR_OUT)/fault/vdd_unjoined.def
	@$(IR_FAULT) IR_SAIF=$(IR_OUT)/virus/virus.saif IR_DEF=$(IR_OUT)/fault/vdd_unjoined.def \
		tools/verify/expect_failure.sh 'FAIL, the taps of VDD carry' $(LAYOUT) scripts/ir_map.tcl
	@rm -f $(IR_OUT)/fault/vdd_unjoined.def
	@sed '/^LAYER TopMetal2$$/,/^END TopMetal2$$/s/DCCURRENTDENSITY AVERAGE [0-9.]*/DCCURRENTDENSITY AVERAGE 1/' \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef > $(IR_OUT)/fault/low_limit_tech.lef
	@$(IR_FAULT) IR_SAIF=$(IR_OUT)/virus/virus.saif IR_TECH_LEF=$(IR_OUT)/fault/low_limit_tech.lef \
		tools/verify/expect_failure.sh 'FAIL, the current density of the virus workload is over' $(LAYOUT) \
		scripts/ir_map.tcl
