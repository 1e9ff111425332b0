# ----------------------------------------------------------------------
# Makefile   Issue scheduler implementation flow
# ----------------------------------------------------------------------

NUM_CORES   ?= 8
DESIGN_JSON ?= design.json
PYTHON      ?= python3

BUILD     := $(CURDIR)/build
WORK_HOME ?= $(BUILD)/flow
KIT_DIR   := $(BUILD)/kit
STAMPS    := $(WORK_HOME)/stamps
RESULTS   := $(WORK_HOME)/results/asap7/issue_scheduler/base
LOGS      := $(WORK_HOME)/logs/asap7/issue_scheduler/base

# The platform sets its own list, so the additions go on the command line
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

VERILOG_FILES := $(shell $(PYTHON) flow/design_files.py $(CURDIR) $(DESIGN_JSON))
RTL_FILES     := $(filter-out %/flow/clock_gate.v,$(VERILOG_FILES))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) KIT_DIR=$(KIT_DIR) \
    NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(VERILOG_FILES)" DONT_USE_CELLS="$(DONT_USE_CELLS)"

STAGE = $(PYTHON) flow/stage.py

CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
# Settings read by every stage; cts.mk and route.mk are inputs of their own stages
SETTINGS    := flow/config.mk flow/layer_rc.tcl

.PHONY: all kit synth floorplan place cts grt route eco final views views-compare clock-report budget-report check-floorplan clean-flow

all: place

# ----------------------------------------------------------------------
# Run-time macro set
# ----------------------------------------------------------------------

KIT_SOURCES := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib

kit:
	@$(STAGE) kit $(STAMPS) --inputs flow/setup.tcl $(KIT_SOURCES) \
	    --outputs $(KIT_DIR)/fakeregfile_32x46.lef -- tclsh flow/setup.tcl $(KIT_DIR)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synth: kit
	@$(STAGE) synth $(STAMPS) \
	    --inputs $(STAMPS)/kit.sha256 $(DESIGN_JSON) $(VERILOG_FILES) flow/design_files.py \
	             flow/synth_keep.tcl flow/size_core.tcl flow/check_withdrawn.py $(CONSTRAINTS) $(SETTINGS) \
	    --outputs $(RESULTS)/1_synth.odb $(WORK_HOME)/core_area.mk -- \
	    bash -c 'set -e -o pipefail; rm -f $(WORK_HOME)/core_area.mk; \
	        $(ORFS) do-yosys-canonicalize do-yosys; \
	        $(PYTHON) flow/check_withdrawn.py $(KIT_DIR) $(RESULTS)/1_2_yosys.v $(RTL_FILES); \
	        $(ORFS) do-1_synth; \
	        SYNTH_ODB=$(RESULTS)/1_synth.odb CORE_AREA_MK=$(WORK_HOME)/core_area.mk \
	            openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/size_core.tcl \
	            | tee $(LOGS)/1_4_size_core.log'

# ----------------------------------------------------------------------
# Floorplan, macros, taps and power grid
# ----------------------------------------------------------------------

FLOORPLAN_SCRIPTS := flow/pins.tcl flow/pin_order.txt flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl \
                     flow/checks.tcl flow/scan_log.py

floorplan: synth
	@$(STAGE) floorplan $(STAMPS) \
	    --inputs $(STAMPS)/synth.sha256 $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS) $(SETTINGS) \
	    --outputs $(RESULTS)/2_floorplan.odb -- \
	    bash -c 'set -e; $(ORFS) do-floorplan; \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=2_5_checks \
	            CHECK_ODB=2_floorplan.odb CHECK_STAGE=floorplan; \
	        $(PYTHON) flow/scan_log.py $(LOGS)/2_5_checks.log'

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

PLACE_SCRIPTS := flow/global_place.tcl flow/scan_stitch.tcl flow/post_place.tcl flow/checks.tcl flow/scan_log.py flow/report_timing.tcl

place: floorplan
	@$(STAGE) place $(STAMPS) \
	    --inputs $(STAMPS)/floorplan.sha256 $(PLACE_SCRIPTS) $(CONSTRAINTS) $(SETTINGS) \
	    --outputs $(RESULTS)/3_place.odb -- \
	    bash -c 'set -e; $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop; \
	        rm -f $(RESULTS)/3_3_place_gp.odb; \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_place.tcl RUN_LOG_NAME_STEM=3_3_place_gp; \
	        test -f $(RESULTS)/3_3_place_gp.odb; \
	        $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc; \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_6_checks \
	            CHECK_ODB=3_place.odb CHECK_STAGE=place; \
	        $(PYTHON) flow/scan_log.py $(LOGS)/3_6_checks.log; \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_7_timing \
	            CHECK_ODB=3_place.odb'

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dump_layout.tcl RUN_LOG_NAME_STEM=3_8_dump \
	    CHECK_ODB=$(or $(CHECK_ODB),3_place.odb) LAYOUT_JSON=$(WORK_HOME)/layout.json
	$(PYTHON) flow/check_floorplan.py $(WORK_HOME)/layout.json flow/pin_order.txt flow/config.mk \
	    $(RESULTS)/1_2_yosys.v

# ----------------------------------------------------------------------
# Later stages, not yet part of the regular run
# ----------------------------------------------------------------------

cts: place
	@$(STAGE) cts $(STAMPS) --inputs $(STAMPS)/place.sha256 flow/pre_cts.tcl flow/post_cts.tcl $(CONSTRAINTS) $(SETTINGS) flow/cts.mk \
	    --outputs $(RESULTS)/4_cts.odb -- $(ORFS) do-cts

# Global routing with its repair, and detailed routing, are stamped apart,
# so that a run stopped in the detailed router (2 h 24 min of P38's 3 h
# 41 min route stage) starts again from the global routes.
grt: cts
	@$(STAGE) grt $(STAMPS) --inputs $(STAMPS)/cts.sha256 flow/pre_grt.tcl $(SETTINGS) flow/route.mk \
	    --outputs $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(RESULTS)/route.guide -- $(ORFS) do-5_1_grt

route: grt
	@$(STAGE) route $(STAMPS) --inputs $(STAMPS)/grt.sha256 $(SETTINGS) flow/route.mk \
	    --outputs $(RESULTS)/5_route.odb -- $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ----------------------------------------------------------------------
# Slew and hold repair on the routed block
# ----------------------------------------------------------------------

# The router's own output is kept as 5_route_base.odb, with the route stamp
# that it came with, and the repaired block replaces 5_route.odb, which the
# finish reads. The copy is refreshed only when the route stamp's content
# differs from the saved one, so a rerun of the ECO starts from the router's
# output again and the route stage keeps its command line and stamp. A
# failed ECO leaves 5_route.odb as it was, so the route stage is not rerun.
ROUTE_BASE := $(RESULTS)/5_route_base

# With ECO_ROUTE = 0 a repair that needs new wires is listed in the stage's
# log and not kept. The router's first iteration on the routed block visits
# the whole die and needs about 35 GB (runs, trial e5), so a machine with
# less memory, or one shared with other runs, needs ECO_ROUTE = 0. A repair
# that changes nothing passes the routed block on either way.
ECO_ROUTE ?= 1

# Threads of the ECO stage's detailed router, at most NUM_CORES; empty
# gives NUM_CORES. Like NUM_CORES it is left out of the stage's stamp. The
# threads change the router's memory little: on P38's routed block with the
# ECO of commit 24626ae its first iteration read 39.5 GB at 20% at twelve
# threads and 38.4 GB at eight, and at twelve it passed 46 GB and was
# killed on a machine of 47 GB without swap space (runs, section 35).
ECO_ROUTE_NUM_CORES ?=

eco: route
	@$(STAGE) eco $(STAMPS) --inputs $(STAMPS)/route.sha256 flow/eco.tcl flow/eco_skew.tcl flow/eco_shrink.tcl flow/eco_extract.tcl flow/eco_vt.tcl flow/eco_vt_apply.tcl flow/eco_vt_slew.tcl flow/eco_shapes.tcl $(SETTINGS) flow/cts.mk flow/route.mk \
	    --outputs $(RESULTS)/5_route.odb -- \
	    bash -c 'set -e -o pipefail; \
	        if ! cmp -s $(STAMPS)/route.sha256 $(ROUTE_BASE).sha256; then \
	            cp $(RESULTS)/5_route.odb $(ROUTE_BASE).odb; cp $(STAMPS)/route.sha256 $(ROUTE_BASE).sha256; \
	        elif [ ! -f $(ROUTE_BASE).odb ]; then \
	            echo "eco: $(ROUTE_BASE).odb is gone, run the route stage again"; exit 1; \
	        fi; \
	        rm -f $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco_before.spef; \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	            ECO_INPUT_ODB=5_route_base.odb; \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT_ODB=5_route_base.odb \
	            ECO_ROUTE=$(ECO_ROUTE) ECO_ROUTE_NUM_CORES=$(ECO_ROUTE_NUM_CORES); \
	        rm -f $(RESULTS)/5_4_eco_vt.odb; \
	        if grep -q "^eco: repair not routed\|^eco: no change, the routed block is kept" $(LOGS)/5_4_eco.log; then \
	            vt_input=5_route_base.odb; vt_spef=5_4_eco_before.spef; \
	        else \
	            grep -q "^eco: 0 router violations" $(LOGS)/5_4_eco.log; \
	            vt_input=5_4_eco.odb; vt_spef=5_4_eco_after.spef; \
	        fi; \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt \
	            ECO_VT_INPUT_ODB=$$vt_input ECO_VT_SPEF=$$vt_spef; \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_vt_apply \
	            ECO_VT_INPUT_ODB=$$vt_input ECO_VT_SPEF=$$vt_spef; \
	        mv $(RESULTS)/5_4_eco_vt.odb $(RESULTS)/5_route.odb'

final: eco
	@$(STAGE) final $(STAMPS) --inputs $(STAMPS)/eco.sha256 flow/final_report_pre.tcl flow/check_withdrawn.py $(SETTINGS) flow/route.mk \
	    --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds -- \
	    bash -c 'set -e; $(ORFS) do-finish; $(ORFS) do-gds; \
	        $(PYTHON) flow/check_withdrawn.py $(KIT_DIR) $(RESULTS)/6_final.v $(RTL_FILES)'

# ----------------------------------------------------------------------
# Hand-off views and reports on the routed block
# ----------------------------------------------------------------------

VIEWS ?= $(BUILD)/views
RUN   ?= unnamed

VIEW_FILES := issue_scheduler.gds issue_scheduler.lef issue_scheduler_slow.lib issue_scheduler_fast.lib \
              issue_scheduler.v issue_scheduler.spef issue_scheduler_func.sdc issue_scheduler_shift.sdc \
              pin_order.txt

# One session a corner for the timing models, so that each holds its own
# corner's delays, and one a mode for the stand-alone SDC. The manifest is
# written on every call, since the run name and commit are not inputs.
views: final
	@$(STAGE) views $(STAMPS) \
	    --inputs $(STAMPS)/final.sha256 flow/views.tcl flow/views_sdc.tcl flow/pin_order.txt $(CONSTRAINTS) \
	             /opt/signoff/sdc.tcl \
	    --outputs $(addprefix $(VIEWS)/,$(VIEW_FILES)) -- \
	    bash -c 'set -e; mkdir -p $(VIEWS); rm -f $(addprefix $(VIEWS)/,$(VIEW_FILES) manifest.txt); \
	        for corner in slow fast; do \
	            $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=6_views_$$corner CORNERS=$$corner \
	                VIEWS_DIR=$(VIEWS) VIEWS_SDC=$(CURDIR)/constraints/issue_scheduler_views.sdc; done; \
	        for mode in func shift; do \
	            $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=6_views_$$mode \
	                VIEWS_MODE=$$mode VIEWS_DIR=$(VIEWS); done; \
	        cp $(RESULTS)/6_final.gds $(VIEWS)/issue_scheduler.gds; \
	        cp $(RESULTS)/6_final.v $(VIEWS)/issue_scheduler.v; \
	        cp $(RESULTS)/6_final.spef $(VIEWS)/issue_scheduler.spef; \
	        cp flow/pin_order.txt $(VIEWS)/pin_order.txt'
	@$(PYTHON) flow/views_manifest.py $(VIEWS) --run "$(RUN)" --stamps $(STAMPS)/final.sha256 $(STAMPS)/views.sha256 \
	    -- $(VIEW_FILES)

# Each timing model against the routed block at its own corner. The
# tolerance is views_compare.py's unless VIEWS_TOLERANCE names one.
VIEWS_TOLERANCE ?=

views-compare: views
	@status=0; for corner in slow fast; do \
	    libs="$$($(ORFS) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')"; \
	    $(PYTHON) flow/views_compare.py --corner $$corner --model $(VIEWS)/issue_scheduler_$$corner.lib \
	        --netlist $(VIEWS)/issue_scheduler.v --spef $(VIEWS)/issue_scheduler.spef --libs "$$libs" \
	        --work $(BUILD)/views_compare/$$corner $(if $(VIEWS_TOLERANCE),--tolerance $(VIEWS_TOLERANCE)) \
	        || status=1; \
	done; exit $$status

# Insertion delay and skew over every clock sink, on the routed block
clock-report: final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report CORNERS=slow \
	    CHECK_ODB=6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef CLOCK_REPORT=$(WORK_HOME)/clock_report.txt

# Mean clock arrivals at the registers and ring_shift to ring_so, on the
# routed block at each corner, one session a corner. The flow's corners are
# slow and fast, so the typical corner takes the platform's typical libraries
# here.
BUDGET_REPORT := $(WORK_HOME)/budget_report.txt

budget-report: final
	@rm -f $(BUDGET_REPORT)
	@for corner in slow typ fast; do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/budget_report.tcl RUN_LOG_NAME_STEM=6_budget_$$corner CORNERS=$$corner \
	        TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' CHECK_ODB=6_final.odb \
	        BUDGET_SPEF=$(RESULTS)/6_final.spef BUDGET_REPORT=$(BUDGET_REPORT).$$corner > /dev/null || exit 1; \
	    cat $(BUDGET_REPORT).$$corner >> $(BUDGET_REPORT); rm $(BUDGET_REPORT).$$corner; \
	done; cat $(BUDGET_REPORT)

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects $(STAMPS)

# ----------------------------------------------------------------------
# Checks without layout
# ----------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/issue_scheduler.toml
TEST_CHECKS    := lock,design,bench,coverage,mutants

.PHONY: unit-stat test early check-macros check-vt picture picture-final layout-final ci ci-flow bumps own-checks check-vt-final check-floorplan-final check-ir-final signoff

# Four-state reset check under Icarus
include tb/xcheck/xcheck.mk

# Scan chain check and shift run
SCAN_RESULTS := $(RESULTS)
SCAN_KIT     := $(KIT_DIR)
include tb/scan/scan.mk

# The README's test command
test:
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_CHECKS) -j $(NUM_CORES) --out build/signoff/test

# Elaborated RTL held to the run-time macro set, without synthesis
RTL_SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

check-macros: kit
	@mkdir -p $(BUILD)/macros
	yosys -q -p 'read_liberty -lib $(KIT_DIR)/fakeregfile_32x46.lib; read_slang $(RTL_SOURCES) --top issue_scheduler; hierarchy -top issue_scheduler; write_verilog -noattr $(BUILD)/macros/elaborated.v' \
	    > $(BUILD)/macros/yosys.log 2>&1 || { tail -20 $(BUILD)/macros/yosys.log; exit 1; }
	$(PYTHON) flow/check_withdrawn.py $(KIT_DIR) $(BUILD)/macros/elaborated.v

# SLVT share of the synthesised netlist, at most 28% of the cells
check-vt: synth
	$(PYTHON) flow/check_vt.py $(RESULTS)/1_2_yosys.v 28

# Constraints and taps on the placed block
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j $(NUM_CORES) --out build/signoff/early

# Picture of a placed block by unit
PICTURE_STAGE ?= 3_place

picture:
	@mkdir -p $(BUILD)/picture
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dump_layout.tcl RUN_LOG_NAME_STEM=$(PICTURE_STAGE)_picture \
	    CHECK_ODB=$(PICTURE_STAGE).odb LAYOUT_JSON=$(BUILD)/picture/$(PICTURE_STAGE).json
	$(PYTHON) flow/layout_picture.py $(BUILD)/picture/$(PICTURE_STAGE).json $(BUILD)/picture/$(PICTURE_STAGE).png \
	    --title "Stage $(PICTURE_STAGE): placed cells by unit"

# Pictures of the routed block for the README and the plan, named after the run
PICTURE_RUN ?=

picture-final: layout-final
	@test -n "$(PICTURE_RUN)" || { echo "picture-final: set PICTURE_RUN to the run's name"; exit 1; }
	$(PYTHON) flow/layout_picture.py $(WORK_HOME)/final_layout.json doc/layout.png \
	    --title "Run $(PICTURE_RUN), routed block (6_final.odb): placed cells by unit, wires not drawn"
	$(PYTHON) flow/layout_picture.py $(WORK_HOME)/final_layout.json doc/power_grid.png --power \
	    --title "Run $(PICTURE_RUN), routed block (6_final.odb): power straps M5 to M9"

# ----------------------------------------------------------------------
# Full sign-off of the routed block
# ----------------------------------------------------------------------

SIGNOFF_OUT := build/signoff/full
# --record renews runs/signoff.csv from the run, to be committed after a
# change that moves the main figures
SIGNOFF_FLAGS ?=
OWN_REPORT  := build/signoff/own.txt

# Routed layout as JSON, for the bumps and the pictures
layout-final: final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dump_layout.tcl RUN_LOG_NAME_STEM=6_dump \
	    CHECK_ODB=6_final.odb LAYOUT_JSON=$(WORK_HOME)/final_layout.json

# Bump feed points from the routed layout, written into the configuration
bumps: layout-final
	$(PYTHON) flow/bumps.py $(WORK_HOME)/final_layout.json signoff/issue_scheduler.bumps.toml

# The project's own checks of the routed block, one verdict line each
own-checks: final
	@mkdir -p $(dir $(OWN_REPORT))
	@: > $(OWN_REPORT)
	@for target in check-vt-final check-floorplan-final check-ir-final check-scan scan-sim xcheck clock-report; do \
	    if $(MAKE) --no-print-directory $$target > build/signoff/own_$$target.log 2>&1; then \
	        echo "pass  $$target" | tee -a $(OWN_REPORT); \
	    else \
	        echo "FAIL  $$target" | tee -a $(OWN_REPORT); \
	    fi; \
	done
	@! grep -q '^FAIL' $(OWN_REPORT)

check-vt-final: final
	$(PYTHON) flow/check_vt.py $(RESULTS)/6_final.v 28

check-floorplan-final: final
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=6_final.odb

# Static drop with each bank at the specification's power and the cells at
# sign-off's, fed at the bumps, within the limit on each net
IR_BUMPS ?= signoff/issue_scheduler.bumps.toml
IR_FLAGS ?=

check-ir-final: final
	$(PYTHON) flow/ir_check.py $(RESULTS)/6_final.odb $(IR_BUMPS) signoff/issue_scheduler.limits.toml \
	    $(SIGNOFF_OUT)/power/instances.tsv $(BUILD)/ir $(IR_FLAGS)

# Every check of the command in both modes, then the project's own checks
signoff: views bumps
	signoff run $(SIGNOFF_CONFIG) -D work=$(WORK_HOME) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) --no-print-directory own-checks; own=$$?; \
	    exit $$(( status || own ))

ci-flow: check-macros check-vt place check-floorplan early

ci: test xcheck ci-flow

# Cells, flops and area per unit, synthesised again with the hierarchy kept
# from the flow's canonical RTLIL. ABC maps each unit on its own, so the
# total lies a few percent above the flat netlist's.
UNITS := $(BUILD)/units

unit-stat:
	@test -f $(RESULTS)/1_1_yosys_canonicalize.rtlil || { echo "unit-stat: no synthesis checkpoint in $(RESULTS)"; exit 1; }
	@mkdir -p $(UNITS)
	@libs="$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')"; \
	    test -n "$$libs" || { echo "unit-stat: no LIB_FILES from the flow"; exit 1; }; \
	    LIB_FILES="$$libs" DESIGN_NAME=issue_scheduler ABC_CLOCK_PERIOD_IN_PS=1111 \
	    DONT_USE_CELLS="$(DONT_USE_CELLS)" UNIT_CHECKPOINT=$(RESULTS)/1_1_yosys_canonicalize.rtlil \
	    UNIT_WORK=$(UNITS) yosys -q -l $(UNITS)/unit_stat.log -c flow/unit_stat.tcl && \
	    $(PYTHON) flow/unit_table.py $(UNITS)/unit_stat.json $$libs > $(UNITS)/units.md
	@cat $(UNITS)/units.md
