# DERIVATIVE'S LAYOUT TARGETS
# The placed or routed layout of saltation_ref1k against the floorplan targets, its macro rows and the die area goal
# of its limits. REF1K_TARGETS_OPTIONS=--routed judges a routed layout
REF1K_LIMITS := signoff/saltation_ref1k.limits.toml
REF1K_SETTINGS_ARGS := --settings flow/settings.tcl $(RESPIN_SETTINGS:%=--settings %) --settings flow/settings_ref1k.tcl
REF1K_TARGETS_DEF ?= $(REF1K_FLOW)/place_detail.def
REF1K_TARGETS_OPTIONS ?=
REF1K_CASES = $(CHECK_ROOT)/ref1k_cases
check_ref1k_targets = python3 scripts/check_layout_targets.py --def $(1) $(REF1K_SETTINGS_ARGS) --limits $(REF1K_LIMITS)

.PHONY: ref1k-layout-targets test-ref1k-layout-targets ref1k-pin-check test-ref1k-pin-check ref1k-abstract-check \
	ref1k-abstract-reference test-ref1k-abstract-reference

ref1k-layout-targets:
	$(call check_ref1k_targets,$(REF1K_TARGETS_DEF)) $(REF1K_TARGETS_OPTIONS)

# Placements made from revision A's in the derivative's outline. The planned core of 4,364 sites by 411 rows must
# pass. A core too narrow for the north pins, revision A's core over the die area goal, the tallest core under the
# goal at revision A's width (1.357:1), a reference bank turned pins down, and revision A's macro rows must each fail
REF1K_TARGET_CASES = $(REF1K_CASES)/layout_targets
REF1K_TARGET_BASE ?= $(REVA_LAYOUT)/place_detail.def
ref1k_case_def = python3 tests/cases/layout_targets/derivative_def.py --def $(REF1K_TARGET_BASE) --rows $(2) --sites $(3) \
	--out $(REF1K_TARGET_CASES)/$(1).def

test-ref1k-layout-targets:
	rm -rf $(REF1K_TARGET_CASES)
	mkdir -p $(REF1K_TARGET_CASES)
	$(call ref1k_case_def,planned,411,4364)
	$(call check_ref1k_targets,$(REF1K_TARGET_CASES)/planned.def) > $(REF1K_TARGET_CASES)/planned.log
	grep -q 'north pins from x 823.10 to 1240.90 um, the top row.s corridor from 804.56 to 1251.52 um' $(REF1K_TARGET_CASES)/planned.log
	$(call ref1k_case_def,narrow,411,4284)
	! $(call check_ref1k_targets,$(REF1K_TARGET_CASES)/narrow.def) > $(REF1K_TARGET_CASES)/narrow.log
	grep -q 'FAIL pins: 12 north pins lie outside the top row.s corridor (x 804.56 to 1213.12 um)' $(REF1K_TARGET_CASES)/narrow.log
	$(call ref1k_case_def,revision_a_core,427,4380)
	! $(call check_ref1k_targets,$(REF1K_TARGET_CASES)/revision_a_core.def) > $(REF1K_TARGET_CASES)/revision_a_core.log
	grep -q 'FAIL floorplan: die area 3474079 um2, over the goal of 3345000 um2' $(REF1K_TARGET_CASES)/revision_a_core.log
	$(call ref1k_case_def,wide,410,4380)
	! $(call check_ref1k_targets,$(REF1K_TARGET_CASES)/wide.def) > $(REF1K_TARGET_CASES)/wide.log
	grep -q 'FAIL floorplan: the core is 1.357:1, the target is 1.3:1' $(REF1K_TARGET_CASES)/wide.log
	! $(call check_ref1k_targets,$(REF1K_TARGET_CASES)/planned.def) --settings tests/cases/layout_targets/reference_bank_r0.tcl \
		> $(REF1K_TARGET_CASES)/turned.log
	grep -q 'FAIL settings: u_ref23 is R0, the floorplan needs MX' $(REF1K_TARGET_CASES)/turned.log
	grep -q 'FAIL macros: u_ref23 is MX, the floorplan needs R0' $(REF1K_TARGET_CASES)/turned.log
	! python3 scripts/check_layout_targets.py --def $(REF1K_TARGET_CASES)/planned.def --settings flow/settings.tcl \
		> $(REF1K_TARGET_CASES)/revision_a_rows.log
	grep -q 'FAIL macros: u_ref2/u_macro is missing' $(REF1K_TARGET_CASES)/revision_a_rows.log
	grep -q 'FAIL macros: u_ref01 stands in no macro row of the settings' $(REF1K_TARGET_CASES)/revision_a_rows.log
	grep 'FAIL\|corridor' $(REF1K_TARGET_CASES)/*.log
	@echo "the derivative's layout targets pass on its planned outline and fail on every bad one, as they must"

# PINS AGAINST RELEASE 1.2
# The derivative's north pins keep release 1.2's order, pitch and x, and its west pins release 1.2's order
RELEASE_PINS_REFERENCE := flow/reference/saltation_release_1_2.lef
REF1K_ABSTRACT_LEF ?= $(REF1K_FLOW)/views/saltation.lef
check_release_pins = python3 scripts/check_release_pins.py --reference $(RELEASE_PINS_REFERENCE) --abstract $(1)

ref1k-pin-check:
	$(call check_release_pins,$(REF1K_ABSTRACT_LEF))

# Release 1.2's abstract moved into the derivative's outline (16 sites narrower, every pin 16 rows lower) must pass.
# A north pin moved by one Metal4 track, two west pins swapped, a north pin moved off the edge, a pin removed, a
# file cut short and a missing file must each fail
REF1K_PIN_CASES = $(REF1K_CASES)/pins
REF1K_CASE_LEF = $(REF1K_CASES)/derivative.lef

$(REF1K_CASE_LEF): $(RELEASE_PINS_REFERENCE)
	mkdir -p $(@D)
	awk '$$1 == "SIZE" { $$2 -= 7.68; $$4 -= 60.48 } $$1 == "PIN" { pin = 1 } $$1 == "OBS" { pin = 0 } \
		pin && $$1 == "RECT" { $$3 -= 60.48; $$5 -= 60.48 } { print }' $< > $@

test-ref1k-pin-check: $(REF1K_CASE_LEF)
	rm -rf $(REF1K_PIN_CASES)
	mkdir -p $(REF1K_PIN_CASES)
	$(call check_release_pins,$(REF1K_CASE_LEF)) > $(REF1K_PIN_CASES)/derivative.log
	grep -q '^PINS PASS .* outline 2114.88 BY 1576.26, 175 of 175 north pins at release 1.2.s x, 112 of 112 west pins on the west edge, moved by -60.48 um in y' \
		$(REF1K_PIN_CASES)/derivative.log
	awk '$$1 == "PIN" { pin = $$2 } pin == "sig_data[0]" && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48 } { print }' \
		$(REF1K_CASE_LEF) > $(REF1K_PIN_CASES)/north_moved.lef
	! $(call check_release_pins,$(REF1K_PIN_CASES)/north_moved.lef) > $(REF1K_PIN_CASES)/north_moved.log
	grep -q 'FAIL north pin sig_data\[0\] at x 823.58 to 823.78, 823.1 to 823.3 in release 1.2' $(REF1K_PIN_CASES)/north_moved.log
	grep -q 'FAIL north pitch from sig_data\[0\] to sig_data\[1\] is 1.92 um, 2.4 in release 1.2' $(REF1K_PIN_CASES)/north_moved.log
	awk '($$1 == "PIN" || $$1 == "END") && $$2 == "ahb_haddr[0]" { $$2 = "ahb_haddr[1]"; print; next } \
		($$1 == "PIN" || $$1 == "END") && $$2 == "ahb_haddr[1]" { $$2 = "ahb_haddr[0]" } { print }' \
		$(REF1K_CASE_LEF) > $(REF1K_PIN_CASES)/west_swapped.lef
	! $(call check_release_pins,$(REF1K_PIN_CASES)/west_swapped.lef) > $(REF1K_PIN_CASES)/west_swapped.log
	grep -q 'FAIL west order differs from release 1.2 at position [0-9]*: ahb_haddr\[0\] stands where ahb_haddr\[1\] belongs' \
		$(REF1K_PIN_CASES)/west_swapped.log
	awk '$$1 == "PIN" { pin = $$2 } pin == "aln_valid" && $$1 == "RECT" { $$3 -= 1; $$5 -= 1 } { print }' \
		$(REF1K_CASE_LEF) > $(REF1K_PIN_CASES)/off_edge.lef
	! $(call check_release_pins,$(REF1K_PIN_CASES)/off_edge.lef) > $(REF1K_PIN_CASES)/off_edge.log
	grep -q 'FAIL north pin aln_valid is off the north edge: top at 1575.26 um, the edge at 1576.26' $(REF1K_PIN_CASES)/off_edge.log
	awk '$$1 == "PIN" && $$2 == "sig_last" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "sig_last" { skip = 0 }' \
		$(REF1K_CASE_LEF) > $(REF1K_PIN_CASES)/pin_removed.lef
	! $(call check_release_pins,$(REF1K_PIN_CASES)/pin_removed.lef) > $(REF1K_PIN_CASES)/pin_removed.log
	grep -q 'FAIL pin sig_last missing' $(REF1K_PIN_CASES)/pin_removed.log
	head -n 2000 $(REF1K_CASE_LEF) > $(REF1K_PIN_CASES)/cut_short.lef
	! $(call check_release_pins,$(REF1K_PIN_CASES)/cut_short.lef) > $(REF1K_PIN_CASES)/cut_short.log
	grep -q 'cut_short.lef ends inside [a-z]* before END LIBRARY' $(REF1K_PIN_CASES)/cut_short.log
	! $(call check_release_pins,$(REF1K_PIN_CASES)/missing.lef) > $(REF1K_PIN_CASES)/missing.log
	grep -q 'cannot read $(REF1K_PIN_CASES)/missing.lef' $(REF1K_PIN_CASES)/missing.log
	cat $(REF1K_PIN_CASES)/*.log
	@echo "the pin check passes on a derivative-like abstract and fails on every bad copy, as it must"

# DERIVATIVE'S ABSTRACT
# The derivative's abstract against its own committed reference, which the generator below writes from a layout
# whose pins pass the check against release 1.2
REF1K_ABSTRACT_REFERENCE ?= flow/reference/saltation_ref1k.lef
check_ref1k_abstract = python3 scripts/check_abstract.py --reference $(REF1K_ABSTRACT_REFERENCE) --abstract $(1)

ref1k-abstract-check:
	$(call check_ref1k_abstract,$(REF1K_ABSTRACT_LEF))

ref1k-abstract-reference:
	$(call check_release_pins,$(REF1K_ABSTRACT_LEF))
	{ echo "# Generated by 'make ref1k-abstract-reference' from $(REF1K_ABSTRACT_LEF), do not edit"; \
		grep -v '^# generated-by:' $(REF1K_ABSTRACT_LEF); } > $(REF1K_ABSTRACT_REFERENCE).new
	mv $(REF1K_ABSTRACT_REFERENCE).new $(REF1K_ABSTRACT_REFERENCE)

# The writer's own comment line is left out, as in release 1.2's reference. A reference written from the
# derivative-like abstract must pass against that abstract, its comment line included,
# and fail on a moved pin
REF1K_ABSTRACT_CASES = $(REF1K_CASES)/abstract

test-ref1k-abstract-reference: $(REF1K_CASE_LEF)
	rm -rf $(REF1K_ABSTRACT_CASES)
	mkdir -p $(REF1K_ABSTRACT_CASES)
	$(MAKE) --no-print-directory ref1k-abstract-reference REF1K_ABSTRACT_LEF=$(REF1K_CASE_LEF) \
		REF1K_ABSTRACT_REFERENCE=$(REF1K_ABSTRACT_CASES)/reference.lef
	head -n 1 $(REF1K_ABSTRACT_CASES)/reference.lef | grep -q "^# Generated by 'make ref1k-abstract-reference' from $(REF1K_CASE_LEF)"
	$(MAKE) --no-print-directory ref1k-abstract-check REF1K_ABSTRACT_LEF=$(REF1K_CASE_LEF) \
		REF1K_ABSTRACT_REFERENCE=$(REF1K_ABSTRACT_CASES)/reference.lef > $(REF1K_ABSTRACT_CASES)/reference_check.log
	grep -q '^ABSTRACT PASS' $(REF1K_ABSTRACT_CASES)/reference_check.log
	awk '$$1 == "PIN" { pin = $$2 } pin == "map_valid" && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48 } { print }' \
		$(REF1K_CASE_LEF) > $(REF1K_ABSTRACT_CASES)/map_valid_moved.lef
	! $(MAKE) --no-print-directory ref1k-abstract-check REF1K_ABSTRACT_LEF=$(REF1K_ABSTRACT_CASES)/map_valid_moved.lef \
		REF1K_ABSTRACT_REFERENCE=$(REF1K_ABSTRACT_CASES)/reference.lef > $(REF1K_ABSTRACT_CASES)/map_valid_moved.log
	grep -q 'FAIL pin map_valid moved or reshaped' $(REF1K_ABSTRACT_CASES)/map_valid_moved.log
	cat $(REF1K_ABSTRACT_CASES)/reference_check.log $(REF1K_ABSTRACT_CASES)/map_valid_moved.log
	@echo "a reference written by the generator passes against its abstract and fails on a moved pin, as it must"
