# DERIVATIVE WITH 1024-WORD REFERENCE MACROS
# One define turns the RTL into the derivative's organization. Its design file, synthesis and equivalence check all
# set it, since the testbench overrides nothing. REF1K_FLOW names the derivative's folder
REF1K_MASTERS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
REF1K_SOURCES := $(sort $(RTL) $(REF1K_RTL))
REF1K_DESIGN := $(REF1K_FLOW)/design.json
REF1K_NETLIST := $(REF1K_FLOW)/synth/saltation.v
REF1K_TOML ?= signoff/saltation_ref1k.toml
REF1K_FUNCTION_OUT ?= build/signoff/ref1k_function
REF1K_CHECKS ?= $(REF1K_FLOW)/checks

.PHONY: ref1k-design ref1k-synth ref1k-function ref1k-equivalence

ref1k-design: $(REF1K_DESIGN)

$(REF1K_DESIGN): design.json scripts/ref1k_design.py
	mkdir -p $(@D)
	python3 scripts/ref1k_design.py --design design.json --out $@

# SYNTHESIS
# Every source, the 1024-word wrapper among them, with the define and the three SRAM masters, through the level's own
# make call
ref1k-synth:
	$(call ref1k_make,synth)

# FUNCTION
# The locked testbench, coverage and mutants on the derivative's RTL, through the design file in REF1K_FLOW
ref1k-function: $(REF1K_DESIGN)
	@mkdir -p $(CI_DIR)
	@signoff run $(REF1K_TOML) --only lock,design,bench,coverage,mutants -j 4 -D ref1k=$(REF1K_FLOW) \
		--out $(REF1K_FUNCTION_OUT) > $(CI_DIR)/ref1k_function.log 2>&1; status=$$?; \
		cat $(CI_DIR)/ref1k_function.log; [ $$status = 0 ] && ! grep -q '^SIGNOFF FAIL' $(CI_DIR)/ref1k_function.log

# EQUIVALENCE
# The synthesized netlist against the RTL read with the same define
ref1k-equivalence: $(REF1K_NETLIST)
	$(MAKE) --no-print-directory equivalence-synth EQUIVALENCE_DIR=$(REF1K_CHECKS)/equivalence EQUIVALENCE_THREADS=4 \
		EQUIVALENCE_NETLIST=$(REF1K_NETLIST) EQUIVALENCE_STAGES=$(REF1K_FLOW)/synth/stages \
		EQUIVALENCE_RTL="$(REF1K_SOURCES)" EQUIVALENCE_DEFINES="$(REF1K_DEFINES)" EQUIVALENCE_MASTERS="$(REF1K_MASTERS)"

# The netlist against a copy of the RTL that reads the odd cores from the wrong half must fail, and so must the
# netlist against the RTL read without the define, which has four reference banks
REF1K_FAULTS := $(REF1K_CHECKS)/faults
ref1k_equivalence = $(MAKE) --no-print-directory equivalence-synth EQUIVALENCE_DIR=$(1) EQUIVALENCE_THREADS=4 \
	EQUIVALENCE_NETLIST=$(REF1K_NETLIST) EQUIVALENCE_STAGES=$(REF1K_FLOW)/synth/stages EQUIVALENCE_RTL="$(2)" \
	EQUIVALENCE_DEFINES="$(3)" EQUIVALENCE_MASTERS="$(REF1K_MASTERS)" > $(1).log 2>&1

.PHONY: test-ref1k-equivalence

test-ref1k-equivalence: $(REF1K_NETLIST)
	rm -rf $(REF1K_FAULTS)
	mkdir -p $(REF1K_FAULTS)/swapped
	cp -r rtl $(REF1K_FAULTS)/swapped/
	patch -s -p1 -d $(REF1K_FAULTS)/swapped < tests/cases/ref1k/upper_half_swapped.patch
	! $(call ref1k_equivalence,$(REF1K_FAULTS)/swapped_check,$(REF1K_SOURCES:%=$(REF1K_FAULTS)/swapped/%),$(REF1K_DEFINES))
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(REF1K_FAULTS)/swapped_check/run.log
	! $(call ref1k_equivalence,$(REF1K_FAULTS)/no_define,$(REF1K_SOURCES),)
	grep -q 'box u_ref0.u_macro of type cell:RM_IHPSG13_1P_512x64_c2_bm_bist has no partner' $(REF1K_FAULTS)/no_define/run.log
	@echo "the derivative's equivalence fails on the swapped halves and on the RTL without the define, as it must"
