THREADS ?= 8
LANES ?= 2
BUILD ?= build/ovc
SIGNOFF_CONFIG ?= signoff/ovc.toml
FILE_LIST ?= rtl/files.f

include tools/tools.mk

STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs
RTL = $(shell grep -v '^\s*\(#\|//\|$$\)' $(FILE_LIST))
CONSTRAINTS = $(wildcard constraints/*.sdc)
SYNTH_NETLIST ?= $(BUILD)/synth.v
LAYOUT_COMMON = flow/load.tcl flow/settings.tcl

export THREADS LANES
export BUILD_DIR = $(BUILD)
export SYNTH_NETLIST

STAGE = scripts/run_stage.sh

.PHONY: synth floorplan place cts route gds final views signoff early check-floorplan check-clocks check-router check-routed check-def check-views check-views-fault clean ci routed-checks model-check function

# SYNTHESIS
synth:
	@$(STAGE) $(STAMPS)/synth $(LOGS)/synth.log $(FILE_LIST) $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk -- \
		$(SYNTH) $(FILE_LIST) constraints/ovc_func.sdc $(BUILD)

# FLOORPLAN, SCAN TWINS AND POWER GRID
floorplan: synth
	@$(STAGE) $(STAMPS)/floorplan $(LOGS)/2_1_floorplan.log $(STAMPS)/synth $(LAYOUT_COMMON) $(CONSTRAINTS) flow/floorplan.tcl -- \
		$(LAYOUT) flow/floorplan.tcl
	@$(STAGE) $(STAMPS)/scan_swap $(LOGS)/2_2_scan_swap.log $(STAMPS)/floorplan $(LAYOUT_COMMON) flow/scan_swap.tcl -- \
		$(LAYOUT) flow/scan_swap.tcl
	@$(STAGE) $(STAMPS)/pdn $(LOGS)/2_3_pdn.log $(STAMPS)/scan_swap $(LAYOUT_COMMON) flow/pdn.tcl -- \
		$(LAYOUT) flow/pdn.tcl

# PLACEMENT, SCAN STITCHING AND LEGALIZATION
place: floorplan
	@$(STAGE) $(STAMPS)/place $(LOGS)/3_1_place.log $(STAMPS)/pdn $(LAYOUT_COMMON) $(CONSTRAINTS) flow/place.tcl -- \
		$(LAYOUT) flow/place.tcl
	@$(STAGE) $(STAMPS)/scan_stitch $(LOGS)/3_2_scan_stitch.log $(STAMPS)/place $(LAYOUT_COMMON) flow/scan_stitch.tcl -- \
		$(LAYOUT) flow/scan_stitch.tcl
	@$(STAGE) $(STAMPS)/spares $(LOGS)/3_2_spares.log $(STAMPS)/scan_stitch $(LAYOUT_COMMON) flow/spares.tcl -- \
		$(LAYOUT) flow/spares.tcl
	@$(STAGE) $(STAMPS)/detail_place $(LOGS)/3_3_detail_place.log $(STAMPS)/spares $(LAYOUT_COMMON) flow/detail_place.tcl -- \
		$(LAYOUT) flow/detail_place.tcl
	@for mode in func mbist shift capture; do \
		REPORT_DB=3_3_detail_place MODE=$$mode $(STAGE) $(STAMPS)/timing_$$mode $(LOGS)/timing_$$mode.log \
			$(STAMPS)/detail_place $(LAYOUT_COMMON) $(CONSTRAINTS) flow/report_timing.tcl -- \
			$(LAYOUT) flow/report_timing.tcl || exit 1; \
	done
	@$(STAGE) $(STAMPS)/congestion $(LOGS)/congestion.log $(STAMPS)/detail_place $(LAYOUT_COMMON) flow/congestion.tcl -- \
		$(LAYOUT) flow/congestion.tcl
	@PICTURE_DEF=$(BUILD)/3_3_detail_place.def PICTURE_PNG=$(BUILD)/3_3_detail_place.png PICTURE_WIDTH=1200 \
		QT_QPA_PLATFORM=offscreen $(STAGE) $(STAMPS)/picture $(LOGS)/picture.log $(STAMPS)/detail_place flow/picture.tcl -- \
		openroad -exit flow/picture.tcl

# CLOCK TREES
cts: place
	@$(STAGE) $(STAMPS)/cts $(LOGS)/4_1_cts.log $(STAMPS)/detail_place $(LAYOUT_COMMON) $(CONSTRAINTS) $(LAYOUT_HOOKS) flow/cts.tcl -- \
		$(LAYOUT) flow/cts.tcl

# ROUTING
route: cts
	@$(STAGE) $(STAMPS)/global_route $(LOGS)/5_1_global_route.log $(STAMPS)/cts $(LAYOUT_COMMON) $(CONSTRAINTS) flow/global_route.tcl -- \
		$(LAYOUT) flow/global_route.tcl
	@$(STAGE) $(STAMPS)/route $(LOGS)/5_2_route.log $(STAMPS)/global_route $(LAYOUT_COMMON) $(CONSTRAINTS) flow/route.tcl -- \
		$(LAYOUT) flow/route.tcl
	@$(STAGE) $(STAMPS)/eco $(LOGS)/5_3_eco.log $(STAMPS)/route $(LAYOUT_COMMON) $(CONSTRAINTS) flow/eco.tcl -- \
		$(LAYOUT) flow/eco.tcl

# FINAL DEF, NETLIST AND GDS
gds: route
	@$(STAGE) $(STAMPS)/capture_hold $(LOGS)/5_4_capture_hold.log $(STAMPS)/eco $(LAYOUT_COMMON) $(CONSTRAINTS) \
		flow/capture_hold.tcl -- $(LAYOUT) flow/capture_hold.tcl
	@$(STAGE) $(STAMPS)/final $(LOGS)/6_1_final.log $(STAMPS)/capture_hold $(LAYOUT_COMMON) flow/final.tcl -- \
		$(LAYOUT) flow/final.tcl
	@$(STAGE) $(STAMPS)/gds $(LOGS)/6_2_gds.log $(STAMPS)/final flow/gds.py -- \
		klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$(BUILD)/final.gds
	@PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/final.png PICTURE_WIDTH=1200 \
		QT_QPA_PLATFORM=offscreen $(STAGE) $(STAMPS)/final_picture $(LOGS)/final_picture.log $(STAMPS)/final flow/picture.tcl -- \
		openroad -exit flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen $(STAGE) $(STAMPS)/spare_picture $(LOGS)/spare_picture.log $(STAMPS)/gds flow/spare_picture.py -- \
		klayout -zz -r flow/spare_picture.py -rd gds_file=$(BUILD)/final.gds -rd def_file=$(BUILD)/final.def \
		-rd png_file=$(BUILD)/final_spares.png -rd width=1200

final: gds
	@for mode in func mbist shift capture; do \
		REPORT_DB=6_1_final REPORT_ROUTED=1 MODE=$$mode $(STAGE) $(STAMPS)/final_timing_$$mode $(LOGS)/final_timing_$$mode.log \
			$(STAMPS)/final $(LAYOUT_COMMON) $(CONSTRAINTS) flow/report_timing.tcl -- \
			$(LAYOUT) flow/report_timing.tcl || exit 1; \
	done

# HAND-OFF VIEWS
# The views of the routed block for chip integration, in $(BUILD)/views. Each timing model is written in a session
# of its own corner.
VIEWS = $(BUILD)/views
VIEWS_COMMON = $(LAYOUT_COMMON) flow/views.tcl

views: gds
	@$(STAGE) $(STAMPS)/views_gds $(LOGS)/views_gds.log $(STAMPS)/gds -- \
		sh -c 'mkdir -p $(VIEWS) && cp $(BUILD)/final.gds $(VIEWS)/ovc.gds'
	@VIEW=layout $(STAGE) $(STAMPS)/views_layout $(LOGS)/views_layout.log $(STAMPS)/final $(VIEWS_COMMON) -- \
		$(LAYOUT) flow/views.tcl
	@VIEW=spef $(STAGE) $(STAMPS)/views_spef $(LOGS)/views_spef.log $(STAMPS)/final $(VIEWS_COMMON) -- \
		openroad -exit flow/views.tcl
	@for mode in func mbist shift capture; do \
		VIEW=sdc VIEW_MODE=$$mode $(STAGE) $(STAMPS)/views_sdc_$$mode $(LOGS)/views_sdc_$$mode.log \
			$(STAMPS)/views_spef $(VIEWS_COMMON) $(CONSTRAINTS) -- $(LAYOUT) flow/views.tcl || exit 1; \
	done
	@for mode in func capture; do for corner in slow typ fast; do \
		VIEW=model VIEW_MODE=$$mode VIEW_CORNER=$$corner $(STAGE) $(STAMPS)/views_model_$${mode}_$$corner \
			$(LOGS)/views_model_$${mode}_$$corner.log $(STAMPS)/views_spef $(VIEWS_COMMON) $(CONSTRAINTS) -- \
			$(LAYOUT) flow/views.tcl || exit 1; \
	done; done

check-views: views check-netlist-views
	@LAYOUT="$(LAYOUT)" scripts/check_views.sh $(VIEWS) $(BUILD)/check_views

# Both netlist views against final.v, which the netlist checks read
.PHONY: check-netlist-views
check-netlist-views: views
	@LAYOUT="$(LAYOUT)" scripts/check_views.sh $(VIEWS) $(BUILD)/check_views netlist

# The check must fail on a copy of the slow model without the first timing arc of fig_valid, on copies of the slow
# capture model without the arcs of rst_core_n and without the recovery arc of rst_axi_n, on a copy of the abstract
# without the pin shot_valid, on a copy of ovc.v with the first connection of its first cell moved to test_mode, and
# on a copy of ovc_pg.v with the first VSS pin tied to VDD.
VIEWS_FAULT = $(BUILD)/check_views_fault

check-views-fault: views
	@rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)/views
	@for file in $(VIEWS)/*; do ln -s "$$(realpath $$file)" $(VIEWS_FAULT)/views/; done
	@cd $(VIEWS_FAULT)/views && rm ovc_slow.lib ovc_capture_slow.lib ovc.lef ovc.v ovc_pg.v
	@awk '/^    pin\("fig_valid"\)/ { pin = 1 } \
		pin && !done && /^      timing\(\) \{/ { skip = 1 } \
		skip { if ($$0 ~ /^      \}$$/) { skip = 0; done = 1 } next } { print }' \
		$(VIEWS)/ovc_slow.lib > $(VIEWS_FAULT)/views/ovc_slow.lib
	@awk '/^    pin\(/ { pin = ($$0 ~ /"rst_core_n"/) } \
		pin && /^      timing\(\) \{/ { skip = 1 } \
		skip { if ($$0 ~ /^      \}$$/) skip = 0; next } { print }' \
		$(VIEWS)/ovc_capture_slow.lib > $(VIEWS_FAULT)/views/ovc_capture_slow.lib
	@sed '/^  PIN shot_valid$$/,/^  END shot_valid$$/d' $(VIEWS)/ovc.lef > $(VIEWS_FAULT)/views/ovc.lef
	@sed -E '0,/^( sg13g2_[a-z0-9_]+ [^ ]+ \(\.[A-Za-z0-9_]+\()[^)]*\)/s//\1test_mode)/' $(VIEWS)/ovc.v \
		> $(VIEWS_FAULT)/views/ovc.v
	@sed '0,/\.VSS(VSS)/s//.VSS(VDD)/' $(VIEWS)/ovc_pg.v > $(VIEWS_FAULT)/views/ovc_pg.v
	@LAYOUT="$(LAYOUT)" tools/verify/expect_failure.sh 'fig_valid: the block times a .* path and ovc_slow.lib has no arc' \
		scripts/check_views.sh $(VIEWS_FAULT)/views $(VIEWS_FAULT)/check slow
	@LAYOUT="$(LAYOUT)" tools/verify/expect_failure.sh \
		'rst_core_n: the block times a .* path and ovc_capture_slow.lib has no arc' \
		scripts/check_views.sh $(VIEWS_FAULT)/views $(VIEWS_FAULT)/check capture_slow
	@awk '/^    pin\(/ { pin = ($$0 ~ /"rst_axi_n"/) } \
		pin && /^      timing\(\) \{/ { group = ""; held = 1 } \
		held { group = group $$0 "\n"; if ($$0 ~ /^      \}$$/) { held = 0; \
			if (group !~ /timing_type : recovery_rising;/) printf "%s", group } next } { print }' \
		$(VIEWS)/ovc_capture_slow.lib > $(VIEWS_FAULT)/views/ovc_capture_slow.lib
	@LAYOUT="$(LAYOUT)" tools/verify/expect_failure.sh 'rst_axi_n has no recovery_rising arc in ovc_capture_slow.lib' \
		scripts/check_views.sh $(VIEWS_FAULT)/views $(VIEWS_FAULT)/check capture_slow
	@LAYOUT="$(LAYOUT)" tools/verify/expect_failure.sh 'port shot_valid of the netlist has no pin in ovc.lef' \
		scripts/check_views.sh $(VIEWS_FAULT)/views $(VIEWS_FAULT)/check lef
	@LAYOUT="$(LAYOUT)" tools/verify/expect_failure.sh 'pin [A-Za-z0-9_]* is on test_mode in ovc.v and on ' \
		scripts/check_views.sh $(VIEWS_FAULT)/views $(VIEWS_FAULT)/check netlist
	@rm $(VIEWS_FAULT)/views/ovc.v && ln -s "$$(realpath $(VIEWS)/ovc.v)" $(VIEWS_FAULT)/views/
	@LAYOUT="$(LAYOUT)" tools/verify/expect_failure.sh 'supply pin VSS (GROUND) is tied to VDD in ovc_pg.v' \
		scripts/check_views.sh $(VIEWS_FAULT)/views $(VIEWS_FAULT)/check netlist

# RELEASE 1.3 METAL-ONLY CHANGE
# The targets from here to the release-1.2 base make the metal-only change of the shot-stall interrupt on release
# 1.2's layout. They are outside the build, sign-off and CI, and reproduce that change at commit 80bc4b3, whose RTL
# the committed edit list follows.

# METAL-ONLY PATCH
# The edit list of a change of function comes from this RTL's netlist and the release-1.2 base: the fan-in cones of
# the registers that differ, mapped onto the spare kinds and placed on the nearest free spares. ECO_PATCH is the
# committed copy, which eco-patch-check holds to a fresh one.
PATCH_BUILD = build/patch
ECO_PATCH = flow/eco/stall_irq.txt
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PATCH_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_LIB)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
PATCH_BASE ?= $(BASE_BUILD)

.PHONY: eco-patch eco-patch-check

eco-patch: synth
	@mkdir -p $(PATCH_BUILD)
	python3 scripts/eco_patch.py $(addprefix --liberty ,$(PATCH_LIBS)) --base $(PATCH_BASE)/final.v \
		--def $(PATCH_BASE)/final.def --new $(SYNTH_NETLIST) --edits $(PATCH_BUILD)/edits.txt \
		--report $(PATCH_BUILD)/patch.rpt --patch $(PATCH_BUILD)/patch.v --mapper "$(SYNTH_PATCH)" --solver $(SAT_SOLVER)

eco-patch-check: eco-patch
	diff $(ECO_PATCH) $(PATCH_BUILD)/edits.txt

# METAL-ONLY ECO
# The edits of ECO_EDITS on the routed base in $(BUILD), written with their GDS, timing reports and views into
# $(ECO_BUILD). The stage's stamps stand in there for those of the final and gds stages, so that the reports and views
# follow the ECO and the base's stages are not run again.
ECO_BUILD ?= build/ovc_eco
ECO_EDITS ?= $(ECO_PATCH)
ECO_BASE ?= $(BASE_BUILD)

.PHONY: eco-metal
eco-metal:
	@ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO_EDITS) BUILD_DIR=$(ECO_BUILD) $(STAGE) $(ECO_BUILD)/stamps/final \
		$(ECO_BUILD)/logs/6_1_eco_metal.log $(ECO_BASE)/6_1_final.odb $(ECO_EDITS) $(LAYOUT_COMMON) $(CONSTRAINTS) \
		flow/eco_metal.tcl -- $(LAYOUT) flow/eco_metal.tcl
	@$(STAGE) $(ECO_BUILD)/stamps/gds $(ECO_BUILD)/logs/6_2_gds.log $(ECO_BUILD)/stamps/final flow/gds.py -- \
		klayout -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$(ECO_BUILD)/final.gds
	@$(MAKE) --no-print-directory final views BUILD=$(ECO_BUILD) -o gds

# The stage must refuse each fault of flow/eco/faults.txt with its own message, before it changes anything.
ECO_FAULT = $(ECO_BUILD)_fault
ECO_FAULT_MESSAGES = 'faults.txt:2: net net66314 exists already' 'faults.txt:8: rebuffer67960 is not a spare cell' \
	'faults.txt:10: spare_m237_buf_0 is a spare cell' 'faults.txt:15: _10047_/B is edited twice' \
	'faults.txt:16: spare_m238_flop_0/CLK would be clocked by net66314, which is not a clock net' \
	'faults.txt:17: spare_m238_nand2_0/A is not a clock pin and clknet_leaf_5_clk_axi is a clock net' \
	'spare_m239_flop_0 takes a clock and no edit connects its RESET_B' 'net66314 would have 2 drivers' \
	'17 bad edits in flow/eco/faults.txt'

.PHONY: eco-metal-fault
eco-metal-fault:
	@rm -rf $(ECO_FAULT) && mkdir -p $(ECO_FAULT)
	@if ECO_BASE=$(PATCH_BASE) ECO_EDITS=flow/eco/faults.txt BUILD_DIR=$(ECO_FAULT) $(LAYOUT) flow/eco_metal.tcl \
		> $(ECO_FAULT)/stage.log 2>&1; then echo "eco fault: the stage took flow/eco/faults.txt" >&2; exit 1; fi
	@for message in $(ECO_FAULT_MESSAGES); do grep -qF "$$message" $(ECO_FAULT)/stage.log || \
		{ echo "eco fault: NOT SEEN: $$message ($(ECO_FAULT)/stage.log)" >&2; exit 1; }; done
	@test ! -e $(ECO_FAULT)/6_1_final.odb || { echo "eco fault: the stage wrote a database" >&2; exit 1; }
	@echo "eco fault: every fault of flow/eco/faults.txt refused"

# RELEASE 1.3 CHECKS
# The metal-only change on the release-1.2 base, held to sign-off's frozen, equivalence and timing checks and to the
# project's clock, router, spare and netlist checks. The netlist checks learn from the edit list which spares are in
# use.
ECO_VERIFY = $(ECO_BUILD)/verify
ECO_ENV = $(VERIFY_ENV) ECO_EDITS=$(ECO_EDITS) BUILD_DIR=$(ECO_BUILD)

.PHONY: eco-checks eco-ci

eco-checks:
	signoff run signoff/ovc_eco.toml --only frozen,equiv,slack --out $(ECO_BUILD)/signoff_eco -j $(THREADS)
	scripts/listed.sh router_violations scripts/count_violations.sh $(ECO_BUILD)/reports/6_1_eco_metal_drc.rpt
	CHECK_DEF=$(ECO_BUILD)/final.def CHECK_CORNER=slow scripts/listed.sh check_clocks $(LAYOUT) scripts/check_clocks.tcl
	CHECK_DEF=$(ECO_BUILD)/final.def CHECK_CORNER=fast scripts/listed.sh check_clocks $(LAYOUT) scripts/check_clocks.tcl
	python3 scripts/check_spares.py $(ECO_BUILD)/final.def --limit $(SPARE_LIMIT) --edits $(ECO_EDITS) \
		--summary $(ECO_BUILD)/reports/spares.json
	@$(ECO_ENV) tools/verify/scan_sim.sh $(ECO_BUILD)/final.v $(ECO_VERIFY)/scan_final
	@$(ECO_ENV) tools/verify/capture_sim.sh $(ECO_BUILD)/final.v $(ECO_VERIFY)/capture_final
	@$(ECO_ENV) tools/verify/reset_sim.sh $(ECO_BUILD)/final.v $(ECO_VERIFY)/reset_final
	@$(ECO_ENV) tools/verify/equiv.sh $(SYNTH_NETLIST) $(ECO_BUILD)/final.v $(ECO_VERIFY)/equiv_final

eco-ci: base synth eco-patch-check eco-metal eco-checks eco-metal-fault compare-masks compare-masks-fault

# The routed layout of the change with the spares in use and the edited nets marked
.PHONY: eco-picture
eco-picture:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco_picture.py -rd gds_file=$(ECO_BUILD)/final.gds \
		-rd def_file=$(ECO_BUILD)/final.def -rd edits_file=$(ECO_EDITS) -rd png_file=$(ECO_BUILD)/eco.png -rd width=1200

# MASK COMPARE
# The GDS of the metal-only ECO may differ from the base's only on metal and via layers.
MASK_LAYERS ?= Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2
MASKS_FAULT ?= $(ECO_BUILD)/compare_masks_fault

.PHONY: compare-masks compare-masks-fault

compare-masks:
	@mkdir -p $(ECO_BUILD)/reports
	$(GDS_PYTHON) scripts/compare_gds.py $(PATCH_BASE)/final.gds $(ECO_BUILD)/final.gds --allow "$(MASK_LAYERS)" \
		--report $(ECO_BUILD)/reports/compare_masks.json

# One extra square on Activ in a copy of the base must fail the compare.
compare-masks-fault:
	@rm -rf $(MASKS_FAULT) && mkdir -p $(MASKS_FAULT)
	@$(GDS_PYTHON) scripts/compare_gds.py $(PATCH_BASE)/final.gds $(MASKS_FAULT)/final.gds --plant Activ.drawing
	@tools/verify/expect_failure.sh 'Activ.drawing 1/0 differs and is not allowed' \
		$(GDS_PYTHON) scripts/compare_gds.py $(PATCH_BASE)/final.gds $(MASKS_FAULT)/final.gds --allow "$(MASK_LAYERS)"
	@rm -rf $(MASKS_FAULT)

# CHECKS
model-check:
	$(MAKE) -C model check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function -j $(THREADS)

# The bench of tb/run.sh must pass with the checks that it binds into the design, and fail on each of their faults.
.PHONY: bench-fault
bench-fault:
	OVC_TB_BUILD=$(BUILD)/tb tb/run.sh
	@OVC_TB_BUILD=$(BUILD)/tb_fault_store tools/verify/expect_failure.sh 'store read index 14 outside' \
		tb/run.sh -D OVC_TB_FAULT_STORE_INDEX sustained
	@OVC_TB_BUILD=$(BUILD)/tb_fault_revision tools/verify/expect_failure.sh 'ID metal revision (bits 3:0) reads 1,' \
		tb/run.sh -D OVC_TB_FAULT_METAL_REVISION axi

verify-faults: bench-fault

# Each mutant of the shot-stall logic must fail the bench, and the unmutated copy pass it.
.PHONY: bench-mutants
bench-mutants:
	OVC_TB_BUILD=$(BUILD)/tb_mutant_none tb/mutate.sh none
	OVC_TB_BUILD=$(BUILD)/tb_mutant_flag tb/mutate.sh stall_flag_short
	OVC_TB_BUILD=$(BUILD)/tb_mutant_clear tb/mutate.sh stall_clear_wins
	OVC_TB_BUILD=$(BUILD)/tb_mutant_irq tb/mutate.sh irq_without_stall

# A routed miss that signoff/pending lists does not fail CI.
ci: model-check function bench-fault bench-mutants place early check-floorplan scan-sim reset-sim equiv verify-faults \
	routed-checks capture-sim-fault check-views check-views-fault check-spares-fault

# RELEASE 1.2 BASE
# Release 1.3 is a metal-only change of release 1.2's layout, so the base is built from the files of release 1.2's
# commit, extracted from the repository's history into a tree of its own.
BASE_COMMIT = d3774247f6500bb62c3d111122bb13ae1621ceef
BASE_DEF_SHA256 = d0e7ddd2012b5c98c62d554abd720d18818f336161e27ca1eb68768c83dc0a83
BASE_TREE = build/base
BASE_BUILD = $(BASE_TREE)/build/ovc

.PHONY: base-tree base base-ci base-def

base-tree:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { echo "base: commit $(BASE_COMMIT) of release 1.2 is not in \
		this repository's history; a shallow clone needs 'git fetch --unshallow'" >&2; exit 1; }
	@if [ "$$(cat $(BASE_TREE)/.commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
		rm -rf $(BASE_TREE) && mkdir -p $(BASE_TREE) && git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE) && \
		echo $(BASE_COMMIT) > $(BASE_TREE)/.commit; fi

base: base-tree
	$(MAKE) -C $(BASE_TREE) final THREADS=$(THREADS)

base-ci: base-tree
	$(MAKE) -C $(BASE_TREE) place early check-floorplan scan-sim reset-sim equiv verify-faults routed-checks \
		capture-sim-fault check-views check-views-fault check-spares-fault THREADS=$(THREADS)

base-def:
	@echo "$(BASE_DEF_SHA256)  $(BASE_BUILD)/final.def" | sha256sum --check --quiet || { echo "base: $(BASE_BUILD)/final.def \
		differs from run 23's (SHA-256 $(BASE_DEF_SHA256))" >&2; exit 1; }
	@echo "base: $(BASE_BUILD)/final.def equals run 23's"

routed-checks: gds check-router check-clocks check-spares check-routed scan-sim-final capture-sim-final reset-sim-final \
	equiv-final

# The routed design is held to the layout checks of sign-off; a miss that signoff/pending lists does not fail it.
check-routed: gds
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,sdc,constrained,slack --out $(BUILD)/signoff_routed

check-clocks: gds
	CHECK_DEF=$(BUILD)/final.def CHECK_CORNER=slow scripts/listed.sh check_clocks $(LAYOUT) scripts/check_clocks.tcl
	CHECK_DEF=$(BUILD)/final.def CHECK_CORNER=fast scripts/listed.sh check_clocks $(LAYOUT) scripts/check_clocks.tcl

# The router's violations on the design that the ECO stage hands on
check-router: gds
	scripts/listed.sh router_violations scripts/count_violations.sh $(BUILD)/reports/5_3_eco_drc.rpt

# Every logic cell of the final DEF within SPARE_LIMIT um of a spare of each kind, and the GDS holding the DEF's spares
SPARE_LIMIT ?= 100
SPARES_FAULT = $(BUILD)/check_spares_fault
GDS_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: check-spares check-spares-fault

check-spares: gds
	scripts/listed.sh check_spares python3 scripts/check_spares.py $(BUILD)/final.def --limit $(SPARE_LIMIT) \
		--summary $(BUILD)/reports/spares.json
	$(GDS_PYTHON) scripts/count_spares_gds.py $(BUILD)/final.gds $(BUILD)/final.def

# The fault copy of the final DEF lacks one module, chosen so that a logic cell is left out of reach. Both checks must
# fail on it, the GDS count because the GDS still holds that module.
SPARE_FAULT_LIMIT ?= $(SPARE_LIMIT)

check-spares-fault: gds
	@rm -rf $(SPARES_FAULT) && mkdir -p $(SPARES_FAULT)
	@python3 scripts/check_spares.py $(BUILD)/final.def --limit $(SPARE_FAULT_LIMIT) --fault-copy $(SPARES_FAULT)/final.def
	@tools/verify/expect_failure.sh 'logic cells over' \
		python3 scripts/check_spares.py $(SPARES_FAULT)/final.def --limit $(SPARE_FAULT_LIMIT)
	@tools/verify/expect_failure.sh 'the DEF has [0-9]* and the GDS' \
		$(GDS_PYTHON) scripts/count_spares_gds.py $(BUILD)/final.gds $(SPARES_FAULT)/final.def
	@rm -f $(SPARES_FAULT)/final.def

# SIGN-OFF
# The run of record adds SIGNOFF_FLAGS=--record, which writes runs/signoff.csv.
signoff:
	rm -rf $(BUILD)
	$(MAKE) final check-floorplan check-router check-clocks check-spares model-check scan-sim-final capture-sim-final \
		reset-sim-final equiv-final check-views
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
		$(MAKE) ir-maps && exit $$status

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_3_detail_place.def

check-floorplan: place
	CHECK_DEF=$(BUILD)/2_1_floorplan.def $(LAYOUT) scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD)/3_3_detail_place.def $(LAYOUT) scripts/check_floorplan.tcl

check-def:
	CHECK_DEF=$(CHECK_DEF) $(LAYOUT) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)

# NETLIST CHECKS
include tools/verify.mk
