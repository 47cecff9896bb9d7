# FOUR-STATE AND SCAN SHIFT CHECKS
CHECKS_DIR := $(CHECK_ROOT)/checks
CHECKS_RTL = $(RTL)
CHECKS_THREADS ?= 4
CHECKS_SEED ?= 1
STDCELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
STDCELL_TYPICAL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: four-state four-state-rtl four-state-netlist four-state-layout four-state-fault scan-shift scan-shift-fault

# FOUR-STATE
# The kit's cell models run without their specify blocks, as zero-delay gates
FOUR_STATE_NETLIST ?= $(FLOW)/synth/saltation.v
FOUR_STATE_FAULT := tests/cases/four_state/stream_valid_without_reset.patch
FOUR_STATE_TB := scripts/four_state/four_state_tb.sv
FOUR_STATE_MODELS := -f scripts/four_state/kit_models.f -v $(STDCELL_VERILOG)/sg13g2_udp.v -v $(STDCELL_VERILOG)/sg13g2_stdcell.v
# CHECKS_DEFINES names the defines of a level's organization, for its RTL
CHECKS_DEFINES ?=
four_state = poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	--top four_state_tb --seed $(CHECKS_SEED) $(CHECKS_DEFINES:%=+define+%) $(FOUR_STATE_MODELS) $(1) $(FOUR_STATE_TB) > $(2) 2>&1

four-state: four-state-rtl four-state-netlist four-state-fault

four-state-rtl: $(CHECKS_RTL) $(FOUR_STATE_TB)
	mkdir -p $(CHECKS_DIR)
	$(call four_state,$(CHECKS_RTL),$(CHECKS_DIR)/four_state_rtl.log) || { tail -20 $(CHECKS_DIR)/four_state_rtl.log; exit 1; }
	grep '^FIGURE' $(CHECKS_DIR)/four_state_rtl.log

four-state-netlist: $(FOUR_STATE_NETLIST) $(FOUR_STATE_TB)
	mkdir -p $(CHECKS_DIR)
	$(call four_state,$(FOUR_STATE_NETLIST),$(CHECKS_DIR)/four_state_netlist.log) || { tail -20 $(CHECKS_DIR)/four_state_netlist.log; exit 1; }
	grep '^FIGURE' $(CHECKS_DIR)/four_state_netlist.log

# The stitched layout's netlist, whose scan outputs come from the chains' last registers
four-state-layout: $(CHECKS_DIR)/scan_shift/stitched.v $(FOUR_STATE_TB)
	$(call four_state,$(CHECKS_DIR)/scan_shift/stitched.v,$(CHECKS_DIR)/four_state_layout.log) || { tail -20 $(CHECKS_DIR)/four_state_layout.log; exit 1; }
	grep '^FIGURE' $(CHECKS_DIR)/four_state_layout.log

# A copy of the RTL whose stream valid register has no reset must fail
four-state-fault: $(CHECKS_RTL) $(FOUR_STATE_TB) $(FOUR_STATE_FAULT)
	rm -rf $(CHECKS_DIR)/four_state_fault
	mkdir -p $(CHECKS_DIR)/four_state_fault
	cp -r rtl $(CHECKS_DIR)/four_state_fault/
	patch -s -p1 -d $(CHECKS_DIR)/four_state_fault < $(FOUR_STATE_FAULT)
	! $(call four_state,$(CHECKS_RTL:%=$(CHECKS_DIR)/four_state_fault/%),$(CHECKS_DIR)/four_state_fault.log)
	grep -q 'aln_valid is x' $(CHECKS_DIR)/four_state_fault.log
	grep -q 'map_valid is x' $(CHECKS_DIR)/four_state_fault.log
	@echo "four-state check fails on the reset fault, as it must"

# SCAN SHIFT
# The chains are read from the stitched layout and the scan step's chain file. Cells come from the Liberty
# functions, which leave out the clock gate, so that has a model of its own
SCAN_LAYOUT ?= $(FLOW)/place_detail.odb
SCAN_CHAINS ?= $(FLOW)/scan_chains.txt
SCAN_DIR := $(CHECKS_DIR)/scan_shift
SCAN_TB := scripts/scan_shift/scan_shift_tb.sv scripts/scan_shift/sg13g2_slgcp_1.sv
# $(call scan_build,NETLIST,DIR[,OPTIONS]) and $(call scan_run,DIR,CHAINS,LOG[,PLUSARGS])
scan_build = verilator --binary --timing -j $(CHECKS_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $(3) \
	--x-initial unique --x-assign unique --top-module scan_shift_tb --Mdir $(2) -o scan_shift \
	$(SCAN_TB) $(SCAN_DIR)/cells.v $(SRAM_MODELS) $(1) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
scan_run = $(1)/scan_shift +chains=$(2) $(4) +verilator+rand+reset+2 +verilator+seed+$(CHECKS_SEED) > $(3) 2>&1
# The power build records the toggles of the pass with both clocks as SAIF, nets named with an underscore included
SCAN_ACTIVITY_BUILD := -DACTIVITY --trace-saif --trace-underscore

$(SCAN_DIR)/cells.v: $(STDCELL_TYPICAL_LIB)
	mkdir -p $(SCAN_DIR)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $(STDCELL_TYPICAL_LIB); write_verilog -noattr $@" > $(SCAN_DIR)/cells.log 2>&1

$(SCAN_DIR)/stitched.v: $(SCAN_LAYOUT) tools/layout_netlist.tcl
	mkdir -p $(SCAN_DIR)
	LAYOUT=$(SCAN_LAYOUT) LAYOUT_NETLIST=$@ laypnr -threads $(CHECKS_THREADS) -exit -no_init tools/layout_netlist.tcl \
		> $(SCAN_DIR)/stitched.log 2>&1 || { tail -20 $(SCAN_DIR)/stitched.log; exit 1; }

$(SCAN_DIR)/good/scan_shift: $(SCAN_DIR)/stitched.v $(SCAN_DIR)/cells.v $(SCAN_TB)
	$(call scan_build,$(SCAN_DIR)/stitched.v,$(SCAN_DIR)/good)

scan-shift: $(SCAN_DIR)/good/scan_shift $(SCAN_CHAINS)
	$(call scan_run,$(SCAN_DIR)/good,$(SCAN_CHAINS),$(SCAN_DIR)/good_run.log) || { tail -20 $(SCAN_DIR)/good_run.log; exit 1; }
	grep '^FIGURE\|^every' $(SCAN_DIR)/good_run.log

# Two swapped scan inputs, a scan input tied low and a chain file one register long must each fail
scan-shift-fault: $(SCAN_DIR)/good/scan_shift $(SCAN_CHAINS) scripts/scan_shift/break_chain.py
	for fault in swap stuck; do \
		python3 scripts/scan_shift/break_chain.py $(SCAN_DIR)/stitched.v $(SCAN_DIR)/$$fault.v --fault $$fault; \
		$(call scan_build,$(SCAN_DIR)/$$fault.v,$(SCAN_DIR)/$$fault); \
		! $(call scan_run,$(SCAN_DIR)/$$fault,$(SCAN_CHAINS),$(SCAN_DIR)/$${fault}_run.log) || exit 1; \
		grep -q 'scan chain passes fail' $(SCAN_DIR)/$${fault}_run.log || exit 1; \
	done
	awk '$$1 == 5 { $$3 = $$3 + 1 } { print }' $(SCAN_CHAINS) > $(SCAN_DIR)/long_chains.txt
	! $(call scan_run,$(SCAN_DIR)/good,$(SCAN_DIR)/long_chains.txt,$(SCAN_DIR)/long_run.log)
	grep -q 'scan_chain_5 length .* [1-9][0-9]* wrong' $(SCAN_DIR)/long_run.log
	@echo "scan shift fails on the swapped, stuck and lengthened chains, as it must"
