# PATH CLASSES
# Setup endpoints of a routed layout that fail or come within the margin, by class (SRAM read, SRAM input, port,
# clock crossing, wire, logic by unit), with the worst path of each. PATH_SDC may name a speed grade's constraints
PATH_DB ?= $(FLOW)/final/saltation.odb
PATH_SPEF ?= $(FLOW)/parasitics/final.slow.spef
PATH_SDC ?= constraints/func.sdc
PATH_MARGIN ?= 0.10
PATH_NAME ?= $(basename $(notdir $(PATH_SDC)))
PATH_OUT ?= build/path_classes/$(PATH_NAME)
# $(call path_classes,DATABASE,SPEF,SDC,OUTPUT)
path_classes = PATH_DB=$(1) PATH_SPEF=$(2) PATH_SDC=$(3) PATH_TABLE=$(4).txt PATH_MARGIN=$(PATH_MARGIN) \
	$(call layout,scripts/path_classes.tcl,$(4).log)

.PHONY: path-classes test-path-classes

path-classes:
	mkdir -p $(dir $(PATH_OUT))
	$(call path_classes,$(PATH_DB),$(PATH_SPEF),$(PATH_SDC),$(PATH_OUT))
	cat $(PATH_OUT).txt

# A missing extraction and constraints that name no port of the design must each fail, and the layout must pass
PATH_CASES := build/path_classes/cases
test-path-classes:
	rm -rf $(PATH_CASES)
	mkdir -p $(PATH_CASES)
	! ( $(call path_classes,$(PATH_DB),$(PATH_CASES)/missing.slow.spef,$(PATH_SDC),$(PATH_CASES)/missing) )
	grep -q 'cannot read $(PATH_CASES)/missing.slow.spef' $(PATH_CASES)/missing.log
	printf 'create_clock -name clk -period 6.667 [get_ports core_clock]\n' > $(PATH_CASES)/stray.sdc
	! ( $(call path_classes,$(PATH_DB),$(PATH_SPEF),$(PATH_CASES)/stray.sdc,$(PATH_CASES)/stray) )
	grep -q 'stray.sdc times no path' $(PATH_CASES)/stray.log
	$(call path_classes,$(PATH_DB),$(PATH_SPEF),$(PATH_SDC),$(PATH_CASES)/base)
	grep -q '^total ' $(PATH_CASES)/base.txt
	@echo "path classes fail on a missing extraction and on constraints that match nothing, and pass on the layout"
