# TIMING AGAINST SIGN-OFF
# The worst setup path of a routed layout and the worst of each path class, reported by the flow and by sign-off
# stage by stage, and the sessions between them that move one thing at a time: the timer, the extraction, the scan
# case analysis and corners, and the standard-cell Liberty. Endpoint slacks, slews and loads are compared too.
# COMPARE_LAYOUT names a flow folder, COMPARE_SIGNOFF the sign-off run folder of the same layout
COMPARE_LAYOUT ?= build/r62_flow
COMPARE_SIGNOFF ?= build/signoff/r62_record
COMPARE_DB ?= $(COMPARE_LAYOUT)/final/saltation.odb
COMPARE_FLOW_SPEF ?= $(COMPARE_LAYOUT)/parasitics/final
COMPARE_SDC ?= constraints/func.sdc
COMPARE_MARGIN ?= 6.0
COMPARE_NAME ?= r62
COMPARE_ROOT ?= build/timing_compare
COMPARE_OUT = $(COMPARE_ROOT)/$(COMPARE_NAME)
COMPARE_SESSIONS = $(COMPARE_OUT)/sessions

# $(call compare_timing,OUTPUT,SETUP,DATABASE,SLOW_SPEF,FAST_SPEF)
compare_timing = COMPARE_SETUP=$(2) COMPARE_DB=$(3) COMPARE_SLOW_SPEF=$(4) COMPARE_FAST_SPEF=$(5) COMPARE_SDC=$(COMPARE_SDC) \
	COMPARE_SIGNOFF_STA=$(COMPARE_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tcl \
	COMPARE_ENDPOINTS=$(COMPARE_SESSIONS)/endpoints.txt COMPARE_OUT=$(1)
# OpenROAD reads sign-off's copy of the layout, whose names hold plain slashes, so it gets a copy of the flow's SPEF
# with the same names
compare_openroad = $(call compare_timing,$(COMPARE_SESSIONS)/$(1),$(2),$(COMPARE_SIGNOFF)/layout/final.odb,$(3),$(4)) \
	openroad -no_splash -threads 4 -exit scripts/timing_compare.tcl > $(COMPARE_SESSIONS)/$(1).log 2>&1 \
	|| { tail -5 $(COMPARE_SESSIONS)/$(1).log; exit 1; }
SIGNOFF_SLOW_SPEF = $(COMPARE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
SIGNOFF_FAST_SPEF = $(COMPARE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
PLAIN_SPEF = $(COMPARE_SESSIONS)/flow_plain
compare_tables = python3 scripts/timing_compare.py --name $(1) --sessions $(2) --classes $(COMPARE_SESSIONS)/classes.txt \
	--flow-spef $(COMPARE_FLOW_SPEF).slow.spef --signoff-spef $(SIGNOFF_SLOW_SPEF) \
	--signoff-setup $(COMPARE_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv \
	--signoff-hold $(COMPARE_SIGNOFF)/timing/func/fast_1p32V_m40C/sta.tsv --out $(3)

.PHONY: timing-compare test-timing-compare

timing-compare: PATH_MARGIN = $(COMPARE_MARGIN)
timing-compare:
	rm -rf $(COMPARE_OUT)
	mkdir -p $(COMPARE_SESSIONS)
	$(call path_classes,$(COMPARE_DB),$(COMPARE_FLOW_SPEF).slow.spef,$(COMPARE_SDC),$(COMPARE_OUT)/classes)
	awk '/^Worst path of each class/ { listed = 1; next } \
		listed && $$1 ~ /^(sram_read|sram_input|port|crossing|wire|logic)$$/ && $$2 ~ /^-?[0-9.]+$$/ { print $$2, $$1, $$NF }' \
		$(COMPARE_OUT)/classes.txt | sort -g | cut -d' ' -f2- > $(COMPARE_SESSIONS)/classes.txt
	test -s $(COMPARE_SESSIONS)/classes.txt || { echo "no class paths in $(COMPARE_OUT)/classes.txt"; exit 1; }
	cut -d' ' -f2 $(COMPARE_SESSIONS)/classes.txt | sort -u > $(COMPARE_SESSIONS)/endpoints.txt
	$(call compare_timing,$(COMPARE_SESSIONS)/flow,flow,$(COMPARE_DB),$(COMPARE_FLOW_SPEF).slow.spef,$(COMPARE_FLOW_SPEF).fast.spef) \
		$(call layout,scripts/timing_compare.tcl,$(COMPARE_SESSIONS)/flow.log)
	for corner in slow fast; do \
		sed -e '1,20s#^\*DIVIDER /#*DIVIDER |#' -e 's#\\/#/#g' $(COMPARE_FLOW_SPEF).$$corner.spef > $(PLAIN_SPEF).$$corner.spef || exit 1; \
	done
	$(call compare_openroad,flow_openroad,flow,$(PLAIN_SPEF).slow.spef,$(PLAIN_SPEF).fast.spef)
	$(call compare_openroad,flow_signoff_spef,flow,$(SIGNOFF_SLOW_SPEF),$(SIGNOFF_FAST_SPEF))
	$(call compare_openroad,signoff_flow_liberty,signoff_flow_liberty,$(SIGNOFF_SLOW_SPEF),$(SIGNOFF_FAST_SPEF))
	$(call compare_openroad,signoff,signoff,$(SIGNOFF_SLOW_SPEF),$(SIGNOFF_FAST_SPEF))
	$(call compare_openroad,signoff_flow_spef,signoff,$(PLAIN_SPEF).slow.spef,$(PLAIN_SPEF).fast.spef)
	$(call compare_tables,$(COMPARE_NAME),$(COMPARE_SESSIONS),$(COMPARE_OUT))

# A missing extraction must stop a session, and a path report cut short and a slack line cut in two must each stop
# the tables
COMPARE_CASES = $(COMPARE_ROOT)/cases
test-timing-compare:
	test -s $(COMPARE_SESSIONS)/flow.paths.rpt || { echo "no sessions in $(COMPARE_SESSIONS): run make timing-compare"; exit 1; }
	rm -rf $(COMPARE_CASES)
	mkdir -p $(COMPARE_CASES)/sessions
	! ( $(call compare_timing,$(COMPARE_CASES)/missing,flow,$(COMPARE_DB),$(COMPARE_CASES)/missing.slow.spef,$(COMPARE_FLOW_SPEF).fast.spef) \
		$(call layout,scripts/timing_compare.tcl,$(COMPARE_CASES)/missing.log) )
	grep -q 'cannot read $(COMPARE_CASES)/missing.slow.spef' $(COMPARE_CASES)/missing.log
	cp $(COMPARE_SESSIONS)/*.paths.rpt $(COMPARE_SESSIONS)/*.slacks.tsv $(COMPARE_SESSIONS)/*.limits.tsv $(COMPARE_CASES)/sessions/
	sed -i '/slack (MET)/d' $(COMPARE_CASES)/sessions/signoff.paths.rpt
	! $(call compare_tables,cut,$(COMPARE_CASES)/sessions,$(COMPARE_CASES)) 2> $(COMPARE_CASES)/cut_report.log
	grep -q 'signoff.paths.rpt: the path to .* has no startpoint, arrival or slack' $(COMPARE_CASES)/cut_report.log
	cp $(COMPARE_SESSIONS)/signoff.paths.rpt $(COMPARE_CASES)/sessions/
	{ head -n 1000 $(COMPARE_SESSIONS)/flow.slacks.tsv; sed -n 1001p $(COMPARE_SESSIONS)/flow.slacks.tsv | cut -c1-12; } \
		> $(COMPARE_CASES)/sessions/flow.slacks.tsv
	! $(call compare_tables,cut,$(COMPARE_CASES)/sessions,$(COMPARE_CASES)) 2> $(COMPARE_CASES)/cut_slacks.log
	grep -q 'flow.slacks.tsv:[0-9]*: cannot read' $(COMPARE_CASES)/cut_slacks.log
	@echo "timing comparison fails on a missing extraction, a cut path report and a cut slack list, as it must"
