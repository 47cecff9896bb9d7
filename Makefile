FLOW := build/flow
# Folder of the check results; a speed grade's run names its own
CHECK_ROOT ?= build
# A speed grade's settings, read after flow/settings.tcl by every stage and check
export LEVEL_SETTINGS ?=
# Release 1.7's respin of the base layers, taken by every level together. At 0 the release 1.6 layouts rebuild
export RESPIN ?= 1
RESPIN_SETTINGS := $(if $(filter 1,$(RESPIN)),flow/settings_respin.tcl)
SETTINGS_ARGS = --settings flow/settings.tcl $(RESPIN_SETTINGS:%=--settings %) $(LEVEL_SETTINGS:%=--settings %)
FUNC_SDC ?= constraints/func.sdc

# Sources that only the derivative's organization reads, and those that a level adds
REF1K_RTL := rtl/sram_1024x64.v
REF1K_FLOW ?= build/ref1k
REF1K_DEFINES := SALTATION_REF1K
RTL_LEVEL ?=
RTL := $(sort $(filter-out $(REF1K_RTL),$(wildcard rtl/*.v)) $(RTL_LEVEL))

include tools/tools.mk
include tools/checks.mk
include tools/equivalence.mk
include $(wildcard make/*.mk)

CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_SETTINGS := flow/settings.tcl $(RESPIN_SETTINGS) $(LEVEL_SETTINGS) flow/libraries.tcl flow/timing.tcl $(CONSTRAINTS)
NETLIST := $(FLOW)/synth/saltation.v

export FLOW_DIR := $(FLOW)
export NETLIST

.PHONY: synth floorplan place ci-flow check-targets test-check-targets

synth: $(NETLIST)

floorplan: $(FLOW)/floorplan.odb

place: $(FLOW)/place_detail.odb $(FLOW)/reports/place_detail.summary.txt $(FLOW)/reports/place_detail.png

# The tests of the target checks, which run on revision A's placement
CI_FLOW_TESTS ?= test-check-targets

# Synthesis through global placement, with the checks that CI holds it to. The targets are judged after legalization,
# since global placement leaves tie cells in the macros' halos
ci-flow: $(FLOW)/place_detail.odb
	CHECK_STAGE=place_global $(call layout,flow/checks.tcl,$(FLOW)/logs/checks_global.log)
	python3 scripts/check_layout_targets.py --def $(FLOW)/place_detail.def $(SETTINGS_ARGS) --limits $(MODES_LIMITS)
	$(if $(CI_FLOW_TESTS),$(MAKE) --no-print-directory $(CI_FLOW_TESTS))
	$(MAKE) --no-print-directory spare-pool SPARE_DB=$(FLOW)/place_detail.odb

# SYNTHESIS
$(NETLIST): $(RTL) $(CONSTRAINTS) $(SYNTHESIS_SCRIPTS)
	mkdir -p $(FLOW)/synth $(FLOW)/logs
	$(call synthesize,flat,$(FLOW)/synth,$(FLOW)/logs/synth.log)
	$(call synthesize,units,$(FLOW)/synth,$(FLOW)/logs/synth_units.log)
	cat $(FLOW)/synth/synth_units.txt

# LAYOUT STAGES
$(FLOW)/floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/north_pins.txt \
		flow/scan_swap.tcl flow/bank_side.tcl flow/port_registers.tcl flow/power_grid.tcl flow/supply_pins.tcl $(FLOW_SETTINGS)
	mkdir -p $(FLOW)/logs
	$(call layout,flow/floorplan.tcl,$(FLOW)/logs/floorplan.log)
	grep '^FLOORPLAN' $(FLOW)/logs/floorplan.log

$(FLOW)/place_initial.odb: $(FLOW)/floorplan.odb flow/global_placement.tcl
	PLACE_PASS=initial $(call layout,flow/global_placement.tcl,$(FLOW)/logs/place_initial.log)

# The spare cells' grid clusters and site flops stand fixed before the scan stitch, whose chains take the flops
$(FLOW)/spare_pool.odb: $(FLOW)/place_initial.odb flow/spare_pool.tcl flow/spare_sites.tcl flow/settings.tcl $(RESPIN_SETTINGS) $(LEVEL_SETTINGS)
	$(call layout,flow/spare_pool.tcl,$(FLOW)/logs/spare_pool.log)
	grep '^SPARE' $(FLOW)/logs/spare_pool.log

$(FLOW)/scan.odb: $(FLOW)/spare_pool.odb flow/scan_stitch.tcl
	$(call layout,flow/scan_stitch.tcl,$(FLOW)/logs/scan.log)
	grep '^SCAN' $(FLOW)/logs/scan.log

$(FLOW)/place_global.odb: $(FLOW)/scan.odb flow/global_placement.tcl flow/trees.tcl
	PLACE_PASS=timing $(call layout,flow/global_placement.tcl,$(FLOW)/logs/place_global.log)

$(FLOW)/place_detail.odb: $(FLOW)/place_global.odb flow/detailed_placement.tcl flow/spare_sites.tcl flow/settings.tcl $(RESPIN_SETTINGS) $(LEVEL_SETTINGS)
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
	python3 scripts/check_layout_targets.py --def $(FLOW)/place_detail.def $(SETTINGS_ARGS) --limits $(MODES_LIMITS)

# Each bad input must fail the check
test-check-targets: $(FLOW)/place_detail.odb
	! python3 scripts/check_layout_targets.py --def tests/cases/layout_targets/west_stream_pin.def --settings flow/settings.tcl \
		> $(FLOW)/logs/bad_def.log 2>&1
	grep -q 'sig_data\[0\] is on the west edge' $(FLOW)/logs/bad_def.log
	! python3 scripts/check_layout_targets.py --def $(FLOW)/place_detail.def --settings flow/settings.tcl \
		--settings tests/cases/layout_targets/raw_banks_r0.tcl > $(FLOW)/logs/bad_settings.log 2>&1
	grep -q 'u_raw0 is R0' $(FLOW)/logs/bad_settings.log
	@echo "bad inputs rejected"

# CLOCK FIGURES
# Register arrival spread, insertion delay and levels of each clock, and the SRAM clock offset, from a routed layout
# and its extraction at every mode and corner, one session each. CLOCK_LAYOUT may name another flow folder
CLOCK_LAYOUT ?= $(FLOW)
CLOCK_DB ?= $(CLOCK_LAYOUT)/final/saltation.odb
CLOCK_PARASITICS ?= $(CLOCK_LAYOUT)/parasitics/final
CLOCK_NAME ?= $(CLOCK_DB)
CLOCK_DIR := $(CHECK_ROOT)/clock_figures
CLOCK_SESSIONS := func_slow func_typ func_fast shift_slow shift_typ shift_fast
clock_session = CLOCK_MODE=$(firstword $(subst _, ,$(1))) CLOCK_CORNER=$(lastword $(subst _, ,$(1))) CLOCK_DB=$(CLOCK_DB) \
	CLOCK_PARASITICS=$(2) CLOCK_FIGURES=$(3).txt $(call layout,scripts/clock_figures.tcl,$(3).log)

.PHONY: clock-figures test-clock-figures

clock-figures:
	rm -rf $(CLOCK_DIR)
	mkdir -p $(CLOCK_DIR)
	$(foreach session,$(CLOCK_SESSIONS),$(call clock_session,$(session),$(CLOCK_PARASITICS),$(CLOCK_DIR)/$(session)); )
	python3 scripts/clock_figures.py $(SETTINGS_ARGS) --layout "$(CLOCK_NAME)" --table $(CLOCK_DIR)/clock_figures.txt \
		$(CLOCK_SESSIONS:%=$(CLOCK_DIR)/%.txt)

# The same figures on sign-off's extraction, on which the targets are judged. OpenROAD reads sign-off's copy of the
# layout, whose names match its extraction
CLOCK_SIGNOFF_OUT ?= $(SIGNOFF_OUT)
CLOCK_SIGNOFF_SPEF := slow:slow_1p08V_125C nominal:typ_1p20V_25C fast:fast_1p32V_m40C
CLOCK_SIGNOFF_DIR := $(CHECK_ROOT)/clock_figures_signoff
clock_session_signoff = CLOCK_MODE=$(firstword $(subst _, ,$(1))) CLOCK_CORNER=$(lastword $(subst _, ,$(1))) \
	CLOCK_DB=$(CLOCK_SIGNOFF_OUT)/layout/final.odb CLOCK_PARASITICS=$(CLOCK_SIGNOFF_DIR)/signoff CLOCK_FIGURES=$(2).txt \
	openroad -no_splash -threads 4 -exit scripts/clock_figures.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

.PHONY: clock-figures-signoff
clock-figures-signoff:
	rm -rf $(CLOCK_SIGNOFF_DIR)
	mkdir -p $(CLOCK_SIGNOFF_DIR)
	for pair in $(CLOCK_SIGNOFF_SPEF); do \
		spef=$(CLOCK_SIGNOFF_OUT)/parasitics/$${pair#*:}.spef; \
		test -s $$spef || { echo "CLOCK FIGURES FAIL: no sign-off extraction $$spef"; exit 1; }; \
		ln -s $(abspath $(CLOCK_SIGNOFF_OUT))/parasitics/$${pair#*:}.spef $(CLOCK_SIGNOFF_DIR)/signoff.$${pair%%:*}.spef || exit 1; \
	done
	$(foreach session,$(CLOCK_SESSIONS),$(call clock_session_signoff,$(session),$(CLOCK_SIGNOFF_DIR)/$(session)); )
	python3 scripts/clock_figures.py $(SETTINGS_ARGS) --layout "$(CLOCK_NAME) on sign-off's extraction" \
		--table $(CLOCK_SIGNOFF_DIR)/clock_figures.txt $(CLOCK_SESSIONS:%=$(CLOCK_SIGNOFF_DIR)/%.txt)

# Figures over the targets, a tree deeper than the level's target, a late register mean, a session cut short and a missing extraction must
# each fail, and figures within the targets must pass
CLOCK_CASES := tests/cases/clock_figures
# Apart from the figures' folder, which clock-figures empties and a parallel make may run beside this test
CLOCK_CASES_DIR := $(CHECK_ROOT)/clock_figures_cases
test-clock-figures:
	mkdir -p $(CLOCK_CASES_DIR)
	! python3 scripts/clock_figures.py $(SETTINGS_ARGS) --layout $(CLOCK_CASES)/wide_spread.txt --table $(CLOCK_CASES_DIR)/wide.txt \
		$(CLOCK_CASES)/wide_spread.txt > $(CLOCK_CASES_DIR)/wide.log
	grep -q 'func slow: clk register spread 0.400 ns, over 0.30 ns' $(CLOCK_CASES_DIR)/wide.log
	grep -q 'u_ref0/u_macro/A_CLK 0.550 ns ahead of the clk register mean, under 0.63 ns' $(CLOCK_CASES_DIR)/wide.log
	grep -q 'shift slow: no figures' $(CLOCK_CASES_DIR)/wide.log
	! python3 scripts/clock_figures.py $(SETTINGS_ARGS) --layout $(CLOCK_CASES)/cut_short.txt --table $(CLOCK_CASES_DIR)/cut.txt \
		$(CLOCK_CASES)/narrow_func.txt $(CLOCK_CASES)/cut_short.txt > $(CLOCK_CASES_DIR)/cut.log
	grep -q 'cut_short.txt ends before its last line' $(CLOCK_CASES_DIR)/cut.log
	! ( $(call clock_session,func_slow,$(CLOCK_CASES_DIR)/missing,$(CLOCK_CASES_DIR)/missing) )
	grep -q 'cannot read $(CLOCK_CASES_DIR)/missing.slow.spef' $(CLOCK_CASES_DIR)/missing.log
	! python3 scripts/clock_figures.py $(SETTINGS_ARGS) --layout $(CLOCK_CASES)/narrow_func.txt --table $(CLOCK_CASES_DIR)/deep.txt \
		$(CLOCK_CASES)/narrow_func.txt $(CLOCK_CASES)/narrow_shift.txt > $(CLOCK_CASES_DIR)/deep.log
	grep -q 'func slow: clk register levels up to 11, over 10' $(CLOCK_CASES_DIR)/deep.log
	! python3 scripts/clock_figures.py $(SETTINGS_ARGS) --settings $(CLOCK_CASES)/levels_11.tcl --layout $(CLOCK_CASES)/late_insertion.txt \
		--table $(CLOCK_CASES_DIR)/late.txt $(CLOCK_CASES)/late_insertion.txt $(CLOCK_CASES)/narrow_shift.txt > $(CLOCK_CASES_DIR)/late.log
	grep -q 'func slow: clk register mean insertion 1.888 ns, over 1.80 ns' $(CLOCK_CASES_DIR)/late.log
	python3 scripts/clock_figures.py $(SETTINGS_ARGS) --settings $(CLOCK_CASES)/levels_11.tcl --layout $(CLOCK_CASES)/narrow_func.txt \
		--table $(CLOCK_CASES_DIR)/narrow.txt $(CLOCK_CASES)/narrow_func.txt $(CLOCK_CASES)/narrow_shift.txt > $(CLOCK_CASES_DIR)/narrow.log
	@echo "clock figures fail on the bad inputs and pass within the targets, as they must"

# CELL CLASSES
# The placed cells of a layout by the step that made them, against the synthesized netlist
CELL_DB ?= $(FLOW)/final/saltation.odb
CELL_NETLIST ?= $(NETLIST)
CELL_NAME ?= $(CELL_DB)
CELL_DIR := $(CHECK_ROOT)/cell_classes
# The transition limit's own class comes from the buffer causes of the same layout, and stays outside the cap
CELL_TRANSITION_TABLE ?= $(CHECK_ROOT)/buffer_causes/buffer_causes.txt
CELL_CAP ?= 38000
# $(call cell_classes,LAYOUT,NETLIST,OUT[,TRANSITION_TABLE])
cell_classes = CELL_DB=$(1) CELL_NETLIST="$(2)" CELL_NAME="$(CELL_NAME)" CELL_TABLE=$(3).txt \
	CELL_TRANSITION_TABLE=$(or $(4),$(CELL_TRANSITION_TABLE)) CELL_CAP=$(CELL_CAP) \
	$(call layout,scripts/cell_classes.tcl,$(3).log)

.PHONY: cell-classes test-cell-classes

cell-classes: $(CELL_TRANSITION_TABLE)
	mkdir -p $(CELL_DIR)
	$(call cell_classes,$(CELL_DB),$(CELL_NETLIST),$(CELL_DIR)/cell_classes)
	cat $(CELL_DIR)/cell_classes.txt

# A layout with a cell that no step names, a missing netlist, a buffer cause table that is missing, cut or of
# another layout, a layout that is cut short, and one whose functional ties are split apart or removed must each fail
test-cell-classes: $(CELL_TRANSITION_TABLE)
	rm -rf $(CELL_DIR)/cases
	mkdir -p $(CELL_DIR)/cases
	CELL_DB=$(CELL_DB) STRAY_DB=$(CELL_DIR)/cases/stray_cell.odb \
		$(call layout,tests/cases/cell_classes/stray_cell.tcl,$(CELL_DIR)/cases/stray_cell_db.log)
	! ( $(call cell_classes,$(CELL_DIR)/cases/stray_cell.odb,$(CELL_NETLIST),$(CELL_DIR)/cases/stray_cell) )
	grep -q 'unclassified: stray_cell (sg13g2_buf_1)' $(CELL_DIR)/cases/stray_cell.txt
	! ( $(call cell_classes,$(CELL_DB),$(CELL_DIR)/cases/missing.v,$(CELL_DIR)/cases/missing) )
	grep -q 'cannot read $(CELL_DIR)/cases/missing.v' $(CELL_DIR)/cases/missing.log
	! ( $(call cell_classes,$(CELL_DB),$(CELL_NETLIST),$(CELL_DIR)/cases/no_table,$(CELL_DIR)/cases/no_table.txt) )
	grep -q 'cannot read $(CELL_DIR)/cases/no_table.txt' $(CELL_DIR)/cases/no_table.log
	sed '/^transition limit /,$$d' $(CELL_TRANSITION_TABLE) > $(CELL_DIR)/cases/cut_table.txt
	! ( $(call cell_classes,$(CELL_DB),$(CELL_NETLIST),$(CELL_DIR)/cases/cut_table,$(CELL_DIR)/cases/cut_table.txt) )
	grep -q 'no transition limit line in $(CELL_DIR)/cases/cut_table.txt' $(CELL_DIR)/cases/cut_table.log
	sed '1s| of [^ ]* by cause| of build/other/final/saltation.odb by cause|' $(CELL_TRANSITION_TABLE) > $(CELL_DIR)/cases/other_table.txt
	! ( $(call cell_classes,$(CELL_DB),$(CELL_NETLIST),$(CELL_DIR)/cases/other_table,$(CELL_DIR)/cases/other_table.txt) )
	grep -q 'counts build/other/final/saltation.odb, not $(CELL_DB)' $(CELL_DIR)/cases/other_table.log
	head -c 4096 $(CELL_DB) > $(CELL_DIR)/cases/cut.odb
	! ( $(call cell_classes,$(CELL_DIR)/cases/cut.odb,$(CELL_NETLIST),$(CELL_DIR)/cases/cut) )
	grep -q 'cannot read the layout $(CELL_DIR)/cases/cut.odb' $(CELL_DIR)/cases/cut.log
	CELL_DB=$(CELL_DB) SPLIT_DB=$(CELL_DIR)/cases/split_ties.odb \
		$(call layout,tests/cases/cell_classes/split_ties.tcl,$(CELL_DIR)/cases/split_ties_db.log)
	sed '1s| of [^ ]* by cause| of $(CELL_DIR)/cases/split_ties.odb by cause|' $(CELL_TRANSITION_TABLE) > $(CELL_DIR)/cases/split_ties_table.txt
	! ( $(call cell_classes,$(CELL_DIR)/cases/split_ties.odb,$(CELL_NETLIST),$(CELL_DIR)/cases/split_ties,$(CELL_DIR)/cases/split_ties_table.txt) )
	grep -q '^FAIL: functional tie cells [0-9]*, over the limit of [0-9]*$$' $(CELL_DIR)/cases/split_ties.txt
	grep -q 'the functional tie cells fail their floor' $(CELL_DIR)/cases/split_ties.log
	CELL_DB=$(CELL_DB) NO_TIES_DB=$(CELL_DIR)/cases/no_ties.odb \
		$(call layout,tests/cases/cell_classes/no_ties.tcl,$(CELL_DIR)/cases/no_ties_db.log)
	sed '1s| of [^ ]* by cause| of $(CELL_DIR)/cases/no_ties.odb by cause|' $(CELL_TRANSITION_TABLE) > $(CELL_DIR)/cases/no_ties_table.txt
	! ( $(call cell_classes,$(CELL_DIR)/cases/no_ties.odb,$(CELL_NETLIST),$(CELL_DIR)/cases/no_ties,$(CELL_DIR)/cases/no_ties_table.txt) )
	grep -q '^FAIL: no pins are tied to functional tie cells$$' $(CELL_DIR)/cases/no_ties.txt
	@echo "cell classes fail on a stray cell, a missing netlist, a buffer cause table missing, cut or of another layout, a cut layout and split or missing ties, as they must"

# POWER BY CLASS
# Power of a routed layout by class at the typical corner, from its nominal extraction and the activity of the workload
# simulation that a sign-off run writes. POWER_LAYOUT may name another flow folder, POWER_ACTIVITY another run's file
POWER_LAYOUT ?= $(FLOW)
POWER_DB ?= $(POWER_LAYOUT)/final/saltation.odb
POWER_PARASITICS ?= $(POWER_LAYOUT)/parasitics/final.nominal.spef
POWER_NETLIST ?= $(POWER_LAYOUT)/synth/saltation.v
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_NAME ?= $(POWER_DB)
POWER_DIR := $(CHECK_ROOT)/power_classes
POWER_CASES := tests/cases/power_classes
power_classes = POWER_DB=$(1) POWER_ACTIVITY=$(2) POWER_PARASITICS=$(POWER_PARASITICS) POWER_NETLIST="$(POWER_NETLIST)" \
	POWER_NAME="$(POWER_NAME)" POWER_TABLE=$(3).txt POWER_INSTANCES=$(3).tsv \
	$(call layout,scripts/power_classes.tcl,$(3).log)

.PHONY: power-classes test-power-classes

power-classes:
	mkdir -p $(POWER_DIR)
	$(call power_classes,$(POWER_DB),$(POWER_ACTIVITY),$(POWER_DIR)/power_classes)
	cat $(POWER_DIR)/power_classes.txt

# A missing activity file, another design's activity, the last tenth of the activity cut off and a cell that no step
# names must each fail
test-power-classes:
	rm -rf $(POWER_DIR)/cases
	mkdir -p $(POWER_DIR)/cases
	! ( $(call power_classes,$(POWER_DB),$(POWER_DIR)/cases/missing.tcl,$(POWER_DIR)/cases/missing) )
	grep -q 'cannot read $(POWER_DIR)/cases/missing.tcl' $(POWER_DIR)/cases/missing.log
	! ( $(call power_classes,$(POWER_DB),$(POWER_CASES)/other_design.tcl,$(POWER_DIR)/cases/other_design) )
	grep -q 'activity annotates [0-9.]*% of pins and input ports, under 95%' $(POWER_DIR)/cases/other_design.log
	head -n $$(( $$(wc -l < $(POWER_ACTIVITY)) * 9 / 10 )) $(POWER_ACTIVITY) > $(POWER_DIR)/cases/cut_short.tcl
	! ( $(call power_classes,$(POWER_DB),$(POWER_DIR)/cases/cut_short.tcl,$(POWER_DIR)/cases/cut_short) )
	grep -q 'activity annotates 89.[0-9]*% of pins and input ports, under 95%' $(POWER_DIR)/cases/cut_short.log
	CELL_DB=$(POWER_DB) STRAY_DB=$(POWER_DIR)/cases/stray_cell.odb \
		$(call layout,tests/cases/cell_classes/stray_cell.tcl,$(POWER_DIR)/cases/stray_cell_db.log)
	! ( $(call power_classes,$(POWER_DIR)/cases/stray_cell.odb,$(POWER_ACTIVITY),$(POWER_DIR)/cases/stray_cell) )
	grep -q 'unclassified: stray_cell (sg13g2_buf_1)' $(POWER_DIR)/cases/stray_cell.txt
	@echo "power classes fail on a missing, a foreign and a cut activity file and on a stray cell, as they must"

# POWER MODES
# Power by class in shift mode at the typical corner, with the activity of the scan shift simulation on the layout's
# netlist, and in functional mode at the fast corner, with the workload's, beside the typical functional figure. The
# static drop of each rail is analysed at both in OpenROAD on the DEF, fed at the block's supply pins only
MODES_DIR := $(CHECK_ROOT)/power_modes
MODES_DB := $(POWER_LAYOUT)/final/saltation.odb
MODES_DEF := $(POWER_LAYOUT)/final/saltation.def
MODES_CHAINS := $(POWER_LAYOUT)/scan_chains.txt
MODES_SPEF := $(POWER_LAYOUT)/parasitics/final
MODES_LIMITS ?= signoff/saltation.limits.toml
MODES_SHIFT := $(MODES_DIR)/shift_activity.tcl
MODES_CASES := $(MODES_DIR)/cases
# $(call power_mode,MODE,CORNER,ACTIVITY,EXTRACTION,OUT): the class table of one mode and corner
power_mode = POWER_MODE=$(1) POWER_CORNER=$(2) POWER_DB=$(MODES_DB) POWER_ACTIVITY=$(3) \
	POWER_PARASITICS=$(MODES_SPEF).$(4).spef POWER_NETLIST="$(POWER_NETLIST)" POWER_NAME="$(MODES_DB)" \
	POWER_TABLE=$(5).txt POWER_INSTANCES=$(5).tsv $(call layout,scripts/power_classes.tcl,$(5).log)
# $(call power_drop,MODE,CORNER,ACTIVITY,EXTRACTION,OUT,LIMITS): the drop of both rails at one mode and corner
power_drop = POWER_MODE=$(1) POWER_CORNER=$(2) POWER_DB=$(MODES_DEF) POWER_ACTIVITY=$(3) \
	POWER_PARASITICS=$(MODES_SPEF).$(4).spef POWER_NETLIST="$(POWER_NETLIST)" POWER_NAME="$(MODES_DEF)" \
	POWER_DROP=$(5) POWER_LIMITS=$(6) openroad -threads 4 -no_init -exit scripts/power_drop.tcl > $(5).log 2>&1 \
	|| { tail -5 $(5).log; exit 1; }

.PHONY: power-modes test-power-modes

power-modes: $(MODES_SHIFT)
	$(call power_mode,func,typical,$(POWER_ACTIVITY),nominal,$(MODES_DIR)/func_typical)
	$(call power_mode,shift,typical,$(MODES_SHIFT),nominal,$(MODES_DIR)/shift_typical)
	$(call power_mode,func,fast,$(POWER_ACTIVITY),fast,$(MODES_DIR)/func_fast)
	$(call power_drop,shift,typical,$(MODES_SHIFT),nominal,$(MODES_DIR)/shift_typical_drop,$(MODES_LIMITS))
	$(call power_drop,func,fast,$(POWER_ACTIVITY),fast,$(MODES_DIR)/func_fast_drop,$(MODES_LIMITS))
	python3 scripts/power_modes.py --layout $(MODES_DB) --table $(MODES_DIR)/power_modes.txt \
		--power "func typical=$(MODES_DIR)/func_typical.txt" --power "shift typical=$(MODES_DIR)/shift_typical.txt" \
		--power "func fast=$(MODES_DIR)/func_fast.txt" --drop "shift typical=$(MODES_DIR)/shift_typical_drop.txt" \
		--drop "func fast=$(MODES_DIR)/func_fast_drop.txt"

# The scan shift simulation of the final layout's netlist, built to record its toggles. The netlist is written anew
# on every run but replaces the last one only where it differs, so the layout is read as it is and never rebuilt here
$(MODES_DIR)/stitched.v: modes-netlist
	@cmp -s $(MODES_DIR)/stitched.new.v $@ || cp $(MODES_DIR)/stitched.new.v $@

.PHONY: modes-netlist
modes-netlist:
	mkdir -p $(MODES_DIR)
	test -r $(MODES_DB) || { echo "cannot read $(MODES_DB)"; exit 1; }
	LAYOUT=$(MODES_DB) LAYOUT_NETLIST=$(MODES_DIR)/stitched.new.v \
		$(call layout,tools/layout_netlist.tcl,$(MODES_DIR)/stitched.log)

$(MODES_DIR)/shift/scan_shift: $(MODES_DIR)/stitched.v $(SCAN_DIR)/cells.v $(SCAN_TB)
	$(call scan_build,$(MODES_DIR)/stitched.v,$(MODES_DIR)/shift,$(SCAN_ACTIVITY_BUILD))

$(MODES_DIR)/shift.saif: $(MODES_DIR)/shift/scan_shift $(MODES_CHAINS)
	rm -f $@
	$(call scan_run,$(MODES_DIR)/shift,$(MODES_CHAINS),$(MODES_DIR)/shift_run.log,+activity=$@) \
		|| { rm -f $@; tail -20 $(MODES_DIR)/shift_run.log; exit 1; }
	grep '^every' $(MODES_DIR)/shift_run.log

$(MODES_SHIFT): $(MODES_DIR)/shift.saif scripts/saif_activity.py
	python3 scripts/saif_activity.py --saif $< --scope scan_shift_tb/dut --netlist $(MODES_DIR)/stitched.v --activity $@

# A simulation record cut short, a missing activity file, a shift activity cut in half or with no toggles, and a drop
# limit that the layout breaches must each fail
test-power-modes: $(MODES_SHIFT)
	rm -rf $(MODES_CASES)
	mkdir -p $(MODES_CASES)
	head -c $$(( $$(wc -c < $(MODES_DIR)/shift.saif) / 2 )) $(MODES_DIR)/shift.saif > $(MODES_CASES)/cut.saif
	! python3 scripts/saif_activity.py --saif $(MODES_CASES)/cut.saif --scope scan_shift_tb/dut \
		--netlist $(MODES_DIR)/stitched.v --activity $(MODES_CASES)/cut.tcl > $(MODES_CASES)/cut.log
	grep -q 'cut.saif ends before its last line' $(MODES_CASES)/cut.log
	test ! -e $(MODES_CASES)/cut.tcl
	! ( $(call power_mode,shift,typical,$(MODES_CASES)/missing.tcl,nominal,$(MODES_CASES)/missing) )
	grep -q 'cannot read $(MODES_CASES)/missing.tcl' $(MODES_CASES)/missing.log
	head -n $$(( $$(wc -l < $(MODES_SHIFT)) / 2 )) $(MODES_SHIFT) > $(MODES_CASES)/half.tcl
	! ( $(call power_mode,shift,typical,$(MODES_CASES)/half.tcl,nominal,$(MODES_CASES)/half) )
	grep -q 'activity annotates [0-9.]*% of pins and input ports, under 95%' $(MODES_CASES)/half.log
	sed -E 's/\{[^ ]+ /{0 /' $(MODES_SHIFT) > $(MODES_CASES)/still.tcl
	! ( $(call power_mode,shift,typical,$(MODES_CASES)/still.tcl,nominal,$(MODES_CASES)/still) )
	grep -q '[0-9]* of [0-9]* registers change less than once in four shift cycles' $(MODES_CASES)/still.log
	sed -E 's/^ir_drop_pct = .*/ir_drop_pct = 0.01/' $(MODES_LIMITS) > $(MODES_CASES)/tight.limits.toml
	! ( $(call power_drop,shift,typical,$(MODES_SHIFT),nominal,$(MODES_CASES)/tight,$(MODES_CASES)/tight.limits.toml) )
	grep -q 'VSS drops [0-9.]* mV, [0-9.]*% of 1.20 V, over 0.01%' $(MODES_CASES)/tight.log
	@echo "power modes fail on a cut record, a missing, a cut and a still activity file and a breached drop limit, as they must"

# BUFFER CAUSES
# The repair buffers and inverters of a routed layout by the cause that needs them, at the slow corner, with the
# surplus buffers listed for removal. BUFFER_LAYOUT may name another flow folder
BUFFER_LAYOUT ?= $(FLOW)
BUFFER_DIR := $(CHECK_ROOT)/buffer_causes
buffer_causes = BUFFER_LAYOUT=$(1) BUFFER_TABLE=$(2).txt BUFFER_SURPLUS=$(2).surplus.txt \
	BUFFER_KEPT=$(if $(wildcard $(1)/reports/surplus_buffers.groups.txt),$(1)/reports/surplus_buffers.groups.txt) \
	$(call layout,scripts/buffer_causes.tcl,$(2).log)

.PHONY: buffer-causes test-buffer-causes

buffer-causes:
	mkdir -p $(BUFFER_DIR)
	$(call buffer_causes,$(BUFFER_LAYOUT),$(BUFFER_DIR)/buffer_causes)
	cat $(BUFFER_DIR)/buffer_causes.txt

# The table that cell-classes reads for the transition limit's class, where it is missing or older than the rules
$(BUFFER_DIR)/buffer_causes.txt: scripts/buffer_causes.tcl scripts/buffer_rules.tcl
	mkdir -p $(BUFFER_DIR)
	$(call buffer_causes,$(BUFFER_LAYOUT),$(BUFFER_DIR)/buffer_causes)

# A missing extraction, a buffer that no step names, a repair buffer cut off from its driver, an unread line of the
# stage's verdicts and a slew verdict cut before its figures must each fail. The renamed buffer gets its new name in a
# copy of the extraction too
BUFFER_CASES := $(BUFFER_DIR)/cases
test-buffer-causes:
	rm -rf $(BUFFER_CASES)
	mkdir -p $(BUFFER_CASES)/missing/final $(BUFFER_CASES)/stray/final $(BUFFER_CASES)/stray/parasitics \
		$(BUFFER_CASES)/cut/final $(BUFFER_CASES)/cut/parasitics
	ln -s $(abspath $(BUFFER_LAYOUT))/final/saltation.odb $(BUFFER_CASES)/missing/final/saltation.odb
	! ( $(call buffer_causes,$(BUFFER_CASES)/missing,$(BUFFER_CASES)/missing) )
	grep -q 'cannot read $(BUFFER_CASES)/missing/parasitics/final.slow.spef' $(BUFFER_CASES)/missing.log

	BUFFER_DB=$(BUFFER_LAYOUT)/final/saltation.odb STRAY_DB=$(BUFFER_CASES)/stray/final/saltation.odb \
		STRAY_OLD_NAME=$(BUFFER_CASES)/stray/old_name.txt \
		$(call layout,tests/cases/buffer_causes/stray_buffer.tcl,$(BUFFER_CASES)/stray_db.log)
	sed -E "s/^(\*[0-9]+) $$(cat $(BUFFER_CASES)/stray/old_name.txt)$$/\1 stray_buffer/" \
		$(BUFFER_LAYOUT)/parasitics/final.slow.spef > $(BUFFER_CASES)/stray/parasitics/final.slow.spef
	! ( $(call buffer_causes,$(BUFFER_CASES)/stray,$(BUFFER_CASES)/stray) )
	grep -q 'unclassified: stray_buffer (sg13g2_buf_' $(BUFFER_CASES)/stray.txt

	BUFFER_DB=$(BUFFER_LAYOUT)/final/saltation.odb CUT_DB=$(BUFFER_CASES)/cut/final/saltation.odb \
		$(call layout,tests/cases/buffer_causes/cut_buffer.tcl,$(BUFFER_CASES)/cut_db.log)
	ln -s $(abspath $(BUFFER_LAYOUT))/parasitics/final.slow.spef $(BUFFER_CASES)/cut/parasitics/final.slow.spef
	! ( $(call buffer_causes,$(BUFFER_CASES)/cut,$(BUFFER_CASES)/cut) )
	grep -q "$$(sed -n 's/^CUT //p' $(BUFFER_CASES)/cut_db.log) has no input net" $(BUFFER_CASES)/cut.log
	test ! -e $(BUFFER_CASES)/cut.surplus.txt

	printf 'kept for no reason\n' > $(BUFFER_CASES)/bad_kept.txt
	! ( BUFFER_LAYOUT=$(BUFFER_LAYOUT) BUFFER_TABLE=$(BUFFER_CASES)/bad_kept.txt.table BUFFER_SURPLUS=$(BUFFER_CASES)/bad_kept.surplus.txt \
		BUFFER_KEPT=$(BUFFER_CASES)/bad_kept.txt $(call layout,scripts/buffer_causes.tcl,$(BUFFER_CASES)/bad_kept.log) )
	grep -q 'unread line in $(BUFFER_CASES)/bad_kept.txt' $(BUFFER_CASES)/bad_kept.log
	grep -m 1 '^slew ' $(BUFFER_LAYOUT)/reports/surplus_buffers.groups.txt | sed 's/, setup .*//' > $(BUFFER_CASES)/cut_kept.txt
	! ( BUFFER_LAYOUT=$(BUFFER_LAYOUT) BUFFER_TABLE=$(BUFFER_CASES)/cut_kept.txt.table BUFFER_SURPLUS=$(BUFFER_CASES)/cut_kept.surplus.txt \
		BUFFER_KEPT=$(BUFFER_CASES)/cut_kept.txt $(call layout,scripts/buffer_causes.tcl,$(BUFFER_CASES)/cut_kept.log) )
	grep -q 'no slew figures in $(BUFFER_CASES)/cut_kept.txt' $(BUFFER_CASES)/cut_kept.log
	@echo "buffer causes fail on a missing extraction, a stray buffer, a cut-off repair buffer, an unread line of the stage's verdicts and a cut slew verdict, as they must"

# SURPLUS BUFFERS
# The stage must fail on a missing database, a buffer that no step names and a repair buffer cut off from its driver
SURPLUS_CASES := $(CHECK_ROOT)/surplus_cases

.PHONY: test-surplus-buffers

test-surplus-buffers: $(FLOW)/route_global.odb
	rm -rf $(SURPLUS_CASES)
	mkdir -p $(SURPLUS_CASES)/missing $(SURPLUS_CASES)/stray $(SURPLUS_CASES)/cut
	! ( FLOW_DIR=$(SURPLUS_CASES)/missing $(call layout,flow/surplus_buffers.tcl,$(SURPLUS_CASES)/missing.log) )
	grep -q '$(SURPLUS_CASES)/missing/route_global.odb does not exist' $(SURPLUS_CASES)/missing.log
	BUFFER_DB=$(FLOW)/route_global.odb STRAY_DB=$(SURPLUS_CASES)/stray/route_global.odb \
		STRAY_OLD_NAME=$(SURPLUS_CASES)/stray/old_name.txt \
		$(call layout,tests/cases/buffer_causes/stray_buffer.tcl,$(SURPLUS_CASES)/stray_db.log)
	! ( FLOW_DIR=$(SURPLUS_CASES)/stray $(call layout,flow/surplus_buffers.tcl,$(SURPLUS_CASES)/stray.log) )
	grep -q '1 buffers and inverters have no cause' $(SURPLUS_CASES)/stray.log
	test ! -e $(SURPLUS_CASES)/stray/surplus_buffers.odb
	BUFFER_DB=$(FLOW)/route_global.odb CUT_DB=$(SURPLUS_CASES)/cut/route_global.odb \
		$(call layout,tests/cases/buffer_causes/cut_buffer.tcl,$(SURPLUS_CASES)/cut_db.log)
	! ( FLOW_DIR=$(SURPLUS_CASES)/cut $(call layout,flow/surplus_buffers.tcl,$(SURPLUS_CASES)/cut.log) )
	grep -q "$$(sed -n 's/^CUT //p' $(SURPLUS_CASES)/cut_db.log) has no input net" $(SURPLUS_CASES)/cut.log
	test ! -e $(SURPLUS_CASES)/cut/surplus_buffers.odb
	@echo "the surplus stage fails on a missing database, a stray buffer and a cut-off repair buffer, as it must"

# PORT PATHS
# The routed wire along the path from each stream, AHB-Lite and reset port to its first register, through at most one
# port buffer, against the limits in the settings. The same run counts the routed nets that detour, by cause, and
# names the worst signal slew at the slow corner. PORT_LAYOUT may name another flow folder, PORT_SETTINGS another file
# to read the limits from
PORT_LAYOUT ?= $(FLOW)
PORT_SETTINGS ?=
PORT_DIR := $(CHECK_ROOT)/port_paths
# $(call port_paths,LAYOUT_FOLDER,OUTPUT[,LIMITS_FILE])
port_paths = PORT_LAYOUT=$(1) PORT_TABLE=$(2).txt PORT_SETTINGS=$(or $(3),$(PORT_SETTINGS)) \
	$(call layout,scripts/port_paths.tcl,$(2).log)

.PHONY: port-paths test-port-paths

port-paths:
	mkdir -p $(PORT_DIR)
	( $(call port_paths,$(PORT_LAYOUT),$(PORT_DIR)/port_paths) ); status=$$?; \
		test ! -e $(PORT_DIR)/port_paths.txt || cat $(PORT_DIR)/port_paths.txt; exit $$status

# A missing database, settings without the limits, a limit whose pattern matches no port, a port register moved
# 400 um, a second buffer on a port path and a port path without its wire must each fail, and a branch of 400 um on
# an output register's net must leave its port's path wire as it was. Unless named, the cases take input and output
# stream ports that pass on the layout they are made from. With PORT_BASE_PASSES=1 that layout must pass and each bad
# copy must fail on its one port alone
PORT_CASES := $(PORT_DIR)/cases
PORT_CASE_SCRIPTS := tests/cases/port_paths
PORT_BASE_PASSES ?=
PORT_MOVED ?=
PORT_BUFFERED ?=
PORT_UNROUTED ?=
PORT_BRANCHED ?=
port_case_db = PORT_DB=$(PORT_LAYOUT)/final/saltation.odb $(call layout,$(PORT_CASE_SCRIPTS)/$(1).tcl,$(PORT_CASES)/$(1)_db.log)
port_one_failure = test -z "$(PORT_BASE_PASSES)" || grep -q ' 1 of [0-9]* ports fail' $(PORT_CASES)/$(1).log
# $(call port_pick,NAME,LINE): the port named, else the one on that line of the passing ports
port_pick = $(or $(1),$$(sed -n $(2)p $(PORT_CASES)/passing.txt))
port_passing = awk '$$2 == "stream" && $$3 == "$(1)" && $$4 != "none" && $$6 == "register" && $$NF == "pass" \
	{ print $$1 }' $(PORT_CASES)/base.ports.txt | head -$(2)

test-port-paths:
	rm -rf $(PORT_CASES)
	mkdir -p $(foreach case,moved buffered unrouted branched,$(PORT_CASES)/$(case)/final $(PORT_CASES)/$(case)/parasitics)
	! ( $(call port_paths,$(PORT_CASES)/missing,$(PORT_CASES)/missing) )
	grep -q 'cannot read $(PORT_CASES)/missing/final/saltation.odb' $(PORT_CASES)/missing.log
	printf 'source flow/settings.tcl\nunset -nocomplain port_wire_limit port_wire_limits\n' > $(PORT_CASES)/no_limits.tcl
	! ( $(call port_paths,$(PORT_LAYOUT),$(PORT_CASES)/no_limits,$(PORT_CASES)/no_limits.tcl) )
	grep -q '$(PORT_CASES)/no_limits.tcl sets no port_wire_limit' $(PORT_CASES)/no_limits.log
	printf 'source flow/settings.tcl\nlappend port_wire_limits no_port_* 50.0\n' > $(PORT_CASES)/stray_limit.tcl
	! ( $(call port_paths,$(PORT_LAYOUT),$(PORT_CASES)/stray_limit,$(PORT_CASES)/stray_limit.tcl) )
	grep -qF 'pattern no_port_* in $(PORT_CASES)/stray_limit.tcl matches no checked port' $(PORT_CASES)/stray_limit.log

	( $(call port_paths,$(PORT_LAYOUT),$(PORT_CASES)/base) ) > /dev/null || true
	grep -qE '^PORT PATHS PASS|ports fail their path limits' $(PORT_CASES)/base.log
	test -z "$(PORT_BASE_PASSES)" || grep -q '^PORT PATHS PASS' $(PORT_CASES)/base.log
	$(call port_passing,in,3) > $(PORT_CASES)/passing.txt
	$(call port_passing,out,1) >> $(PORT_CASES)/passing.txt
	test $$(wc -l < $(PORT_CASES)/passing.txt) = 4 || test -n "$(PORT_MOVED)" -a -n "$(PORT_BUFFERED)" -a \
		-n "$(PORT_UNROUTED)" -a -n "$(PORT_BRANCHED)" || { echo "name the ports of the cases"; exit 1; }

	PORT_MOVED="$(call port_pick,$(PORT_MOVED),1)" MOVED_DB=$(PORT_CASES)/moved/final/saltation.odb \
		$(call port_case_db,moved_register)
	ln -s $(abspath $(PORT_LAYOUT))/parasitics/final.slow.spef $(PORT_CASES)/moved/parasitics/final.slow.spef
	! ( $(call port_paths,$(PORT_CASES)/moved,$(PORT_CASES)/moved) )
	! grep -qF "FAIL $(call port_pick,$(PORT_MOVED),1): distance" $(PORT_CASES)/base.txt
	grep -qF "FAIL $(call port_pick,$(PORT_MOVED),1): distance" $(PORT_CASES)/moved.txt
	grep -q 'ports fail their path limits' $(PORT_CASES)/moved.log
	$(call port_one_failure,moved)

	PORT_BUFFERED="$(call port_pick,$(PORT_BUFFERED),2)" BUFFERED_DB=$(PORT_CASES)/buffered/final/saltation.odb \
		PORT_SPEF=$(PORT_LAYOUT)/parasitics/final.slow.spef BUFFERED_SPEF=$(PORT_CASES)/buffered/parasitics/final.slow.spef \
		$(call port_case_db,second_buffer)
	! ( $(call port_paths,$(PORT_CASES)/buffered,$(PORT_CASES)/buffered) )
	! grep -qF "FAIL $(call port_pick,$(PORT_BUFFERED),2): two buffers" $(PORT_CASES)/base.txt
	grep -qF "FAIL $(call port_pick,$(PORT_BUFFERED),2): two buffers" $(PORT_CASES)/buffered.txt
	grep -q 'ports fail their path limits' $(PORT_CASES)/buffered.log
	$(call port_one_failure,buffered)

	PORT_UNROUTED="$(call port_pick,$(PORT_UNROUTED),3)" UNROUTED_DB=$(PORT_CASES)/unrouted/final/saltation.odb \
		$(call port_case_db,unrouted_net)
	ln -s $(abspath $(PORT_LAYOUT))/parasitics/final.slow.spef $(PORT_CASES)/unrouted/parasitics/final.slow.spef
	! ( $(call port_paths,$(PORT_CASES)/unrouted,$(PORT_CASES)/unrouted) )
	grep -q "net $$(sed -n 's/^UNROUTED //p' $(PORT_CASES)/unrouted_net_db.log) has no routed wire" $(PORT_CASES)/unrouted.log

	PORT_BRANCHED="$(call port_pick,$(PORT_BRANCHED),4)" BRANCHED_DB=$(PORT_CASES)/branched/final/saltation.odb \
		$(call port_case_db,far_branch)
	ln -s $(abspath $(PORT_LAYOUT))/parasitics/final.slow.spef $(PORT_CASES)/branched/parasitics/final.slow.spef
	( $(call port_paths,$(PORT_CASES)/branched,$(PORT_CASES)/branched) ) > /dev/null || true
	test "$$(grep 'ports checked' $(PORT_CASES)/base.txt)" = "$$(grep 'ports checked' $(PORT_CASES)/branched.txt)"
	awk -v port="$(call port_pick,$(PORT_BRANCHED),4)" '$$1 == port { path[++rows] = $$(NF-5); nets[rows] = $$(NF-4); \
		verdict[rows] = $$NF } END { exit !(rows == 2 && path[1] == path[2] && nets[2] - nets[1] >= 399 && \
		verdict[2] == "pass") }' $(PORT_CASES)/base.ports.txt $(PORT_CASES)/branched.ports.txt
	@echo "port paths fail on a missing database, missing limits, a stray limit pattern, a moved register, a second buffer" \
		"and an unrouted net, as they must, and measure a port's path apart from a far branch of its net"

# EARLY SIGN-OFF
# Constraints and taps on the placed layout. The best verdict of such a run is SIGNOFF PARTIAL
CI_DIR := $(CHECK_ROOT)/ci
SIGNOFF_TOML ?= signoff/saltation.toml
EARLY_OUT ?= build/signoff/ci_early
signoff_run = signoff run $(SIGNOFF_TOML) $(1) > $(2) 2>&1; status=$$?; cat $(2); \
	[ $$status = 0 ] && ! grep -q '^SIGNOFF FAIL' $(2)

.PHONY: early ci

early: $(FLOW)/place_detail.odb
	@mkdir -p $(CI_DIR)
	@$(call signoff_run,--early $(FLOW)/place_detail.def --out $(EARLY_OUT),$(CI_DIR)/early.log)

# CONTINUOUS INTEGRATION
# Every step runs, also after one has failed, and the last line counts them
CI_FUNCTION := --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
CI_STEPS := function ci-flow equivalence early four-state scan-shift test-eco-count revc-ci grade-ci ref1k-bench ref1k-ci \
	compact-ci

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

# CLOCK TREE, ROUTING AND FINISH
# One big run at a time, on 8 threads
ROUTE_STAGES := $(FLOW)/cts.odb $(FLOW)/cts_repair.odb $(FLOW)/route_global.odb $(FLOW)/surplus_buffers.odb $(FLOW)/route_detail.odb \
	$(FLOW)/antenna.odb $(FLOW)/final/saltation.odb $(FLOW)/reports/final.summary.txt
$(ROUTE_STAGES): LAYOUT_THREADS := 8
STAGE_SCRIPTS := flow/settings.tcl $(RESPIN_SETTINGS) $(LEVEL_SETTINGS) flow/corners.tcl flow/stage_reports.tcl flow/timing.tcl $(CONSTRAINTS) $(LAYOUT_OPTIONS)
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CELL_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach master,$(SRAM_MASTERS),$(SRAM_KIT)/lef/$(master).lef)
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach master,$(SRAM_MASTERS),$(SRAM_KIT)/gds/$(master).gds)

.PHONY: cts route final gds flow-signoff

cts: $(FLOW)/cts_repair.odb

route: $(FLOW)/antenna.odb $(FLOW)/reports/congestion.png

final: $(FLOW)/reports/final.summary.txt $(FLOW)/reports/route.png $(FLOW)/reports/congestion.png

gds: $(FLOW)/final/saltation.gds

# Everything that sign-off reads from the layout
flow-signoff: final gds views-a
	cat $(FLOW)/reports/*.summary.txt

$(FLOW)/cts.odb: $(FLOW)/place_detail.odb flow/clock_tree.tcl flow/trees.tcl flow/clock_offset.tcl $(STAGE_SCRIPTS)
	$(call layout,flow/clock_tree.tcl,$(FLOW)/logs/cts.log)
	grep '^CLOCK' $(FLOW)/logs/cts.log

$(FLOW)/cts_repair.odb: $(FLOW)/cts.odb flow/clock_tree_repair.tcl flow/clock_offset.tcl $(STAGE_SCRIPTS)
	$(call layout,flow/clock_tree_repair.tcl,$(FLOW)/logs/cts_repair.log)
	grep '^CLOCK' $(FLOW)/logs/cts_repair.log

# The global route writes its DEF and congestion report in any case, and its database only where detailed routing may
# start from it
$(FLOW)/route_global.odb: $(FLOW)/cts_repair.odb flow/global_route.tcl flow/trees.tcl flow/clock_offset.tcl \
		flow/spare_keepout.tcl flow/spare_sites.tcl $(STAGE_SCRIPTS)
	$(call layout,flow/global_route.tcl,$(FLOW)/logs/route_global.log)

# The repair buffers and inverters that no cause needs go before detailed routing
$(FLOW)/surplus_buffers.odb: $(FLOW)/route_global.odb flow/surplus_buffers.tcl scripts/buffer_rules.tcl flow/clock_offset.tcl \
		$(STAGE_SCRIPTS)
	$(call layout,flow/surplus_buffers.tcl,$(FLOW)/logs/surplus_buffers.log)
	grep '^SURPLUS' $(FLOW)/logs/surplus_buffers.log

$(FLOW)/route_detail.odb: $(FLOW)/surplus_buffers.odb flow/detailed_route.tcl flow/limit_eco.tcl flow/clock_offset.tcl flow/trees.tcl \
		flow/spare_keepout.tcl flow/spare_sites.tcl \
		$(STAGE_SCRIPTS)
	$(call layout,flow/detailed_route.tcl,$(FLOW)/logs/route_detail.log)

$(FLOW)/antenna.odb: $(FLOW)/route_detail.odb flow/antennas.tcl flow/clock_slew.tcl $(STAGE_SCRIPTS)
	$(call layout,flow/antennas.tcl,$(FLOW)/logs/antenna.log)

$(FLOW)/final/saltation.odb: $(FLOW)/antenna.odb flow/fill.tcl $(STAGE_SCRIPTS)
	$(call layout,flow/fill.tcl,$(FLOW)/logs/fill.log)

$(FLOW)/reports/final.summary.txt: $(FLOW)/final/saltation.odb flow/final_reports.tcl flow/clock_offset.tcl $(STAGE_SCRIPTS)
	$(call layout,flow/final_reports.tcl,$(FLOW)/logs/final_reports.log)
	cat $(FLOW)/reports/final.clocks.txt $@

# REVISION B LEAF SLOTS
# A revision B leaf taken one load over the revision B fanout must fail the final reports, which then write no summary
LEAF_CASES := $(CHECK_ROOT)/leaf_cases

.PHONY: test-leaf-slots

test-leaf-slots: $(FLOW)/reports/final.summary.txt
	rm -rf $(LEAF_CASES)
	mkdir -p $(LEAF_CASES)/crowded/final
	LEAF_DB=$(FLOW)/final/saltation.odb CROWDED_DB=$(LEAF_CASES)/crowded/final/saltation.odb \
		$(call layout,tests/cases/clock_leaves/crowded_leaf.tcl,$(LEAF_CASES)/crowded_db.log)
	! ( FLOW_DIR=$(LEAF_CASES)/crowded $(call layout,flow/final_reports.tcl,$(LEAF_CASES)/crowded.log) )
	grep -q "revision B leaves over [0-9]* loads: $$(sed -n 's/^CROWDED //p' $(LEAF_CASES)/crowded_db.log) ([0-9]* loads)" \
		$(LEAF_CASES)/crowded.log
	test ! -e $(LEAF_CASES)/crowded/reports/final.summary.txt
	@echo "the final reports fail on a revision B leaf over the revision B fanout, as they must"

# PICTURES
$(FLOW)/reports/route.png: $(FLOW)/final/saltation.odb flow/route_pictures.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/route_pictures.tcl > $(FLOW)/logs/route_picture.log 2>&1

$(FLOW)/reports/congestion.png: $(FLOW)/route_global.odb flow/congestion_picture.py
	klayout -b -r flow/congestion_picture.py -rd def_file=$(FLOW)/route_global.def \
		-rd report=$(FLOW)/reports/route_global.congestion.rpt -rd png=$@ -rd "lef_files=$(CELL_LEFS)" \
		> $(FLOW)/logs/congestion_picture.log 2>&1

# GDS
# Either revision's layout folder, by its final database
%/final/saltation.gds: %/final/saltation.odb flow/gds_merge.py
	mkdir -p $*/logs
	klayout -b -r flow/gds_merge.py -rd def_file=$*/final/saltation.def -rd gds_file=$@ -rd map_file=$(PLATFORM)/sg13g2.map \
		-rd "lef_files=$(PLATFORM)/lef/sg13g2_tech.lef $(CELL_LEFS)" -rd "cell_files=$(CELL_GDS)" > $*/logs/gds.log 2>&1 \
		|| { tail -20 $*/logs/gds.log; exit 1; }
	tail -1 $*/logs/gds.log

# HAND-OFF VIEWS
# Each revision's views go into the views folder beside its final one. Revision B's layout comes from its ECO stage
REVB_FLOW ?= build/eco
VIEW_CORNERS := slow typical fast
VIEW_FILES := saltation.gds saltation.lef saltation.v saltation_powered.v saltation_func.sdc saltation_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),saltation_$(corner).lib saltation_$(corner).spef)
VIEW_SCRIPTS := flow/views.tcl $(STAGE_SCRIPTS)
# $(call write_view,VIEW,LAYOUT_FOLDER)
write_view = mkdir -p $(2)/logs; VIEW=$(1) FLOW_DIR=$(2) $(call layout,flow/views.tcl,$(2)/logs/views_$(1).log)
check_views = python3 scripts/check_views.py --views $(1)/views --def $(1)/final/saltation.def $(SETTINGS_ARGS) \
	> $(1)/logs/check_views.log 2>&1; status=$$?; cat $(1)/logs/check_views.log; exit $$status

.PHONY: views views-a views-b test-check-views
# Revision B's GDS is reached only through these patterns, and make would delete it as an intermediate file
.PRECIOUS: %/final/saltation.gds

views: views-a views-b views-compact

views-a: $(VIEW_FILES:%=$(FLOW)/views/%)
	@$(call check_views,$(FLOW))

views-b: $(VIEW_FILES:%=$(REVB_FLOW)/views/%)
	@$(call check_views,$(REVB_FLOW))

# Each bad copy of revision A's views must fail the check: supply pins along the whole stripes, a fast model
# written from the slow corner, and an abstract without its Metal5 obstruction
BAD_VIEWS := $(FLOW)/bad_views
# $(call bad_view,FILE,COMMAND THAT WRITES ITS BAD COPY,CASE,MESSAGE)
bad_view = rm -rf $(BAD_VIEWS)/$(3); mkdir -p $(BAD_VIEWS)/$(3); \
	for name in $(VIEW_FILES); do ln -s $(abspath $(FLOW)/views)/$$name $(BAD_VIEWS)/$(3)/$$name; done; \
	rm $(BAD_VIEWS)/$(3)/$(1); $(2) > $(BAD_VIEWS)/$(3)/$(1); \
	! python3 scripts/check_views.py --views $(BAD_VIEWS)/$(3) --def $(FLOW)/final/saltation.def \
		--settings flow/settings.tcl > $(BAD_VIEWS)/$(3).log 2>&1; \
	grep -q '$(4)' $(BAD_VIEWS)/$(3).log

test-check-views: views-a
	$(call bad_view,saltation.lef,awk '/^  PIN VDD/ { supply = 1 } /^  END VDD/ { supply = 0 } \
		supply && $$1 == "RECT" { $$3 = 0; $$5 = 1636 } { print }' $(FLOW)/views/saltation.lef,stripes,VDD has [0-9]* of [0-9]* shapes off)
	$(call bad_view,saltation_fast.lib,sed 's/saltation_slow/saltation_fast/' $(FLOW)/views/saltation_slow.lib,slow_as_fast,not in that order)
	$(call bad_view,saltation.lef,awk '/^  OBS/ { obstruction = 1 } obstruction && /^    LAYER Metal5 ;/ { skip = 2 } \
		skip { skip--; next } { print }' $(FLOW)/views/saltation.lef,no_metal5,Metal5 is not obstructed)
	@echo "bad views rejected"

%/views/saltation.gds: %/final/saltation.gds
	mkdir -p $(@D)
	cp $< $@

# Each corner's timing model and parasitics in a session of its own
%/views/saltation_slow.lib %/views/saltation_slow.spef: %/final/saltation.odb $(VIEW_SCRIPTS)
	$(call write_view,slow,$*)

%/views/saltation_typical.lib %/views/saltation_typical.spef: %/final/saltation.odb $(VIEW_SCRIPTS)
	$(call write_view,typical,$*)

%/views/saltation_fast.lib %/views/saltation_fast.spef: %/final/saltation.odb $(VIEW_SCRIPTS)
	$(call write_view,fast,$*)

%/views/saltation.lef %/views/saltation.v %/views/saltation_powered.v: %/final/saltation.odb $(VIEW_SCRIPTS)
	$(call write_view,abstract,$*)

%/views/saltation_func.sdc: %/views/saltation_slow.spef $(VIEW_SCRIPTS)
	$(call write_view,func,$*)

%/views/saltation_shift.sdc: %/views/saltation_slow.spef $(VIEW_SCRIPTS)
	$(call write_view,shift,$*)

# SIGN-OFF
# The whole level from a clean checkout: the layout, the sign-off command, and the project's own checks of what the
# command does not judge. The command's verdict must be SIGNOFF PASS or SIGNOFF OPEN (every miss listed as pending)
SIGNOFF_JOBS ?= 5
# --record writes each level's main figures to runs/signoff.csv instead of comparing them
SIGNOFF_RECORD ?=
SIGNOFF_OUT := build/signoff/saltation

.PHONY: signoff own-checks

# Revision A's layout comes first, since the changes of revisions B and C start from it; the other levels then sign
# off four at a time, since five side by side ran out of the machine's 47 GB
.PHONY: signoff-a

signoff:
	$(MAKE) --no-print-directory flow-signoff
	$(MAKE) --no-print-directory -j 4 signoff-a revb-signoff revc-signoff grade-signoff ref1k-signoff compact-signoff

signoff-a: flow-signoff
	@mkdir -p $(CI_DIR)
	signoff run signoff/saltation.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) > $(CI_DIR)/signoff.log 2>&1; status=$$?; \
		tail -40 $(CI_DIR)/signoff.log; [ $$status = 0 ] && grep -qE '^SIGNOFF (PASS|OPEN)' $(CI_DIR)/signoff.log
	$(MAKE) --no-print-directory own-checks

own-checks: flow-signoff
	$(MAKE) --no-print-directory four-state-layout scan-shift SCAN_LAYOUT=$(FLOW)/final/saltation.odb
	python3 scripts/check_layout_targets.py --routed --def $(FLOW)/final/saltation.def $(SETTINGS_ARGS) --limits $(MODES_LIMITS)
	$(MAKE) --no-print-directory test-check-views
	cat $(FLOW)/reports/final.clocks.txt
	$(MAKE) --no-print-directory test-leaf-slots
	$(MAKE) --no-print-directory test-cell-classes cell-classes test-clock-figures clock-figures
	$(MAKE) --no-print-directory test-power-classes power-classes
	if grep -q '^port_paths ' signoff/pending; then $(MAKE) --no-print-directory test-port-paths; \
		else $(MAKE) --no-print-directory test-port-paths PORT_BASE_PASSES=1; fi
	$(MAKE) --no-print-directory port-paths || grep -q '^port_paths ' signoff/pending
	$(MAKE) --no-print-directory test-buffer-causes buffer-causes test-surplus-buffers
	$(MAKE) --no-print-directory test-power-modes power-modes
	$(MAKE) --no-print-directory test-abstract-check abstract-check
	$(MAKE) --no-print-directory spare-pool test-spare-pool response-path test-register-nets
	$(MAKE) --no-print-directory clock-figures-signoff || grep -q '^clock_insertion ' signoff/pending

# REVISION B
# The edge-clamp patches are applied to a copy of the RTL and the testbench, and a design file names the copy.
# rtl/ and tb/ stay revision A
REVB := build/revb
REVB_PATCHES := eco/rtl.patch eco/tb.patch
REVB_FUNCTION := --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/revb_function

.PHONY: revb-rtl revb-function

revb-rtl: $(REVB)/design.json

$(REVB)/design.json: design.json $(RTL) $(wildcard tb/*) $(REVB_PATCHES)
	rm -rf $(REVB)/rtl $(REVB)/tb
	mkdir -p $(REVB)
	cp -r rtl tb $(REVB)/
	patch -s -p1 --no-backup-if-mismatch -d $(REVB) < eco/rtl.patch
	patch -s -p1 --no-backup-if-mismatch -d $(REVB) < eco/tb.patch
	sed -e 's|"rtl/|"$(REVB)/rtl/|' -e 's|"tb/|"$(REVB)/tb/|' design.json > $@

revb-function: $(REVB)/design.json
	@mkdir -p $(CI_DIR)
	@signoff run signoff/saltation_revb.toml $(REVB_FUNCTION) > $(CI_DIR)/revb_function.log 2>&1; status=$$?; \
		cat $(CI_DIR)/revb_function.log; [ $$status = 0 ] && ! grep -q '^SIGNOFF FAIL' $(CI_DIR)/revb_function.log

# Each bad input must fail the runs that judge it: revision A's RTL under the revision B bench, and the patched RTL
# with one fault each
REVB_FAULTS := reva:ahb,core_reset,fabric_reset,fullscale,snapshot edges_swapped:fullscale \
	last_edge_short:fullscale clamp_without_snapshot:snapshot

.PHONY: test-revb-bench

test-revb-bench: $(REVB)/design.json
	for entry in $(REVB_FAULTS); do \
		fault=$${entry%%:*}; copy=build/revb_faults/$$fault; \
		rm -rf $$copy; mkdir -p $$copy; cp -r $(REVB)/tb $$copy/; \
		if [ $$fault = reva ]; then cp -r rtl $$copy/; \
		else cp -r $(REVB)/rtl $$copy/ && patch -s -p1 -d $$copy < tests/cases/revb/$$fault.patch || exit 1; fi; \
		sed 's|"$(REVB)/|"'$$copy'/|' $(REVB)/design.json > $$copy/design.json; \
		signoff run signoff/saltation_revb.toml --only bench -j 4 -D revb=$$copy --out build/signoff/revb_$$fault \
			> $$copy/bench.log 2>&1 && { echo "$$fault: the bench passed"; exit 1; }; \
		for run in $$(echo $${entry#*:} | tr , ' '); do \
			grep -q "fail run/test=$$run" $$copy/bench.log || { echo "$$fault: run $$run did not fail"; exit 1; }; \
		done; \
		echo "$$fault: $$(grep -c 'fail run/' $$copy/bench.log) runs fail"; \
	done
	@echo "the revision B bench fails on every bad input, as it must"

# REVISION B LAYOUT
# The ECO stage takes revision A's routed database to the patched RTL and leaves the final layout in build/eco.
# REVA_LAYOUT names revision A's flow folder, build/flow unless a copy is given
REVA_LAYOUT ?= $(FLOW)
ECO := build/eco
ECO_START := $(REVA_LAYOUT)/final/saltation.odb
REVB_NETLIST := build/eco/synth/saltation.v
ECO_NETLIST ?= $(REVB_NETLIST)
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach master,$(SRAM_MASTERS),$(SRAM_KIT)/lib/$(master)_slow_1p08V_125C.lib)
ECO_LEFS := $(CELL_LEFS)

.PHONY: eco eco-count test-eco-count revb-layout

eco: $(ECO)/reports/final.summary.txt eco-count

revb-layout: eco $(ECO)/final/saltation.gds views-b
	cat $(ECO)/reports/patch.txt $(ECO)/reports/*.summary.txt

# Synthesis of the patched RTL, with revision A's script and settings
$(REVB_NETLIST): $(REVB)/design.json $(SYNTHESIS_SCRIPTS) $(CONSTRAINTS)
	mkdir -p $(@D) build/eco/logs
	$(call synthesize,flat,$(@D),build/eco/logs/synth.log,$(sort $(wildcard $(REVB)/rtl/*.v)))

# Revision A's routed database as a netlist, for the comparison
$(ECO)/revision_a.v: $(ECO_START) tools/layout_netlist.tcl
	mkdir -p $(ECO)/logs
	LAYOUT=$(ECO_START) LAYOUT_NETLIST=$@ $(call layout,tools/layout_netlist.tcl,$(ECO)/logs/revision_a.log)

# The patch: new cells and their places, changed pins, dead gates
$(ECO)/patch.tcl: $(ECO)/revision_a.v $(ECO_NETLIST) flow/eco_patch.py
	mkdir -p $(ECO)/reports
	python3 flow/eco_patch.py --layout-netlist $(ECO)/revision_a.v --layout-def $(REVA_LAYOUT)/final/saltation.def \
		--netlist $(ECO_NETLIST) $(ECO_LIBERTY:%=--liberty %) --skip-port 'scan_out*' --patch $@ \
		--report $(ECO)/reports/patch.txt

# The stage writes eco_netlist.odb, eco_place.odb and route_detail.odb; antennas, fill and reports follow as in
# revision A's flow
$(ECO)/route_detail.odb: $(ECO)/patch.tcl $(ECO_START) flow/eco.tcl flow/clock_offset.tcl $(STAGE_SCRIPTS)
	ECO_START=$(ECO_START) FLOW_DIR=$(ECO) $(call layout,flow/eco.tcl,$(ECO)/logs/eco.log)
	grep '^ECO' $(ECO)/logs/eco.log

$(ECO)/antenna.odb: $(ECO)/route_detail.odb flow/antennas.tcl flow/clock_slew.tcl $(STAGE_SCRIPTS)
	FLOW_DIR=$(ECO) $(call layout,flow/antennas.tcl,$(ECO)/logs/antenna.log)

$(ECO)/final/saltation.odb: $(ECO)/antenna.odb flow/fill.tcl $(STAGE_SCRIPTS)
	FLOW_DIR=$(ECO) $(call layout,flow/fill.tcl,$(ECO)/logs/fill.log)

$(ECO)/reports/final.summary.txt: $(ECO)/final/saltation.odb flow/final_reports.tcl flow/clock_offset.tcl $(STAGE_SCRIPTS)
	FLOW_DIR=$(ECO) $(call layout,flow/final_reports.tcl,$(ECO)/logs/final_reports.log)
	cat $(ECO)/reports/final.clocks.txt $@

$(ECO)/final/saltation.gds: $(ECO)/final/saltation.odb flow/gds_merge.py
	klayout -b -r flow/gds_merge.py -rd def_file=$(ECO)/final/saltation.def -rd gds_file=$@ -rd map_file=$(PLATFORM)/sg13g2.map \
		-rd "lef_files=$(PLATFORM)/lef/sg13g2_tech.lef $(CELL_LEFS)" -rd "cell_files=$(CELL_GDS)" > $(ECO)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO)/logs/gds.log; exit 1; }
	tail -1 $(ECO)/logs/gds.log

# CHANGE COUNT
# Cells added, moved and resized against revision A, and the frozen macros, pins, clock tree and grid
eco-count: $(ECO)/final/saltation.odb scripts/eco_count.py
	python3 scripts/eco_count.py --start $(REVA_LAYOUT)/final/saltation.def --final $(ECO)/final/saltation.def \
		$(ECO_LEFS:%=--lef %) --report $(ECO)/reports/change_count.txt

# Each bad layout must fail the count, for the reason that it was made with
ECO_COUNT_CASES := tests/cases/eco_count
ECO_COUNT_FAULTS := too_many:'401 cells added, moved or resized, over 400' macro_moved:'macro u_raw0/u_macro moved' \
	pin_moved:'pin clk changed' clock_cell_moved:'clock tree cell clkbuf_leaf_0_clk moved or changed' \
	grid_changed:'special net VDD changed'

test-eco-count: scripts/eco_count.py
	mkdir -p build/ci
	python3 scripts/eco_count.py --start $(ECO_COUNT_CASES)/start.def --final $(ECO_COUNT_CASES)/start.def \
		$(ECO_LEFS:%=--lef %) > build/ci/eco_count_same.log
	for entry in $(ECO_COUNT_FAULTS); do \
		fault=$${entry%%:*}; \
		! python3 scripts/eco_count.py --start $(ECO_COUNT_CASES)/start.def --final $(ECO_COUNT_CASES)/$$fault.def \
			$(ECO_LEFS:%=--lef %) > build/ci/eco_count_$$fault.log 2>&1 || { echo "$$fault: the count passed"; exit 1; }; \
		grep -q "FAIL $${entry#*:}" build/ci/eco_count_$$fault.log || { echo "$$fault: other reason"; exit 1; }; \
	done
	@echo "the change count fails on every bad layout, as it must"

# REVISION B CHECKS
# The project's own checks on revision B, in folders of their own: equivalence of the final netlist with the patched
# RTL, the scan shift through every chain with the new registers in them, and the four-state check
REVB_CHECKS := $(CHECK_ROOT)/checks_revb
REVB_RTL = $(sort $(wildcard $(REVB)/rtl/*.v))

.PHONY: revb-equivalence revb-scan-shift revb-four-state revb-port-paths revb-own-checks revb-signoff revb-spare-pool revb-clock-figures

revb-equivalence: $(ECO)/final/saltation.odb $(REVB)/design.json
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_DIR=$(REVB_CHECKS)/equivalence EQUIVALENCE_THREADS=4 \
		EQUIVALENCE_LAYOUT=$(ECO)/final/saltation.odb EQUIVALENCE_STAGES=$(ECO)/synth/stages EQUIVALENCE_RTL="$(REVB_RTL)"

revb-scan-shift: $(ECO)/final/saltation.odb
	$(MAKE) --no-print-directory scan-shift CHECKS_DIR=$(REVB_CHECKS) SCAN_LAYOUT=$(ECO)/final/saltation.odb \
		SCAN_CHAINS=$(ECO)/scan_chains.txt

revb-four-state: $(ECO)/final/saltation.odb $(ECO_NETLIST) $(REVB)/design.json
	$(MAKE) --no-print-directory four-state-rtl four-state-netlist four-state-layout CHECKS_DIR=$(REVB_CHECKS) \
		CHECKS_RTL="$(REVB_RTL)" FOUR_STATE_NETLIST=$(ECO_NETLIST) SCAN_LAYOUT=$(ECO)/final/saltation.odb \
		SCAN_CHAINS=$(ECO)/scan_chains.txt

revb-port-paths: $(ECO)/final/saltation.odb
	$(MAKE) --no-print-directory port-paths PORT_LAYOUT=$(ECO) PORT_DIR=build/port_paths_revb \
		|| grep -q '^revb_port_paths ' signoff/pending

# Power by mode and the drop, with the activity of revision B's sign-off run
revb-power-modes: $(ECO)/final/saltation.odb
	$(MAKE) --no-print-directory power-modes POWER_LAYOUT=$(ECO) CHECK_ROOT=$(CHECK_ROOT)/revb \
		POWER_ACTIVITY=$(REVB_SIGNOFF_OUT)/activity/activity.tcl MODES_LIMITS=signoff/saltation_revb.limits.toml \
		POWER_NETLIST="$(ECO_START:%/final/saltation.odb=%/synth/saltation.v) $(ECO_NETLIST)"

revb-abstract-check: views-b
	$(MAKE) --no-print-directory abstract-check ABSTRACT_LEF=$(REVB_FLOW)/views/saltation.lef

revb-own-checks: eco-count revb-equivalence revb-scan-shift revb-four-state revb-port-paths revb-power-modes \
	revb-abstract-check revb-spare-pool revb-clock-figures

revb-clock-figures: $(ECO)/final/saltation.odb
	$(MAKE) --no-print-directory clock-figures-signoff CLOCK_LAYOUT=$(ECO) CHECK_ROOT=$(REVB_CHECKS) \
		CLOCK_SIGNOFF_OUT=$(REVB_SIGNOFF_OUT) || grep -q '^clock_insertion ' signoff/pending

# The placement ECO leaves every spare of revision A as it was
revb-spare-pool: $(ECO)/final/saltation.odb
	$(MAKE) --no-print-directory spare-pool SPARE_LAYOUT=$(REVA_LAYOUT) SPARE_DB=$(ECO)/final/saltation.odb \
		CHECK_ROOT=$(REVB_CHECKS)

# The sign-off command on revision B's level, then the project's own checks. As for revision A, the verdict must be
# SIGNOFF PASS or SIGNOFF OPEN
REVB_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
REVB_SIGNOFF_OUT := build/signoff/saltation_revb

revb-signoff: revb-layout
	@mkdir -p $(CI_DIR)
	signoff run signoff/saltation_revb.toml -j $(REVB_SIGNOFF_JOBS) $(SIGNOFF_RECORD) -D reva=$(REVA_LAYOUT) --out $(REVB_SIGNOFF_OUT) \
		> $(CI_DIR)/revb_signoff.log 2>&1; status=$$?; tail -40 $(CI_DIR)/revb_signoff.log; \
		[ $$status = 0 ] && grep -qE '^SIGNOFF (PASS|OPEN)' $(CI_DIR)/revb_signoff.log
	$(MAKE) --no-print-directory revb-own-checks

# REVISION C
# Revision B's function as a metal-only change of revision A's final layout: the patch mapped onto the spares,
# reconnected, and only the changed nets routed (make/revc.mk, make/revc_route.mk). REVC_BASE names revision A's
# flow folder
REVC_BASE ?= $(REVA_LAYOUT)
REVC_SIGNOFF_OUT := build/signoff/saltation_revc
REVC_CHECKS := $(CHECK_ROOT)/checks_revc

.PHONY: revc-layout views-c revc-own-checks revc-signoff revc-equivalence revc-scan-shift revc-four-state revc-used

revc-layout: revc-connect revc-route $(REVC)/reports/final.summary.txt $(REVC)/final/saltation.gds views-c \
		$(REVC)/scan_chains.txt
	cat $(REVC)/reports/connect.summary.txt $(REVC)/reports/final.summary.txt

views-c: $(VIEW_FILES:%=$(REVC)/views/%)
	@$(call check_views,$(REVC))

$(REVC)/reports/final.summary.txt: $(REVC)/final/saltation.odb flow/final_reports.tcl flow/clock_offset.tcl $(STAGE_SCRIPTS)
	FLOW_DIR=$(REVC) $(call layout,flow/final_reports.tcl,$(REVC)/logs/final_reports.log)
	cat $(REVC)/reports/final.clocks.txt $@

# The chains are revision A's, the spare flops that the change took among their links
$(REVC)/scan_chains.txt: $(REVC_BASE)/scan_chains.txt
	cp $< $@

# The spares that the change took, from the assignment, for the pool report
$(REVC)/reports/used_spares.txt: $(REVC)/spare_connections.tcl
	grep -o '{spare {spare_[A-Za-z0-9_]*}' $< | sed 's/^{spare {//; s/}$$//' | sort -u > $@

revc-used: $(REVC)/reports/used_spares.txt

# The route takes the nets over the used spares first
$(REVC)/final/saltation.odb: $(REVC)/reports/used_spares.txt

revc-equivalence: $(REVC)/final/saltation.odb $(REVB)/design.json
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_DIR=$(REVC_CHECKS)/equivalence EQUIVALENCE_THREADS=4 \
		EQUIVALENCE_LAYOUT=$(REVC)/final/saltation.odb EQUIVALENCE_STAGES=$(ECO)/synth/stages EQUIVALENCE_RTL="$(REVB_RTL)"

revc-scan-shift: $(REVC)/final/saltation.odb
	$(MAKE) --no-print-directory scan-shift CHECKS_DIR=$(REVC_CHECKS) SCAN_LAYOUT=$(REVC)/final/saltation.odb \
		SCAN_CHAINS=$(REVC)/scan_chains.txt

revc-four-state: $(REVC)/final/saltation.odb $(ECO_NETLIST) $(REVB)/design.json
	$(MAKE) --no-print-directory four-state-rtl four-state-netlist four-state-layout CHECKS_DIR=$(REVC_CHECKS) \
		CHECKS_RTL="$(REVB_RTL)" FOUR_STATE_NETLIST=$(ECO_NETLIST) SCAN_LAYOUT=$(REVC)/final/saltation.odb \
		SCAN_CHAINS=$(REVC_BASE)/scan_chains.txt

# The pool after the change, the held nets and masks, the patch paths, and the checks that revision B runs. A port
# path miss passes only while it stands in the pending list
revc-own-checks: revc-layout $(REVC)/reports/used_spares.txt
	$(MAKE) --no-print-directory spare-pool SPARE_LAYOUT=$(REVC_BASE) SPARE_DB=$(REVC)/final/saltation.odb \
		SPARE_USED=$(REVC)/reports/used_spares.txt CHECK_ROOT=$(REVC_CHECKS)
	$(MAKE) --no-print-directory revc-held-nets revc-mask-diff test-revc-held-nets test-mask-diff test-revc-rule-spacing
	$(MAKE) --no-print-directory revc-equivalence revc-scan-shift revc-four-state
	$(MAKE) --no-print-directory revc-patch-paths
	$(MAKE) --no-print-directory port-paths PORT_LAYOUT=$(REVC) PORT_DIR=$(REVC_CHECKS)/port_paths \
		|| grep -q '^revc_port_paths ' signoff/pending
	$(MAKE) --no-print-directory clock-figures CLOCK_LAYOUT=$(REVC) CHECK_ROOT=$(REVC_CHECKS)
	$(MAKE) --no-print-directory clock-figures-signoff CLOCK_LAYOUT=$(REVC) CHECK_ROOT=$(REVC_CHECKS) \
		CLOCK_SIGNOFF_OUT=$(REVC_SIGNOFF_OUT) || grep -q '^clock_insertion ' signoff/pending
	$(MAKE) --no-print-directory power-modes POWER_LAYOUT=$(REVC) CHECK_ROOT=$(REVC_CHECKS) \
		POWER_ACTIVITY=$(REVC_SIGNOFF_OUT)/activity/activity.tcl MODES_LIMITS=signoff/saltation_revc.limits.toml \
		POWER_NETLIST="$(REVC_BASE)/synth/saltation.v $(ECO_NETLIST)"
	$(MAKE) --no-print-directory abstract-check ABSTRACT_LEF=$(REVC)/views/saltation.lef

revc-signoff: revc-layout
	@mkdir -p $(CI_DIR)
	signoff run signoff/saltation_revc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) -D reva=$(REVC_BASE) --out $(REVC_SIGNOFF_OUT) \
		> $(CI_DIR)/revc_signoff.log 2>&1; status=$$?; tail -40 $(CI_DIR)/revc_signoff.log; \
		[ $$status = 0 ] && grep -qE '^SIGNOFF (PASS|OPEN)' $(CI_DIR)/revc_signoff.log
	$(MAKE) --no-print-directory revc-own-checks

# REVISION C IN CI
# Revision B's patch taken against the placed layout, mapped onto the spare masters, and assigned to a pool without
# its tap allotment, where the stage must stop and write nothing
REVC_CI := $(CHECK_ROOT)/revc_ci

revc-ci: $(FLOW)/place_detail.odb $(ECO_NETLIST)
	mkdir -p $(REVC_CI)/eco/reports
	LAYOUT=$(FLOW)/place_detail.odb LAYOUT_NETLIST=$(REVC_CI)/eco/revision_a.v \
		$(call layout,tools/layout_netlist.tcl,$(REVC_CI)/eco/revision_a.log)
	python3 flow/eco_patch.py --layout-netlist $(REVC_CI)/eco/revision_a.v --layout-def $(FLOW)/place_detail.def \
		--netlist $(ECO_NETLIST) $(ECO_LIBERTY:%=--liberty %) --skip-port 'scan_out*' --patch $(REVC_CI)/eco/patch.tcl \
		--report $(REVC_CI)/eco/reports/patch.txt
	$(MAKE) --no-print-directory test-revc-reach REVC=$(REVC_CI)/revc REVC_ECO=$(REVC_CI)/eco REVC_BASE=$(FLOW) \
		REVC_DEF=$(FLOW)/place_detail.def REVC_CASES=$(REVC_CI)/cases

# SPEED GRADE
# Revision A's function at 150 MHz in the same outline and pins: the same scripts in a folder of their own, with the
# grade's settings and constraints. Any target runs on the grade as grade-TARGET
GRADE_FLOW := build/grade
GRADE_PERIOD := 6.667
GRADE_DESIGN := $(GRADE_FLOW)/design.json
GRADE_SIGNOFF_OUT := build/signoff/saltation_150
grade_make = $(MAKE) --no-print-directory FLOW=$(GRADE_FLOW) LEVEL_SETTINGS=flow/settings_150.tcl \
	FUNC_SDC=constraints/func_150.sdc CHECK_ROOT=$(GRADE_FLOW)/checks SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) \
	MODES_LIMITS=signoff/saltation_150.limits.toml SIGNOFF_TOML=signoff/saltation_150.toml \
	EARLY_OUT=build/signoff/ci_early_150 $(1)

.PHONY: grade-design grade-ci grade-layout grade-own-checks grade-signoff

grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): design.json scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py --design design.json --period $(GRADE_PERIOD) --out $@

# The grade's synthesis through placement with its targets, and sign-off's early check, as CI runs them
grade-ci: $(GRADE_DESIGN)
	$(call grade_make,ci-flow early)

grade-layout:
	$(call grade_make,flow-signoff)

# The checks of revision A's own-checks that judge a layout; the tests of the checks themselves run there
grade-own-checks: grade-layout
	$(call grade_make,four-state-layout scan-shift SCAN_LAYOUT=$(GRADE_FLOW)/final/saltation.odb)
	python3 scripts/check_layout_targets.py --routed --def $(GRADE_FLOW)/final/saltation.def \
		--settings flow/settings.tcl $(RESPIN_SETTINGS:%=--settings %) --settings flow/settings_150.tcl --limits signoff/saltation_150.limits.toml
	cat $(GRADE_FLOW)/reports/final.clocks.txt
	$(call grade_make,cell-classes clock-figures clock-figures-signoff power-classes)
	$(call grade_make,port-paths)
	$(call grade_make,buffer-causes power-modes abstract-check spare-pool)

grade-signoff: grade-layout $(GRADE_DESIGN)
	@mkdir -p $(CI_DIR)
	signoff run signoff/saltation_150.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(GRADE_SIGNOFF_OUT) > $(CI_DIR)/grade_signoff.log 2>&1; \
		status=$$?; tail -40 $(CI_DIR)/grade_signoff.log; [ $$status = 0 ] && grep -qE '^SIGNOFF (PASS|OPEN)' $(CI_DIR)/grade_signoff.log
	$(MAKE) --no-print-directory grade-own-checks

grade-%:
	$(call grade_make,$*)

# DERIVATIVE
# Revision A's function with the references in two 1024-word macros, level saltation_ref1k: the same scripts in a
# folder of their own, with the derivative's settings, define and sources. Any target runs on it as ref1k-TARGET
REF1K_SIGNOFF_OUT := build/signoff/saltation_ref1k
ref1k_make = $(MAKE) --no-print-directory FLOW=$(REF1K_FLOW) LEVEL_SETTINGS=flow/settings_ref1k.tcl \
	SYNTH_DEFINES="$(REF1K_DEFINES)" RTL_LEVEL="$(REF1K_RTL)" CHECKS_DEFINES="$(REF1K_DEFINES)" \
	SRAM_MASTERS="RM_IHPSG13_1P_1024x64_c2_bm_bist $(SRAM_MASTERS)" CHECK_ROOT=$(REF1K_FLOW)/checks \
	SIGNOFF_OUT=$(REF1K_SIGNOFF_OUT) MODES_LIMITS=signoff/saltation_ref1k.limits.toml \
	SIGNOFF_TOML=signoff/saltation_ref1k.toml EARLY_OUT=build/signoff/ci_early_ref1k $(1)

.PHONY: ref1k-ci ref1k-bench ref1k-layout ref1k-own-checks ref1k-signoff ref1k-pin-table

$(REF1K_FLOW)/floorplan.odb: flow/pin_table_ref1k.txt

# The committed pin table must be what its generator writes from release 1.2's
ref1k-pin-table:
	mkdir -p $(REF1K_FLOW)
	python3 scripts/shift_pin_table.py --to-settings flow/settings_ref1k.tcl --out $(REF1K_FLOW)/pin_table_ref1k.txt
	tail -n +2 $(REF1K_FLOW)/pin_table_ref1k.txt > $(REF1K_FLOW)/pin_table_body.txt
	tail -n +2 flow/pin_table_ref1k.txt | cmp - $(REF1K_FLOW)/pin_table_body.txt

# The derivative's synthesis through placement with its targets, and sign-off's early check, as CI runs them
ref1k-ci: ref1k-design ref1k-pin-table
	$(call ref1k_make,ci-flow early CI_FLOW_TESTS=)
	$(MAKE) --no-print-directory test-ref1k-layout-targets test-ref1k-pin-check

# The locked testbench on the derivative's organization
ref1k-bench: ref1k-design
	@mkdir -p $(CI_DIR)
	@signoff run signoff/saltation_ref1k.toml --only lock,design,bench -j 8 --out build/signoff/ci_ref1k_bench \
		> $(CI_DIR)/ref1k_bench.log 2>&1; status=$$?; cat $(CI_DIR)/ref1k_bench.log; \
		[ $$status = 0 ] && ! grep -q '^SIGNOFF FAIL' $(CI_DIR)/ref1k_bench.log

ref1k-layout: ref1k-design
	$(call ref1k_make,flow-signoff)

ref1k-signoff: ref1k-layout
	@mkdir -p $(CI_DIR)
	signoff run signoff/saltation_ref1k.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(REF1K_SIGNOFF_OUT) > $(CI_DIR)/ref1k_signoff.log 2>&1; \
		status=$$?; tail -40 $(CI_DIR)/ref1k_signoff.log; [ $$status = 0 ] && grep -qE '^SIGNOFF (PASS|OPEN)' $(CI_DIR)/ref1k_signoff.log
	$(MAKE) --no-print-directory ref1k-own-checks

# The checks of revision A's own-checks that judge a layout, with the derivative's abstract and pins in place of
# release 1.2's; the tests of the checks themselves run on revision A
ref1k-own-checks: ref1k-layout
	$(call ref1k_make,four-state-rtl four-state-netlist four-state-layout scan-shift \
		SCAN_LAYOUT=$(REF1K_FLOW)/final/saltation.odb)
	$(MAKE) --no-print-directory ref1k-layout-targets REF1K_TARGETS_DEF=$(REF1K_FLOW)/final/saltation.def \
		REF1K_TARGETS_OPTIONS=--routed
	cat $(REF1K_FLOW)/reports/final.clocks.txt
	$(call ref1k_make,cell-classes clock-figures clock-figures-signoff power-classes)
	$(call ref1k_make,port-paths) || grep -q '^ref1k_port_paths ' signoff/pending
	$(call ref1k_make,buffer-causes power-modes)
	$(MAKE) --no-print-directory ref1k-pin-check ref1k-abstract-check
	$(call ref1k_make,spare-pool response-path)

ref1k-%:
	$(call ref1k_make,$*)
