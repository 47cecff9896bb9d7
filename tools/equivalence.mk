# EQUIVALENCE
# The placed, stitched netlist against the RTL, in functional mode. The checker refuses a path through a symbolic
# link and inputs in its working folder, so it runs in the real path of its folder, with every input one folder below
EQUIVALENCE_DIR := $(CHECK_ROOT)/ci/equivalence
EQUIVALENCE_THREADS ?= 8
EQUIVALENCE_LAYOUT ?= $(FLOW)/place_detail.odb
EQUIVALENCE_STAGES ?= $(FLOW)/synth/stages
EQUIVALENCE_RTL ?= $(RTL)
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
	gatesyn ref --top saltation $(EQUIVALENCE_SYNTH_LIBS:%=--lib %) $(EQUIVALENCE_DEFINES:%=-D %) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v $(EQUIVALENCE_RTL) \
		> $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	cp $(EQUIVALENCE_SYNTH_LIBS) $(EQUIVALENCE_DIR)/in/
	cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_DIR)/in/stages
	sed -e 's/^threads: .*/threads: $(EQUIVALENCE_THREADS)/' \
		-e "s|^liberty_files: .*|liberty_files: [$(equivalence_lib_list)]|" tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml

# Exit 0 alone is a proof. A real fault can also end as 2, with no answer
	cd -P $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -o 'Verdict: EQUIVALENT (exit 0).*' $(EQUIVALENCE_DIR)/run.log

# The synthesized netlist against the RTL, for a level that has no layout yet. The reference reads the RTL with the
# level's defines, and the job takes the Liberty of the level's SRAM masters
EQUIVALENCE_NETLIST ?= $(FLOW)/synth/saltation.v
EQUIVALENCE_DEFINES ?=
EQUIVALENCE_MASTERS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
EQUIVALENCE_SYNTH_LIBS = $(firstword $(EQUIVALENCE_LIBS)) \
	$(EQUIVALENCE_MASTERS:%=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%_slow_1p08V_125C.lib)
equivalence_comma := ,
equivalence_lib_list = $(subst $(eval) ,$(equivalence_comma) ,$(foreach lib,$(EQUIVALENCE_SYNTH_LIBS),'in/$(notdir $(lib))'))

.PHONY: equivalence-synth

equivalence-synth: $(EQUIVALENCE_NETLIST) tools/equivalence.yaml tools/synth_netlist.tcl
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	SYNTH_NETLIST=$(EQUIVALENCE_NETLIST) FLAT_NETLIST=$(EQUIVALENCE_DIR)/in/netlist.v NETLIST_MASTERS="$(EQUIVALENCE_MASTERS)" \
		laypnr -threads $(LAYOUT_THREADS) -exit -no_init tools/synth_netlist.tcl \
		> $(EQUIVALENCE_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/netlist.log; exit 1; }
	gatesyn ref --top saltation $(EQUIVALENCE_SYNTH_LIBS:%=--lib %) $(EQUIVALENCE_DEFINES:%=-D %) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v $(EQUIVALENCE_RTL) \
		> $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	cp $(EQUIVALENCE_SYNTH_LIBS) $(EQUIVALENCE_DIR)/in/
	cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_DIR)/in/stages
	sed -e 's/^threads: .*/threads: $(EQUIVALENCE_THREADS)/' -e 's|in/placed.v|in/netlist.v|' \
		-e "s|^liberty_files: .*|liberty_files: [$(equivalence_lib_list)]|" tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd -P $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -o 'Verdict: EQUIVALENT (exit 0).*' $(EQUIVALENCE_DIR)/run.log
