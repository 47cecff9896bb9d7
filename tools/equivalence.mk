# EQUIVALENCE
# The placed, stitched netlist against the RTL, in functional mode. The checker refuses a path through a symbolic
# link and inputs in its working folder, so it runs in the real path of its folder, with every input one folder below
EQUIVALENCE_DIR := $(CHECK_ROOT)/ci/equivalence
EQUIVALENCE_THREADS ?= 8
EQUIVALENCE_LAYOUT ?= $(FLOW)/place_detail.odb
EQUIVALENCE_STAGES ?= $(FLOW)/synth/stages
EQUIVALENCE_RTL := $(sort $(wildcard rtl/*.v))
EQUIVALENCE_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equivalence

equivalence: $(EQUIVALENCE_LAYOUT) $(EQUIVALENCE_RTL) tools/equivalence.yaml tools/equivalence_netlist.tcl
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	LAYOUT=$(EQUIVALENCE_LAYOUT) LAYOUT_NETLIST=$(EQUIVALENCE_DIR)/in/placed.v \
		laypnr -threads $(LAYOUT_THREADS) -exit -no_init tools/equivalence_netlist.tcl \
		> $(EQUIVALENCE_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/netlist.log; exit 1; }
	gatesyn ref --top saltation $(EQUIVALENCE_LIBS:%=--lib %) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v $(EQUIVALENCE_RTL) \
		> $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	cp $(EQUIVALENCE_LIBS) $(EQUIVALENCE_DIR)/in/
	cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_DIR)/in/stages
	sed 's/^threads: .*/threads: $(EQUIVALENCE_THREADS)/' tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml

# Exit 0 alone is a proof. A real fault can also end as 2, with no answer
	cd -P $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -o 'Verdict: EQUIVALENT (exit 0).*' $(EQUIVALENCE_DIR)/run.log
