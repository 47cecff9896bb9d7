# PIN TABLE
# FLOW is set after this file is read, so the floorplan's folder falls back to the Makefile's default here
$(or $(FLOW),build/flow)/floorplan.odb: flow/pin_table.txt

# ABSTRACT CHECK
# A level's abstract against release 1.2's: outline, pins and supply pins must match, so that every speed grade fits
# the same footprint. ABSTRACT_LEF may name another abstract
ABSTRACT_REFERENCE := flow/reference/saltation_release_1_2.lef
ABSTRACT_LEF ?= $(FLOW)/views/saltation.lef
ABSTRACT_CASES := build/abstract_cases
check_abstract = python3 scripts/check_abstract.py --reference $(ABSTRACT_REFERENCE) --abstract $(1)

.PHONY: abstract-check test-abstract-check test-pin-table

abstract-check:
	$(call check_abstract,$(ABSTRACT_LEF))

# A pin moved by one Metal4 track, a narrower outline, a pin removed, a supply pin moved off its strap, a shape
# that the check cannot read, a file cut short and a missing file must each fail. The reference must pass against
# itself, and so must a copy whose obstructions differ
LEF_CASES := $(ABSTRACT_CASES)/lef
test-abstract-check:
	rm -rf $(LEF_CASES)
	mkdir -p $(LEF_CASES)
	awk '$$1 == "PIN" { pin = $$2 } pin == "sig_data[0]" && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48 } { print }' \
		$(ABSTRACT_REFERENCE) > $(LEF_CASES)/pin_moved.lef
	! $(call check_abstract,$(LEF_CASES)/pin_moved.lef) > $(LEF_CASES)/pin_moved.log
	grep -q 'FAIL pin sig_data\[0\] moved or reshaped: .* Metal4 823.58 1636.02 823.78 1636.74 here' \
		$(LEF_CASES)/pin_moved.log
	awk '$$1 == "SIZE" { $$2 -= 0.48 } { print }' $(ABSTRACT_REFERENCE) > $(LEF_CASES)/outline.lef
	! $(call check_abstract,$(LEF_CASES)/outline.lef) > $(LEF_CASES)/outline.log
	grep -q 'FAIL SIZE is 2122.08 BY 1636.74, 2122.56 BY 1636.74 in the reference' $(LEF_CASES)/outline.log
	awk '$$1 == "PIN" && $$2 == "aln_valid" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "aln_valid" { skip = 0 }' \
		$(ABSTRACT_REFERENCE) > $(LEF_CASES)/pin_removed.lef
	! $(call check_abstract,$(LEF_CASES)/pin_removed.lef) > $(LEF_CASES)/pin_removed.log
	grep -q 'FAIL pin aln_valid missing' $(LEF_CASES)/pin_removed.log
	awk '$$1 == "PIN" { pin = $$2 } pin == "VDD" && $$1 == "RECT" && !done { $$3 += 10; $$5 += 10; done = 1 } { print }' \
		$(ABSTRACT_REFERENCE) > $(LEF_CASES)/supply_moved.lef
	! $(call check_abstract,$(LEF_CASES)/supply_moved.lef) > $(LEF_CASES)/supply_moved.log
	grep -q 'FAIL pin VDD moved or reshaped: 1 of 84 ports differ' $(LEF_CASES)/supply_moved.log
	awk '{ print } $$1 == "PIN" { pin = $$2 } pin == "clk" && $$1 == "LAYER" { print "        POLYGON 0 0 0 1 1 1 ;" }' \
		$(ABSTRACT_REFERENCE) > $(LEF_CASES)/polygon.lef
	! $(call check_abstract,$(LEF_CASES)/polygon.lef) > $(LEF_CASES)/polygon.log
	grep -q "polygon.lef:[0-9]*: cannot parse 'POLYGON 0 0 0 1 1 1 ;'" $(LEF_CASES)/polygon.log
	head -n 2000 $(ABSTRACT_REFERENCE) > $(LEF_CASES)/cut_short.lef
	! $(call check_abstract,$(LEF_CASES)/cut_short.lef) > $(LEF_CASES)/cut_short.log
	grep -q 'cut_short.lef ends inside [a-z]* before END LIBRARY' $(LEF_CASES)/cut_short.log
	! $(call check_abstract,$(LEF_CASES)/missing.lef) > $(LEF_CASES)/missing.log
	grep -q 'cannot read $(LEF_CASES)/missing.lef' $(LEF_CASES)/missing.log
	$(call check_abstract,$(ABSTRACT_REFERENCE)) > $(LEF_CASES)/reference.log
	grep -q '^ABSTRACT PASS' $(LEF_CASES)/reference.log
	awk '$$1 == "OBS" { obstruction = 1 } obstruction && $$2 == "TopMetal1" { skip = 2 } skip { skip--; next } { print }' \
		$(ABSTRACT_REFERENCE) > $(LEF_CASES)/obstruction.lef
	$(call check_abstract,$(LEF_CASES)/obstruction.lef) > $(LEF_CASES)/obstruction.log
	grep -q '^ABSTRACT PASS .* OBS different' $(LEF_CASES)/obstruction.log
	cat $(LEF_CASES)/*.log
	@echo "the abstract check fails on every bad copy and passes on the reference and other obstructions, as it must"

# The floorplan must stop on a table that lacks a port, names a port that the netlist lacks, or breaks the north order
PIN_CASES := $(ABSTRACT_CASES)/pin_table
pin_table_case = FLOW_DIR=$(PIN_CASES)/$(1) PIN_TABLE=$(PIN_CASES)/$(1).txt \
	$(call layout,flow/floorplan.tcl,$(PIN_CASES)/$(1).log)

test-pin-table:
	rm -rf $(PIN_CASES)
	mkdir -p $(PIN_CASES)
	grep -v '^sig_valid ' flow/pin_table.txt > $(PIN_CASES)/missing.txt
	! ( $(call pin_table_case,missing) )
	grep -q 'ports missing from $(PIN_CASES)/missing.txt: sig_valid$$' $(PIN_CASES)/missing.log
	cp flow/pin_table.txt $(PIN_CASES)/extra.txt
	echo 'sig_spare INPUT Metal4 -100 -360 100 360 PLACED 988800 1636380 N' >> $(PIN_CASES)/extra.txt
	! ( $(call pin_table_case,extra) )
	grep -q 'pins in $(PIN_CASES)/extra.txt that the netlist lacks: sig_spare$$' $(PIN_CASES)/extra.log
	awk '$$1 == "sig_data[0]" { $$9 = 825600 } $$1 == "sig_data[1]" { $$9 = 823200 } { print }' flow/pin_table.txt \
		> $(PIN_CASES)/swapped.txt
	! ( $(call pin_table_case,swapped) )
	grep -q 'north pins of $(PIN_CASES)/swapped.txt, west to east, are not those of flow/north_pins.txt' \
		$(PIN_CASES)/swapped.log
	@echo "the floorplan stops on every bad pin table, as it must"
