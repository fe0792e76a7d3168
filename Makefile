# -----------------------------------------------------------------------------
# Makefile : build and flow targets of crake_dth
# -----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON_EXE ?= /opt/eda/bin/python3
export TMPDIR := /tmp

# A check is shown failing on a bad input by another build folder (WORK) or
# another constraint file (SDC); the defaults are the project's.
WORK    ?= build/flow
SDC     ?= flow/crake_dth_func.sdc
export CRAKE_WORK := $(WORK)
export CRAKE_SDC  := $(SDC)

# The design file, own-check folder and sign-off folder of the build in WORK
DESIGN_JSON ?= design.json
CHECKS      ?= build/checks
SIGNOFF_OUT ?= build/signoff_full

RESULTS := $(WORK)/results/ihp-sg13g2/crake_dth/base
REPORTS := $(WORK)/reports/ihp-sg13g2/crake_dth/base
LOGS    := $(WORK)/logs/ihp-sg13g2/crake_dth/base
STAMPS  := $(WORK)/stamps

OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
ORFS     := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(WORK)) \
            NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(shell command -v openroad) \
            YOSYS_EXE=$(shell command -v yosys)

RTL        := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_TCL   := flow/common.tcl flow/settings.tcl flow/grade_setup.tcl \
              $(SDC) flow/crake_dth_shift.sdc
SIGNOFF    := signoff/crake_dth.toml
# Trunk wires and the pin access step, read by the route, ECO and final stages
TRUNK_TCL  := flow/trunk_wires.tcl flow/trunk_access.tcl

# =============================================================================
# Stage runner
# =============================================================================
# $(call stage,NAME,OUTPUT,INPUTS,COMMAND): COMMAND runs unless OUTPUT exists
# and the file names and contents of INPUTS hash as they did at its last
# success. The log goes to $(LOGS)/NAME.log.
define stage
	@mkdir -p $(STAMPS) $(LOGS)
	@hash=$$(for file in $(3); do echo "$$(basename $$file) $$(sha256sum < $$file)"; done | sha256sum | cut -d' ' -f1); \
	if [ -f $(2) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, $(2) kept"; \
	else \
	    rm -f $(STAMPS)/$(1); \
	    echo "$(1): running, log $(LOGS)/$(1).log"; \
	    start=$$(date +%s); \
	    if $(4) > $(LOGS)/$(1).log 2>&1; then \
	        echo "$$hash" > $(STAMPS)/$(1); \
	        echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    else \
	        tail -40 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; \
	    fi; \
	fi
endef

# =============================================================================
# Flow
# =============================================================================
.PHONY: synth floorplan outline macros pins scan pdn place picture layout-picture flow check-floorplan early clean-flow

synth:
	$(call stage,1_synth,$(RESULTS)/1_2_yosys.v,design.json $(RTL) flow/config.mk,\
	    $(ORFS) do-yosys-canonicalize do-yosys)
	@grep -A1 "Chip area for top module" $(REPORTS)/synth_stat.txt

floorplan: pdn
	@cat $(REPORTS)/2_1_floorplan.txt $(REPORTS)/2_2_macros.txt

outline: synth
	$(call stage,2_1_floorplan,$(RESULTS)/2_1_floorplan.odb,flow/floorplan.tcl $(FLOW_TCL) $(RESULTS)/1_2_yosys.v,\
	    $(OPENROAD) flow/floorplan.tcl)

macros: outline
	$(call stage,2_2_macros,$(RESULTS)/2_2_macros.odb,flow/macros.tcl $(FLOW_TCL) $(RESULTS)/2_1_floorplan.odb,\
	    $(OPENROAD) flow/macros.tcl)

pins: macros
	$(call stage,2_3_pins,$(RESULTS)/2_3_pins.odb,flow/pins.tcl $(FLOW_TCL) $(RESULTS)/2_2_macros.odb,\
	    $(OPENROAD) flow/pins.tcl)

scan: pins
	$(call stage,2_4_scan,$(RESULTS)/2_4_scan.odb,flow/scan.tcl $(FLOW_TCL) $(RESULTS)/2_3_pins.odb,\
	    $(OPENROAD) flow/scan.tcl)

pdn: scan
	$(call stage,2_5_pdn,$(RESULTS)/2_floorplan.odb,flow/pdn.tcl $(FLOW_TCL) $(RESULTS)/2_4_scan.odb,\
	    $(OPENROAD) flow/pdn.tcl)

place: floorplan
	$(call stage,3_place,$(RESULTS)/3_place.odb,flow/place.tcl $(FLOW_TCL) $(RESULTS)/2_floorplan.odb,\
	    $(OPENROAD) flow/place.tcl)
	$(call stage,3_report,$(REPORTS)/3_place_summary.txt,flow/place_report.tcl $(FLOW_TCL) $(RESULTS)/3_place.odb,\
	    $(OPENROAD) flow/place_report.tcl)
	@cat $(REPORTS)/3_place_summary.txt

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -v "^\[INFO ODB-0227\]"

picture: place
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1

layout-picture: final
	CRAKE_PICTURE_DB=$(FINAL)/crake_dth.odb CRAKE_PICTURE=runs/crake_dth_layout.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(LOGS)/layout_picture.log 2>&1

early: place
	@test -f $(SIGNOFF) || { echo "early: $(SIGNOFF) is missing"; exit 1; }
	signoff run $(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff_early -j $(NUM_CORES)

flow: place check-floorplan early

# =============================================================================
# Back end: scan chains, clock trees, routing, final views
# =============================================================================
.PHONY: stitch cts grt route eco final signoff own-checks breakdown

FINAL := $(WORK)/final

# A first pass goes on to GDS with setup still missed, so that every miss is
# known; set ROUTE_TRIAL=0 to stop at global route instead.
ROUTE_TRIAL ?= 1

stitch: place
	$(call stage,3_stitch,$(RESULTS)/3_stitch.odb,flow/stitch.tcl $(FLOW_TCL) $(RESULTS)/3_place.odb,\
	    $(OPENROAD) flow/stitch.tcl)

cts: stitch
	$(call stage,4_cts,$(RESULTS)/4_cts.odb,flow/cts.tcl $(FLOW_TCL) $(RESULTS)/3_stitch.odb,\
	    $(OPENROAD) flow/cts.tcl)

grt: cts
	$(call stage,5_1_grt,$(RESULTS)/5_1_grt.odb,flow/route.tcl $(FLOW_TCL) $(RESULTS)/4_cts.odb,\
	    env CRAKE_ROUTE_STEP=global CRAKE_ROUTE_TRIAL=$(ROUTE_TRIAL) $(OPENROAD) flow/route.tcl)

route: grt
	$(call stage,5_2_route,$(RESULTS)/5_2_route.odb,flow/route.tcl flow/trunk_route.tcl $(TRUNK_TCL) $(FLOW_TCL) $(RESULTS)/5_1_grt.odb,\
	    env CRAKE_ROUTE_STEP=detailed CRAKE_ROUTE_TRIAL=$(ROUTE_TRIAL) $(OPENROAD) flow/route.tcl)

eco: route
	$(call stage,5_3_eco,$(RESULTS)/5_3_eco.odb,flow/eco.sh flow/eco.tcl flow/trunk_wires.tcl $(FLOW_TCL) $(RESULTS)/5_2_route.odb,\
	    flow/eco.sh $(OPENROAD))

final: eco
	$(call stage,6_final,$(FINAL)/crake_dth.gds,flow/final.tcl $(TRUNK_TCL) $(FLOW_TCL) $(RESULTS)/5_3_eco.odb,\
	    $(OPENROAD) flow/final.tcl)

# =============================================================================
# Hand-off views
# =============================================================================
.PHONY: views

VIEWS  := $(FINAL)/views
MODELS := func_slow func_typ func_fast shift_slow shift_typ shift_fast

SPEF_slow := $(FINAL)/crake_dth_slow.spef
SPEF_typ  := $(FINAL)/crake_dth.spef
SPEF_fast := $(FINAL)/crake_dth_fast.spef

# Each view's last file, and its inputs beside the script and the database
VIEW_OUTPUT_lef       := crake_dth.lef
VIEW_OUTPUT_files     := crake_dth_fast.spef
VIEW_OUTPUT_netlist   := crake_dth.cdl
VIEW_OUTPUT_sdc_func  := crake_dth_func.sdc
VIEW_OUTPUT_sdc_shift := crake_dth_shift.sdc
VIEW_INPUTS_files     := $(FINAL)/crake_dth.gds $(FINAL)/crake_dth_scan_chains.txt \
                         $(SPEF_slow) $(SPEF_typ) $(SPEF_fast)
VIEW_INPUTS_sdc_func  := $(SPEF_slow) $(SPEF_fast)
VIEW_INPUTS_sdc_shift := $(SPEF_slow) $(SPEF_fast)
$(foreach model,$(MODELS),\
    $(eval VIEW_OUTPUT_$(model) := crake_dth_$(model)_min.lib)\
    $(eval VIEW_INPUTS_$(model) := $(SPEF_$(lastword $(subst _, ,$(model))))))

# One session a view: with several corners loaded, the fast model takes the
# slow corner's clock-to-output delays. The loop's own make runs skip the
# stages up to final, which this one has just brought up to date.
views: final
	@for view in lef files netlist sdc_func sdc_shift $(MODELS); do \
	    $(MAKE) --no-print-directory -o final view-$$view || exit 1; \
	done

view-%: final
	$(call stage,7_views_$*,$(VIEWS)/$(VIEW_OUTPUT_$*),flow/views.tcl $(FLOW_TCL) $(FINAL)/crake_dth.odb $(VIEW_INPUTS_$*),\
	    env CRAKE_VIEW=$* $(OPENROAD) flow/views.tcl)

# The project's own checks on the final layout, each failing on its own
own-checks: views
	@$(MAKE) --no-print-directory -o views own-checks-only

# The same checks on whatever WORK holds, for the ECO's own build folder too
own-checks-only:
	@rc=0; \
	for corner in slow typ fast; do for mode in func shift; do \
	    spef=$(FINAL)/crake_dth_$$corner.spef; [ $$corner = typ ] && spef=$(FINAL)/crake_dth.spef; \
	    CLOCK_SLEW_DB=$(FINAL)/crake_dth.odb CLOCK_SLEW_SPEF=$$spef \
	    CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_MODE=$$mode \
	    $(OPENROAD) scripts/clock_slew.tcl || rc=1; \
	done; done; \
	TRUNK_DB=$(FINAL)/crake_dth.odb TRUNK_RULE=CRAKE_CLOCK_TRUNK \
	    TRUNK_REPORT=$(REPORTS)/trunk_report.txt $(OPENROAD) scripts/trunk_report.tcl || rc=1; \
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FINAL)/crake_dth.gds || rc=1; \
	ANTENNA_DIR=$(WORK)/antenna scripts/kit_antenna.sh $(FINAL)/crake_dth.gds || rc=1; \
	FOUR_STATE_DESIGN=$(DESIGN_JSON) FOUR_STATE_DIR=$(CHECKS)/four_state scripts/four_state_sim.sh rtl || rc=1; \
	SCAN_SHIFT_DIR=$(CHECKS)/scan_shift scripts/scan_shift_sim.sh $(FINAL)/crake_dth.v $(FINAL)/crake_dth_scan_chains.txt || rc=1; \
	MODEL_CHECK_THREADS=$(NUM_CORES) scripts/model_check.sh $(WORK) || rc=1; \
	exit $$rc

# Every check of the sign-off command on the final layout, then the own checks,
# for release 1.3 and then for ECO 1 on its layout
signoff: views eco1
	@rc=0; \
	signoff run $(SIGNOFF) -j $(NUM_CORES) --record --out build/signoff_full || rc=1; \
	$(MAKE) --no-print-directory own-checks || rc=1; \
	$(MAKE) --no-print-directory breakdown || rc=1; \
	signoff run $(ECO1_SIGNOFF) -j $(NUM_CORES) --record --out build/signoff_eco1 || rc=1; \
	$(MAKE) --no-print-directory $(ECO1_VARIABLES) own-checks-only || rc=1; \
	$(MAKE) --no-print-directory $(ECO1_VARIABLES) SIGNOFF_OUT=build/signoff_eco1 breakdown || rc=1; \
	exit $$rc

# Power at the workload, cells and area by kind and unit, from the sign-off
# run's instance power table
breakdown:
	BREAKDOWN_DB=$(FINAL)/crake_dth.odb BREAKDOWN_POWER=$(SIGNOFF_OUT)/power/instances.tsv \
	    BREAKDOWN_OUT=$(REPORTS)/power_breakdown.txt $(OPENROAD) scripts/power_breakdown.tcl
	@cat $(REPORTS)/power_breakdown.txt

# =============================================================================
# ECO 1: bit-plane polarity on release 1.3's routed database
# =============================================================================
# The frozen sources stay as they are. The patch goes onto a copy, whose
# cases are then written again from the patched model.
.PHONY: eco1-sources eco1-patch

ECO1        := build/eco1
ECO1_SRC    := $(ECO1)/src
ECO1_PATCH  := eco/eco1.patch
ECO1_COPIED := rtl tb model tests design.json

eco1-sources:
	rm -rf $(ECO1_SRC) $(ECO1)/base
	mkdir -p $(ECO1_SRC) $(ECO1)/base
	cp -r $(ECO1_COPIED) $(ECO1)/base/
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(ECO1_PATCH)
	python3 $(ECO1_SRC)/tests/cases/generate_cases.py
	python3 scripts/eco_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $(ECO1)/design.json

# ECO 1's stages run in its own build folder: the patched copy synthesized
# with the base's settings, the changed cones, the ECO on release 1.3's
# final database, then the final stage and the views as for the base.
ECO1_WORK      := $(ECO1)/flow
ECO1_SIGNOFF   := signoff/crake_dth_eco1.toml
ECO1_VARIABLES := WORK=$(ECO1_WORK) DESIGN_JSON=$(ECO1)/design.json CHECKS=$(ECO1)/checks
ECO1_RTL        = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO1)/design.json'))['files']))")
BASE_RESULTS   := build/flow/results/ihp-sg13g2/crake_dth/base
BASE_FINAL     := build/flow/final
SLOW_LIBERTY   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco1 eco1-stages

eco1: final eco1-sources
	@$(MAKE) --no-print-directory $(ECO1_VARIABLES) eco1-stages

eco1-stages:
	$(call stage,1_synth,$(RESULTS)/1_2_yosys.v,$(DESIGN_JSON) $(ECO1_RTL) flow/config.mk,\
	    $(ORFS) VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO1_RTL))" do-yosys-canonicalize do-yosys)
	$(call stage,eco1_cone,$(RESULTS)/eco1_cone.tcl,scripts/eco_cone.py $(BASE_RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.v,\
	    python3 scripts/eco_cone.py --base $(BASE_RESULTS)/1_2_yosys.v --patched $(RESULTS)/1_2_yosys.v \
	        --liberty $(SLOW_LIBERTY) --tcl $(RESULTS)/eco1_cone.tcl --report $(REPORTS)/eco1_cone.txt)
	$(call stage,5_3_eco,$(RESULTS)/5_3_eco.odb,flow/eco1.sh flow/eco1.tcl flow/eco1_check.tcl flow/trunk_wires.tcl $(FLOW_TCL) $(RESULTS)/eco1_cone.tcl \
	    $(BASE_FINAL)/crake_dth.odb $(BASE_FINAL)/crake_dth_slow.spef $(BASE_FINAL)/crake_dth_fast.spef $(BASE_FINAL)/crake_dth_scan_chains.txt,\
	    env CRAKE_ECO_START=$(BASE_FINAL) flow/eco1.sh $(OPENROAD))
	@cat $(REPORTS)/eco1_record.txt
	@$(MAKE) --no-print-directory -o eco final
	@$(MAKE) --no-print-directory -o final views

# The patch again from an edited copy, for the one who changes it
eco1-patch:
	@test -d $(ECO1)/base || { echo "eco1-patch: run make eco1-sources first"; exit 1; }
	{ sed -n '/^diff /q;p' $(ECO1_PATCH); \
	  cd $(ECO1) && diff -ruN -x __pycache__ -x '*.hex' base src | grep -v '^Only in' \
	  | sed -E 's/^((---|[+][+][+]) [^\t]+)\t.*/\1/' || true; } > $(ECO1_PATCH).new
	mv $(ECO1_PATCH).new $(ECO1_PATCH)

# =============================================================================
# Continuous integration
# =============================================================================
.PHONY: bench ci

bench:
	signoff run $(SIGNOFF) --only lock,design,bench -j $(NUM_CORES) --out build/signoff_bench

# ECO 1's sources are checked while the flow runs, which uses few threads.
ci: eco1-sources
	@rc=0; \
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants,faults -j $(NUM_CORES) --out build/signoff_rtl || rc=1; \
	scripts/four_state_sim.sh rtl || rc=1; \
	FOUR_STATE_DESIGN=$(ECO1)/design.json FOUR_STATE_DIR=$(ECO1)/checks/four_state scripts/four_state_sim.sh rtl || rc=1; \
	mkdir -p build; \
	( signoff run $(ECO1_SIGNOFF) --only lock,design,bench,coverage,mutants,faults -j $(NUM_CORES) \
	      --out build/signoff_eco1_rtl > build/ci_eco1_rtl.log 2>&1; echo $$? > build/ci_eco1_rtl.rc ) & \
	$(MAKE) --no-print-directory flow || rc=1; \
	wait; \
	cat build/ci_eco1_rtl.log; \
	[ "$$(cat build/ci_eco1_rtl.rc 2>/dev/null)" = 0 ] || { echo "ci: ECO 1 sign-off of the sources failed"; rc=1; }; \
	exit $$rc

clean-flow:
	rm -rf $(WORK)
