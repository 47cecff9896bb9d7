# DERIVATIVE'S PINS
# The compact level's north pins keep release 1.2's order and shape at the plan's pitch from the plan's first x, and
# its west pins release 1.2's order and shape at the plan's pitch. Pitches and the first x come from the settings
COMPACT_SETTINGS_FILES = flow/settings.tcl $(RESPIN_SETTINGS) $(COMPACT_SETTINGS)
COMPACT_RELEASE_PINS := flow/reference/saltation_release_1_2.lef
COMPACT_ABSTRACT_LEF ?= $(COMPACT_FLOW)/views/saltation.lef
check_compact_pins = python3 scripts/check_release_pins.py --reference $(COMPACT_RELEASE_PINS) --abstract $(1) \
	$(COMPACT_SETTINGS_FILES:%=--settings %)
compact_setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" { value = $$3 } END { print value }' \
	$(COMPACT_SETTINGS_FILES))

.PHONY: compact-pin-check test-compact-pin-check compact-abstract-check compact-abstract-reference \
	test-compact-abstract-reference compact-placed-port-wires test-placed-port-wires

compact-pin-check:
	$(call check_compact_pins,$(COMPACT_ABSTRACT_LEF))

# Release 1.2's abstract with its pins at the places of the compact pin table and the outline of the compact die
# must pass. A north pin moved by one Metal4 track, two west pins swapped, a west pin moved by one Metal3 track, the
# last north pin at release 1.2's 2.40 um pitch, a pin removed, a file cut short, a missing file and settings
# without the plan's pitches must each fail
COMPACT_PIN_TABLE := flow/pin_table_compact.txt
COMPACT_SITE_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
COMPACT_PIN_CASES = $(COMPACT_CASES)/pins
COMPACT_CASE_LEF = $(COMPACT_CASES)/compact.lef
COMPACT_NORTH_PITCH = $(call compact_setting,north_pin_pitch)
COMPACT_NORTH_FIRST_X = $(call compact_setting,north_pin_first_x)
COMPACT_WEST_PITCH = $(call compact_setting,west_pin_pitch)

# Die from the core's rows and sites, the site and the core margins
COMPACT_DIE = $(shell awk 'FNR == 1 { file++ } \
	file == 1 && $$1 == "SITE" && NF == 2 && $$2 == "CoreSite" { site = 1 } \
	file == 1 && site && !width && $$1 == "SIZE" { width = $$2; height = $$4; site = 0 } \
	file > 1 && $$1 == "set" && $$2 == "frozen_core_rows_sites" { gsub(/[{}]/, ""); rows = $$3; sites = $$4 } \
	file > 1 && $$1 == "set" && $$2 == "core_margin_x" { margin_x = $$3 } \
	file > 1 && $$1 == "set" && $$2 == "core_margin_y" { margin_y = $$3 } \
	END { printf "%.2f %.2f\n", sites * width + 2 * margin_x, rows * height + 2 * margin_y }' \
	$(COMPACT_SITE_LEF) $(COMPACT_SETTINGS_FILES))

$(COMPACT_CASE_LEF): $(COMPACT_RELEASE_PINS) $(COMPACT_PIN_TABLE) $(COMPACT_SETTINGS)
	mkdir -p $(@D)
	awk -v die="$(COMPACT_DIE)" 'function um(value, text) { text = sprintf("%.3f", value); sub(/\.?0+$$/, "", text); \
			return text } \
		FNR == 1 { file++ } \
		file == 1 && $$1 == "units" { units = $$2 } \
		file == 1 && NF == 11 && $$1 !~ /^#/ { shape[$$1] = um(($$9 + $$4) / units) " " um(($$10 + $$5) / units) " " \
			um(($$9 + $$6) / units) " " um(($$10 + $$7) / units) } \
		file == 1 { next } \
		$$1 == "SIZE" { split(die, size, " "); $$2 = size[1]; $$4 = size[2] } \
		$$1 == "PIN" { pin = $$2 } $$1 == "OBS" { pin = "" } \
		pin in shape && $$1 == "RECT" { $$0 = "        RECT  " shape[pin] " ;" } { print }' \
		$(COMPACT_PIN_TABLE) $(COMPACT_RELEASE_PINS) > $@.new
	mv $@.new $@

test-compact-pin-check: $(COMPACT_CASE_LEF)
	rm -rf $(COMPACT_PIN_CASES)
	mkdir -p $(COMPACT_PIN_CASES)
	$(call check_compact_pins,$(COMPACT_CASE_LEF)) > $(COMPACT_PIN_CASES)/compact.log
	grep -q "^PINS PASS .* outline $(word 1,$(COMPACT_DIE)) BY $(word 2,$(COMPACT_DIE)), 175 of 175 north pins at the plan.s $(COMPACT_NORTH_PITCH) um pitch from x $(COMPACT_NORTH_FIRST_X), 112 of 112 west pins on the west edge with 111 of 111 steps at the plan.s $(COMPACT_WEST_PITCH) um" \
		$(COMPACT_PIN_CASES)/compact.log
	awk '$$1 == "PIN" { pin = $$2 } pin == "sig_data[0]" && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48 } { print }' \
		$(COMPACT_CASE_LEF) > $(COMPACT_PIN_CASES)/north_moved.lef
	! $(call check_compact_pins,$(COMPACT_PIN_CASES)/north_moved.lef) > $(COMPACT_PIN_CASES)/north_moved.log
	grep -q "FAIL north pin sig_data\[0\] centered at x [0-9.]*, the plan.s first x is $(COMPACT_NORTH_FIRST_X)$$" \
		$(COMPACT_PIN_CASES)/north_moved.log
	grep -q "FAIL north pitch from sig_data\[0\] to sig_data\[1\] is [0-9.]* um, the plan.s is $(COMPACT_NORTH_PITCH)$$" \
		$(COMPACT_PIN_CASES)/north_moved.log
	awk '($$1 == "PIN" || $$1 == "END") && $$2 == "ahb_haddr[0]" { $$2 = "ahb_haddr[1]"; print; next } \
		($$1 == "PIN" || $$1 == "END") && $$2 == "ahb_haddr[1]" { $$2 = "ahb_haddr[0]" } { print }' \
		$(COMPACT_CASE_LEF) > $(COMPACT_PIN_CASES)/west_swapped.lef
	! $(call check_compact_pins,$(COMPACT_PIN_CASES)/west_swapped.lef) > $(COMPACT_PIN_CASES)/west_swapped.log
	grep -q 'FAIL west order differs from release 1.2 at position [0-9]*: ahb_haddr\[0\] stands where ahb_haddr\[1\] belongs' \
		$(COMPACT_PIN_CASES)/west_swapped.log
	awk '$$1 == "PIN" { pin = $$2 } pin == "ahb_hwdata[5]" && $$1 == "RECT" { $$3 += 0.42; $$5 += 0.42 } { print }' \
		$(COMPACT_CASE_LEF) > $(COMPACT_PIN_CASES)/west_moved.lef
	! $(call check_compact_pins,$(COMPACT_PIN_CASES)/west_moved.lef) > $(COMPACT_PIN_CASES)/west_moved.log
	grep -q "FAIL west pitch from [^ ]* to ahb_hwdata\[5\] is [0-9.]* um, the plan.s is $(COMPACT_WEST_PITCH)$$" \
		$(COMPACT_PIN_CASES)/west_moved.log
	grep -q "FAIL west pitch from ahb_hwdata\[5\] to [^ ]* is [0-9.]* um, the plan.s is $(COMPACT_WEST_PITCH)$$" \
		$(COMPACT_PIN_CASES)/west_moved.log
	awk -v pitch=$(COMPACT_NORTH_PITCH) '$$1 == "PIN" { pin = $$2 } \
		pin == "map_last" && $$1 == "RECT" { $$2 += 2.40 - pitch; $$4 += 2.40 - pitch } { print }' \
		$(COMPACT_CASE_LEF) > $(COMPACT_PIN_CASES)/release_pitch.lef
	! $(call check_compact_pins,$(COMPACT_PIN_CASES)/release_pitch.lef) > $(COMPACT_PIN_CASES)/release_pitch.log
	grep -q "FAIL north pitch from [^ ]* to map_last is 2.40 um, the plan.s is $(COMPACT_NORTH_PITCH)$$" \
		$(COMPACT_PIN_CASES)/release_pitch.log
	awk '$$1 == "PIN" && $$2 == "sig_last" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "sig_last" { skip = 0 }' \
		$(COMPACT_CASE_LEF) > $(COMPACT_PIN_CASES)/pin_removed.lef
	! $(call check_compact_pins,$(COMPACT_PIN_CASES)/pin_removed.lef) > $(COMPACT_PIN_CASES)/pin_removed.log
	grep -q 'FAIL pin sig_last missing' $(COMPACT_PIN_CASES)/pin_removed.log
	head -n 2000 $(COMPACT_CASE_LEF) > $(COMPACT_PIN_CASES)/cut_short.lef
	! $(call check_compact_pins,$(COMPACT_PIN_CASES)/cut_short.lef) > $(COMPACT_PIN_CASES)/cut_short.log
	grep -q 'cut_short.lef ends inside [a-z]* before END LIBRARY' $(COMPACT_PIN_CASES)/cut_short.log
	! $(call check_compact_pins,$(COMPACT_PIN_CASES)/missing.lef) > $(COMPACT_PIN_CASES)/missing.log
	grep -q 'cannot read $(COMPACT_PIN_CASES)/missing.lef' $(COMPACT_PIN_CASES)/missing.log
	! python3 scripts/check_release_pins.py --reference $(COMPACT_RELEASE_PINS) --abstract $(COMPACT_CASE_LEF) \
		--settings flow/settings.tcl > $(COMPACT_PIN_CASES)/no_plan.log
	grep -q 'FAIL no north_pin_pitch in flow/settings.tcl and no --north-pitch' $(COMPACT_PIN_CASES)/no_plan.log
	cat $(COMPACT_PIN_CASES)/*.log
	@echo "the compact pin check passes on a compact-like abstract and fails on every bad copy, as it must"

# DERIVATIVE'S ABSTRACT
# The compact level's abstract against its own committed reference, which the generator writes from a layout whose
# pins pass the check above
COMPACT_ABSTRACT_REFERENCE ?= flow/reference/saltation_compact.lef
check_compact_abstract = python3 scripts/check_abstract.py --reference $(COMPACT_ABSTRACT_REFERENCE) --abstract $(1)

compact-abstract-check:
	$(call check_compact_abstract,$(COMPACT_ABSTRACT_LEF))

compact-abstract-reference:
	$(call check_compact_pins,$(COMPACT_ABSTRACT_LEF))
	{ echo "# Generated by 'make compact-abstract-reference' from $(COMPACT_ABSTRACT_LEF), do not edit"; \
		grep -v '^# generated-by:' $(COMPACT_ABSTRACT_LEF); } > $(COMPACT_ABSTRACT_REFERENCE).new
	mv $(COMPACT_ABSTRACT_REFERENCE).new $(COMPACT_ABSTRACT_REFERENCE)

# A reference written from the compact-like abstract must pass against that abstract and fail on a moved pin. An
# abstract whose pins fail the pin check must write no reference
COMPACT_ABSTRACT_CASES = $(COMPACT_CASES)/abstract

test-compact-abstract-reference: $(COMPACT_CASE_LEF)
	rm -rf $(COMPACT_ABSTRACT_CASES)
	mkdir -p $(COMPACT_ABSTRACT_CASES)
	$(MAKE) --no-print-directory compact-abstract-reference COMPACT_ABSTRACT_LEF=$(COMPACT_CASE_LEF) \
		COMPACT_ABSTRACT_REFERENCE=$(COMPACT_ABSTRACT_CASES)/reference.lef > $(COMPACT_ABSTRACT_CASES)/reference_write.log
	head -n 1 $(COMPACT_ABSTRACT_CASES)/reference.lef | \
		grep -q "^# Generated by 'make compact-abstract-reference' from $(COMPACT_CASE_LEF)"
	$(MAKE) --no-print-directory compact-abstract-check COMPACT_ABSTRACT_LEF=$(COMPACT_CASE_LEF) \
		COMPACT_ABSTRACT_REFERENCE=$(COMPACT_ABSTRACT_CASES)/reference.lef > $(COMPACT_ABSTRACT_CASES)/reference_check.log
	grep -q '^ABSTRACT PASS' $(COMPACT_ABSTRACT_CASES)/reference_check.log
	awk '$$1 == "PIN" { pin = $$2 } pin == "map_valid" && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48 } { print }' \
		$(COMPACT_CASE_LEF) > $(COMPACT_ABSTRACT_CASES)/map_valid_moved.lef
	! $(MAKE) --no-print-directory compact-abstract-check \
		COMPACT_ABSTRACT_LEF=$(COMPACT_ABSTRACT_CASES)/map_valid_moved.lef \
		COMPACT_ABSTRACT_REFERENCE=$(COMPACT_ABSTRACT_CASES)/reference.lef > $(COMPACT_ABSTRACT_CASES)/map_valid_moved.log
	grep -q 'FAIL pin map_valid moved or reshaped' $(COMPACT_ABSTRACT_CASES)/map_valid_moved.log
	! $(MAKE) --no-print-directory compact-abstract-reference \
		COMPACT_ABSTRACT_LEF=$(COMPACT_ABSTRACT_CASES)/map_valid_moved.lef \
		COMPACT_ABSTRACT_REFERENCE=$(COMPACT_ABSTRACT_CASES)/refused.lef > $(COMPACT_ABSTRACT_CASES)/refused.log 2>&1
	grep -q '^PINS FAIL' $(COMPACT_ABSTRACT_CASES)/refused.log
	test ! -e $(COMPACT_ABSTRACT_CASES)/refused.lef
	cat $(COMPACT_ABSTRACT_CASES)/reference_check.log $(COMPACT_ABSTRACT_CASES)/map_valid_moved.log
	@echo "a reference written by the generator passes against its abstract and fails on a moved pin, as it must"

# PORT WIRES AT PLACEMENT
# An estimate for placed trials of the compact outline: the Manhattan distance from each port pin through its port
# buffer to its first stage cells, against the limits of the settings. Routing adds detours, so the routed check
# stays the judge. COMPACT_TRIAL_SETTINGS adds a trial's settings file
COMPACT_PLACED_DEF ?= $(COMPACT_BASE)/place_detail.def
COMPACT_TRIAL_SETTINGS ?=
PORT_WIRE_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
placed_port_wires = python3 scripts/placed_port_wires.py --def $(1) $(2:%=--settings %) $(CELL_LEFS:%=--lef %) \
	--liberty $(PORT_WIRE_LIBERTY)

compact-placed-port-wires:
	$(call placed_port_wires,$(COMPACT_PLACED_DEF),$(COMPACT_SETTINGS_FILES) $(COMPACT_TRIAL_SETTINGS))

# Revision A's placement and a placed trial of the compact outline are estimated to the end, with every AHB port of
# revision A's within its limit, since its routed layout meets them. Revision A's placement with the register of
# ahb_hrdata[0] moved 400 um east must fail on that port alone
PORT_WIRE_CASES = $(COMPACT_CASES)/port_wires
PORT_WIRES_REVISION_A_DEF ?= $(REVA_LAYOUT)/place_detail.def
PORT_WIRES_TRIAL_DEF ?= $(COMPACT_BASE)/place_detail.def
PORT_WIRES_TRIAL_SETTINGS ?=
PORT_WIRES_MOVED_REGISTER := u_ahb_slave\/ahb_hrdata\[0\]$$_DFFE_PN0P_
port_wires_finished = grep -q '^PLACED PORT WIRES \(PASS\|FAIL\): [0-9]* of [0-9]* ports over$$' $(1)

test-placed-port-wires:
	rm -rf $(PORT_WIRE_CASES)
	mkdir -p $(PORT_WIRE_CASES)
	$(call placed_port_wires,$(PORT_WIRES_REVISION_A_DEF),flow/settings.tcl $(RESPIN_SETTINGS)) \
		> $(PORT_WIRE_CASES)/revision_a.log || true
	$(call port_wires_finished,$(PORT_WIRE_CASES)/revision_a.log)
	! grep '^FAIL ahb_' $(PORT_WIRE_CASES)/revision_a.log
	$(call placed_port_wires,$(PORT_WIRES_TRIAL_DEF),$(COMPACT_SETTINGS_FILES) $(PORT_WIRES_TRIAL_SETTINGS)) \
		> $(PORT_WIRE_CASES)/trial.log || true
	$(call port_wires_finished,$(PORT_WIRE_CASES)/trial.log)
	REGISTER='$(PORT_WIRES_MOVED_REGISTER)' awk '$$1 == "UNITS" { units = $$4 } \
		$$1 == "-" && $$2 == ENVIRON["REGISTER"] { for (i = 3; i < NF; i++) \
			if ($$i == "PLACED" || $$i == "FIXED") $$(i + 2) += 400 * units; moved++ } \
		{ print } END { if (moved != 1) exit 1 }' \
		$(PORT_WIRES_REVISION_A_DEF) > $(PORT_WIRE_CASES)/register_moved.def
	! $(call placed_port_wires,$(PORT_WIRE_CASES)/register_moved.def,flow/settings.tcl $(RESPIN_SETTINGS)) \
		> $(PORT_WIRE_CASES)/register_moved.log
	grep -q '^FAIL ahb_hrdata\[0\]: estimate [0-9]* um over 150 um$$' $(PORT_WIRE_CASES)/register_moved.log
	test "$$(grep -c '^FAIL ahb_' $(PORT_WIRE_CASES)/register_moved.log)" = 1
	! $(call placed_port_wires,$(PORT_WIRE_CASES)/missing.def,flow/settings.tcl $(RESPIN_SETTINGS)) \
		> $(PORT_WIRE_CASES)/missing.log
	grep -q '^FAIL cannot read $(PORT_WIRE_CASES)/missing.def' $(PORT_WIRE_CASES)/missing.log
	grep '^FAIL\|^worst\|^rst_n:\|^hresetn:\|^PLACED' $(PORT_WIRE_CASES)/*.log
	@echo "the placed estimate runs on revision A's placement and the trial, and fails on a moved AHB register, as it must"
