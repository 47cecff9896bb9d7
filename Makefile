include tools/tools.mk
include tools/checks.mk
include tools/equivalence.mk

FLOW := build/flow
RTL := $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_SETTINGS := flow/settings.tcl flow/libraries.tcl flow/timing.tcl $(CONSTRAINTS)
NETLIST := $(FLOW)/synth/saltation.v

export FLOW_DIR := $(FLOW)
export NETLIST

.PHONY: synth floorplan place ci-flow check-targets test-check-targets

synth: $(NETLIST)

floorplan: $(FLOW)/floorplan.odb

place: $(FLOW)/place_detail.odb $(FLOW)/reports/place_detail.summary.txt $(FLOW)/reports/place_detail.png

# Synthesis through global placement, with the checks that CI holds it to. The targets are judged after legalization,
# since global placement leaves tie cells in the macros' halos
ci-flow: $(FLOW)/place_detail.odb
	CHECK_STAGE=place_global $(call layout,flow/checks.tcl,$(FLOW)/logs/checks_global.log)
	python3 scripts/check_layout_targets.py --def $(FLOW)/place_detail.def --settings flow/settings.tcl
	$(MAKE) --no-print-directory test-check-targets

# SYNTHESIS
$(NETLIST): $(RTL) $(CONSTRAINTS) $(SYNTHESIS_SCRIPTS)
	mkdir -p $(FLOW)/synth $(FLOW)/logs
	$(call synthesize,flat,$(FLOW)/synth,$(FLOW)/logs/synth.log)
	$(call synthesize,units,$(FLOW)/synth,$(FLOW)/logs/synth_units.log)
	cat $(FLOW)/synth/synth_units.txt

# LAYOUT STAGES
$(FLOW)/floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/north_pins.txt \
		flow/scan_swap.tcl flow/bank_side.tcl flow/power_grid.tcl $(FLOW_SETTINGS)
	mkdir -p $(FLOW)/logs
	$(call layout,flow/floorplan.tcl,$(FLOW)/logs/floorplan.log)
	grep '^FLOORPLAN' $(FLOW)/logs/floorplan.log

$(FLOW)/place_initial.odb: $(FLOW)/floorplan.odb flow/global_placement.tcl
	PLACE_PASS=initial $(call layout,flow/global_placement.tcl,$(FLOW)/logs/place_initial.log)

$(FLOW)/scan.odb: $(FLOW)/place_initial.odb flow/scan_stitch.tcl
	$(call layout,flow/scan_stitch.tcl,$(FLOW)/logs/scan.log)
	grep '^SCAN' $(FLOW)/logs/scan.log

$(FLOW)/place_global.odb: $(FLOW)/scan.odb flow/global_placement.tcl
	PLACE_PASS=timing $(call layout,flow/global_placement.tcl,$(FLOW)/logs/place_global.log)

$(FLOW)/place_detail.odb: $(FLOW)/place_global.odb flow/detailed_placement.tcl
	$(call layout,flow/detailed_placement.tcl,$(FLOW)/logs/place_detail.log)
	CHECK_STAGE=place_detail $(call layout,flow/checks.tcl,$(FLOW)/logs/checks_detail.log)

# REPORTS
$(FLOW)/reports/place_detail.summary.txt: $(FLOW)/place_detail.odb flow/reports.tcl
	REPORT_STAGE=place_detail $(call layout,flow/reports.tcl,$(FLOW)/logs/reports.log)
	cat $@

$(FLOW)/reports/place_detail.png: $(FLOW)/place_detail.odb flow/picture.tcl
	mkdir -p $(FLOW)/reports
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=place_detail openroad -no_init -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1

# TARGET CHECKS
check-targets: $(FLOW)/place_detail.odb
	python3 scripts/check_layout_targets.py --def $(FLOW)/place_detail.def --settings flow/settings.tcl

# Each bad input must fail the check
test-check-targets: $(FLOW)/place_detail.odb
	! python3 scripts/check_layout_targets.py --def tests/cases/layout_targets/west_stream_pin.def --settings flow/settings.tcl \
		> $(FLOW)/logs/bad_def.log 2>&1
	grep -q 'sig_data\[0\] is on the west edge' $(FLOW)/logs/bad_def.log
	! python3 scripts/check_layout_targets.py --def $(FLOW)/place_detail.def --settings flow/settings.tcl \
		--settings tests/cases/layout_targets/raw_banks_r0.tcl > $(FLOW)/logs/bad_settings.log 2>&1
	grep -q 'u_raw0 is R0' $(FLOW)/logs/bad_settings.log
	@echo "bad inputs rejected"

# EARLY SIGN-OFF
# Constraints and taps on the placed layout. The best verdict of such a run is SIGNOFF PARTIAL
CI_DIR := build/ci
signoff_run = signoff run signoff/saltation.toml $(1) > $(2) 2>&1; status=$$?; cat $(2); \
	[ $$status = 0 ] && ! grep -q '^SIGNOFF FAIL' $(2)

.PHONY: early ci

early: $(FLOW)/place_detail.odb
	@mkdir -p $(CI_DIR)
	@$(call signoff_run,--early $(FLOW)/place_detail.def --out build/signoff/ci_early,$(CI_DIR)/early.log)

# CONTINUOUS INTEGRATION
# Every step runs, also after one has failed, and the last line counts them
CI_FUNCTION := --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
CI_STEPS := function ci-flow equivalence early four-state scan-shift

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "STEP $$step"; \
		start=$$(date +%s); \
		case $$step in \
			function) $(call signoff_run,$(CI_FUNCTION),$(CI_DIR)/function.log) ;; \
			*) $(MAKE) --no-print-directory $$step ;; \
		esac; \
		status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		if [ $$status = 0 ]; then passed=$$((passed + 1)); result=passed; else failed=$$((failed + 1)); result=FAILED; fi; \
		echo "STEP $$step $$result in $$seconds s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
