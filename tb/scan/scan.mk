# ----------------------------------------------------------------------------
# scan.mk   Scan chain check and shift run of a netlist
# ----------------------------------------------------------------------------

PYTHON       ?= python3
SCAN_DIR     ?= build/scan
SCAN_RESULTS ?= build/flow/results/asap7/issue_scheduler/base
SCAN_NETLIST ?= $(SCAN_RESULTS)/6_final.v
SCAN_DEF     ?= $(SCAN_RESULTS)/6_final.def
SCAN_CHAINS  ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_SYNTH   ?= $(SCAN_RESULTS)/1_2_yosys.v
SCAN_KIT     ?= build/kit

SCAN_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SCAN_LEFS    := $(SCAN_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(SCAN_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(SCAN_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(SCAN_KIT)/fakeregfile_32x46.lef
SCAN_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS  := tb/scan/scan_cells.v tb/models/fakeregfile_32x46.sv

.PHONY: scan-netlist check-scan check-scan-case scan-cells scan-sim scan-faults

# ============================================================================
# Netlist and DEF of a database, for a stage before the final one
# ============================================================================

scan-netlist:
	@test -n "$(SCAN_ODB)" || { echo "scan-netlist: set SCAN_ODB"; exit 1; }
	@mkdir -p $(dir $(SCAN_NETLIST))
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_DEF=$(SCAN_DEF) \
	    openroad -exit -no_init -no_splash -threads 4 tb/scan/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/write_netlist.log; exit 1; }

# ============================================================================
# Chain check
# ============================================================================

# $(1) netlist
check_scan = $(PYTHON) flow/check_scan.py --netlist $(1) --def $(SCAN_DEF) --chains $(SCAN_CHAINS) \
    --synth $(SCAN_SYNTH) $(addprefix --lef ,$(SCAN_LEFS))

check-scan:
	$(call check_scan,$(SCAN_NETLIST))

# ============================================================================
# Cell models
# ============================================================================

scan-cells:
	@mkdir -p $(SCAN_DIR)/cells
	$(PYTHON) tb/scan/cell_models.py tb/scan/cells_tb.sv $(SCAN_STDCELL) $(SCAN_DIR)/cells/cells.v $(SCAN_MODELS)
	iverilog -g2012 -o $(SCAN_DIR)/cells/cells.vvp tb/scan/cells_tb.sv $(SCAN_MODELS) $(SCAN_DIR)/cells/cells.v
	vvp -n $(SCAN_DIR)/cells/cells.vvp | tee $(SCAN_DIR)/cells/cells.log
	@grep -qx 'CELLS PASS' $(SCAN_DIR)/cells/cells.log

# ============================================================================
# Shift run
# ============================================================================

# $(1) netlist, $(2) run folder
define scan_run
	@mkdir -p $(2)
	$(PYTHON) tb/scan/cell_models.py $(1) $(SCAN_STDCELL) $(2)/cells.v $(SCAN_MODELS)
	iverilog -g2012 -o $(2)/scan.vvp tb/scan/scan_tb.sv $(SCAN_MODELS) $(2)/cells.v $(1) \
	    > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	timeout 1800 vvp -n $(2)/scan.vvp +chains=$(SCAN_CHAINS) > $(2)/scan.log 2>&1; grep '^scan_tb\|^SCAN' $(2)/scan.log
endef

scan-sim: scan-cells
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/sim)
	@grep -qx 'SCAN PASS' $(SCAN_DIR)/sim/scan.log

# ============================================================================
# Both checks on a netlist with two SI nets swapped, which must fail
# ============================================================================

scan-faults:
	@mkdir -p $(SCAN_DIR)/faults
	$(PYTHON) tb/scan/swap_si.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/faults/swapped.v
	@if $(call check_scan,$(SCAN_DIR)/faults/swapped.v) > $(SCAN_DIR)/faults/check.log 2>&1; then \
	    cat $(SCAN_DIR)/faults/check.log; echo "scan-faults: check_scan passed the swapped netlist"; exit 1; fi
	@grep '^check_scan: FAIL' $(SCAN_DIR)/faults/check.log
	$(call scan_run,$(SCAN_DIR)/faults/swapped.v,$(SCAN_DIR)/faults)
	@if grep -qx 'SCAN PASS' $(SCAN_DIR)/faults/scan.log || ! grep -qx 'SCAN FAIL' $(SCAN_DIR)/faults/scan.log; then \
	    echo "scan-faults: the shift run did not fail on the swapped netlist"; exit 1; fi
	@echo "scan-faults: both checks fail on the swapped netlist, as they must"

# ============================================================================
# Chain check on the small case and on four faults made from it
# ============================================================================

SCAN_CASE := tests/cases/scan_small

# $(1) netlist, $(2) DEF
check_case = $(PYTHON) flow/check_scan.py --netlist $(1) --def $(2) --chains $(SCAN_CASE)/chains.txt \
    --synth $(SCAN_CASE)/synth.v --lef $(SCAN_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef

# $(1) fault, $(2) netlist, $(3) DEF, $(4) finding that must be reported
define case_fault
	@if $(call check_case,$(2),$(3)) > $(SCAN_DIR)/case/$(1).log 2>&1; then \
	    echo "check-scan-case: the $(1) fault passed"; exit 1; fi
	@grep -q '$(4)' $(SCAN_DIR)/case/$(1).log || { cat $(SCAN_DIR)/case/$(1).log; \
	    echo "check-scan-case: the $(1) fault was not reported"; exit 1; }
	@grep '^check_scan: FAIL' $(SCAN_DIR)/case/$(1).log | sed 's/^/$(1): /'
endef

check-scan-case:
	@mkdir -p $(SCAN_DIR)/case
	$(call check_case,$(SCAN_CASE)/netlist.v,$(SCAN_CASE)/pins.def)
	@sed -e '/DLLx1_ASAP7_75t_L scan_lockup_0/,/Q(lockup_q)/d' -e 's/SI(lockup_q)/SI(ring_q1)/' \
	    $(SCAN_CASE)/netlist.v > $(SCAN_DIR)/case/no_lockup.v
	@sed -e 's/SI(hold2)/SI(hold1)/' $(SCAN_CASE)/netlist.v > $(SCAN_DIR)/case/one_inverter.v
	@sed -e 's/FIXED ( 72 3576 ) N/FIXED ( 20000 3576 ) S/' $(SCAN_CASE)/pins.def > $(SCAN_DIR)/case/east_pin.def
	@sed -e 's/^ DFFHQNx1_ASAP7_75t_L \(.u_sync.first_stage[^ ]*\)  (/ SDFHx1_ASAP7_75t_L \1  (.SE(scan_en), .SI(core_f), /' \
	    -e 's/output1 (.A(core_f)/output1 (.A(sync_first)/' $(SCAN_CASE)/netlist.v > $(SCAN_DIR)/case/sync_end.v
	$(call case_fault,no_lockup,$(SCAN_DIR)/case/no_lockup.v,$(SCAN_CASE)/pins.def,without a lockup latch)
	$(call case_fault,one_inverter,$(SCAN_DIR)/case/one_inverter.v,$(SCAN_CASE)/pins.def,odd number of inverters)
	$(call case_fault,east_pin,$(SCAN_CASE)/netlist.v,$(SCAN_DIR)/case/east_pin.def,not on the west edge)
	$(call case_fault,sync_end,$(SCAN_DIR)/case/sync_end.v,$(SCAN_CASE)/pins.def,ends on the synchroniser flop)
