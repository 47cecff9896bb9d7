# TIMING AGAINST SIGN-OFF
# The worst setup path of a routed layout and the worst of each path class, reported by the flow and by sign-off
# stage by stage, and the sessions between them that move one thing at a time: the timer, the extraction, the scan
# case analysis and corners, and the standard-cell Liberty. Endpoint slacks, slews and loads are compared too.
# Hold at the fast corner is compared the same way at the SRAM data inputs that sign-off reads closest.
# COMPARE_LAYOUT names a flow folder, COMPARE_SIGNOFF the sign-off run folder of the same layout. Its timing scripts,
# parasitics and layout copy may each be taken from another sign-off run of that layout
COMPARE_LAYOUT ?= build/r62_flow
COMPARE_SIGNOFF ?= build/signoff/r62_record
COMPARE_SIGNOFF_TIMING ?= $(COMPARE_SIGNOFF)/timing/func
COMPARE_SIGNOFF_SPEF ?= $(COMPARE_SIGNOFF)/parasitics
COMPARE_SIGNOFF_DB ?= $(COMPARE_SIGNOFF)/layout/final.odb
COMPARE_DB ?= $(COMPARE_LAYOUT)/final/saltation.odb
COMPARE_FLOW_SPEF ?= $(COMPARE_LAYOUT)/parasitics/final
COMPARE_SDC ?= constraints/func.sdc
COMPARE_MARGIN ?= 6.0
COMPARE_HOLD_PIN ?= u_ref2/u_macro/A_DIN[61]
COMPARE_HOLD_COUNT ?= 10
# One more session extracts the flow's layout again with the cut resistances that this file gives, so that the hold
# tables show what is left once the flow extracts as sign-off does
COMPARE_CUT_SETTINGS ?= flow/settings_150.tcl
COMPARE_NAME ?= r62
COMPARE_ROOT ?= build/timing_compare
COMPARE_OUT = $(COMPARE_ROOT)/$(COMPARE_NAME)
COMPARE_SESSIONS = $(COMPARE_OUT)/sessions
SIGNOFF_SLOW_CORNER = slow_1p08V_125C
SIGNOFF_FAST_CORNER = fast_1p32V_m40C

# $(call compare_timing,OUTPUT,SETUP,DATABASE,SLOW_SPEF,FAST_SPEF[,SIGN-OFF CORNER])
compare_timing = COMPARE_SETUP=$(2) COMPARE_DB=$(3) COMPARE_SLOW_SPEF=$(4) COMPARE_FAST_SPEF=$(5) COMPARE_SDC=$(COMPARE_SDC) \
	COMPARE_SIGNOFF_STA=$(COMPARE_SIGNOFF_TIMING)/$(or $(6),$(SIGNOFF_SLOW_CORNER))/sta.tcl \
	COMPARE_ENDPOINTS=$(COMPARE_SESSIONS)/endpoints.txt COMPARE_HOLD_ENDPOINTS=$(COMPARE_SESSIONS)/hold_endpoints.txt \
	COMPARE_OUT=$(1)
# OpenROAD reads sign-off's copy of the layout, whose names hold plain slashes, so it gets a copy of the flow's SPEF
# with the same names. A session under sign-off's setup runs once for each corner
# $(call compare_openroad,SESSION,SETUP,SLOW_SPEF,FAST_SPEF[,SIGN-OFF CORNER])
compare_openroad = $(call compare_timing,$(COMPARE_SESSIONS)/$(1),$(2),$(COMPARE_SIGNOFF_DB),$(3),$(4),$(5)) \
	openroad -no_splash -threads 4 -exit scripts/timing_compare.tcl > $(COMPARE_SESSIONS)/$(1)$(if $(5),.$(5)).log 2>&1 \
	|| { tail -5 $(COMPARE_SESSIONS)/$(1)$(if $(5),.$(5)).log; exit 1; }
SIGNOFF_SLOW_SPEF = $(COMPARE_SIGNOFF_SPEF)/$(SIGNOFF_SLOW_CORNER).spef
SIGNOFF_FAST_SPEF = $(COMPARE_SIGNOFF_SPEF)/$(SIGNOFF_FAST_CORNER).spef
SIGNOFF_HOLD_TSV = $(COMPARE_SIGNOFF_TIMING)/$(SIGNOFF_FAST_CORNER)/sta.tsv
PLAIN_SPEF = $(COMPARE_SESSIONS)/flow_plain
# Where the session that extracts the layout again writes its SPEF
CUT_SPEF = $(COMPARE_SESSIONS)/flow_cut_spef.extraction/parasitics/final
compare_tables = python3 scripts/timing_compare.py --name $(1) --sessions $(2) --classes $(COMPARE_SESSIONS)/classes.txt \
	--flow-spef $(COMPARE_FLOW_SPEF).slow.spef --signoff-spef $(SIGNOFF_SLOW_SPEF) \
	--signoff-setup $(COMPARE_SIGNOFF_TIMING)/$(SIGNOFF_SLOW_CORNER)/sta.tsv --signoff-hold $(SIGNOFF_HOLD_TSV) \
	--hold-endpoints $(COMPARE_SESSIONS)/hold_endpoints.txt --out $(3)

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
	awk -F'\t' '$$1 == "slack" && $$2 == "min" && $$3 == "hold" && $$6 ~ /\/u_macro\/[^\/]+$$/ { print $$5, $$6 }' \
		$(SIGNOFF_HOLD_TSV) | sort -g | head -n $(COMPARE_HOLD_COUNT) | cut -d' ' -f2 > $(COMPARE_SESSIONS)/hold_worst.txt
	test $$(wc -l < $(COMPARE_SESSIONS)/hold_worst.txt) -eq $(COMPARE_HOLD_COUNT) \
		|| { echo "fewer than $(COMPARE_HOLD_COUNT) SRAM hold endpoints in $(SIGNOFF_HOLD_TSV)"; exit 1; }
	{ echo '$(COMPARE_HOLD_PIN)'; cat $(COMPARE_SESSIONS)/hold_worst.txt; } | awk '!listed[$$0]++' \
		> $(COMPARE_SESSIONS)/hold_endpoints.txt
	$(call compare_timing,$(COMPARE_SESSIONS)/flow,flow,$(COMPARE_DB),$(COMPARE_FLOW_SPEF).slow.spef,$(COMPARE_FLOW_SPEF).fast.spef) \
		$(call layout,scripts/timing_compare.tcl,$(COMPARE_SESSIONS)/flow.log)
	COMPARE_CUT_SETTINGS=$(COMPARE_CUT_SETTINGS) \
		$(call compare_timing,$(COMPARE_SESSIONS)/flow_cut_spef,flow,$(COMPARE_DB),$(CUT_SPEF).slow.spef,$(CUT_SPEF).fast.spef) \
		$(call layout,scripts/timing_compare.tcl,$(COMPARE_SESSIONS)/flow_cut_spef.log)
	for corner in slow fast; do \
		sed -e '1,20s#^\*DIVIDER /#*DIVIDER |#' -e 's#\\/#/#g' $(COMPARE_FLOW_SPEF).$$corner.spef > $(PLAIN_SPEF).$$corner.spef || exit 1; \
	done
	$(call compare_openroad,flow_openroad,flow,$(PLAIN_SPEF).slow.spef,$(PLAIN_SPEF).fast.spef)
	$(call compare_openroad,flow_signoff_spef,flow,$(SIGNOFF_SLOW_SPEF),$(SIGNOFF_FAST_SPEF))
	$(call compare_openroad,signoff_flow_liberty,signoff_flow_liberty,$(SIGNOFF_SLOW_SPEF),$(SIGNOFF_FAST_SPEF))
	$(call compare_openroad,signoff,signoff,$(SIGNOFF_SLOW_SPEF),$(SIGNOFF_FAST_SPEF))
	$(call compare_openroad,signoff_flow_spef,signoff,$(PLAIN_SPEF).slow.spef,$(PLAIN_SPEF).fast.spef)
	$(call compare_openroad,signoff_flow_liberty,signoff_flow_liberty,$(SIGNOFF_SLOW_SPEF),$(SIGNOFF_FAST_SPEF),$(SIGNOFF_FAST_CORNER))
	$(call compare_openroad,signoff,signoff,$(SIGNOFF_SLOW_SPEF),$(SIGNOFF_FAST_SPEF),$(SIGNOFF_FAST_CORNER))
	$(call compare_openroad,signoff_flow_spef,signoff,$(PLAIN_SPEF).slow.spef,$(PLAIN_SPEF).fast.spef,$(SIGNOFF_FAST_CORNER))
	$(call compare_tables,$(COMPARE_NAME),$(COMPARE_SESSIONS),$(COMPARE_OUT))

# A missing extraction must stop a session, and a path report cut short, a slack line cut in two and a hold path
# report cut short must each stop the tables
COMPARE_CASES = $(COMPARE_ROOT)/cases
test-timing-compare:
	test -s $(COMPARE_SESSIONS)/flow.paths.rpt || { echo "no sessions in $(COMPARE_SESSIONS): run make timing-compare"; exit 1; }
	rm -rf $(COMPARE_CASES)
	mkdir -p $(COMPARE_CASES)/sessions
	! ( $(call compare_timing,$(COMPARE_CASES)/missing,flow,$(COMPARE_DB),$(COMPARE_CASES)/missing.slow.spef,$(COMPARE_FLOW_SPEF).fast.spef) \
		$(call layout,scripts/timing_compare.tcl,$(COMPARE_CASES)/missing.log) )
	grep -q 'cannot read $(COMPARE_CASES)/missing.slow.spef' $(COMPARE_CASES)/missing.log
	cp $(COMPARE_SESSIONS)/*.paths.rpt $(COMPARE_SESSIONS)/*.slacks.tsv $(COMPARE_SESSIONS)/*.limits.tsv \
		$(COMPARE_SESSIONS)/*.hold.rpt $(COMPARE_SESSIONS)/*.hold_slacks.tsv $(COMPARE_CASES)/sessions/
	sed -i '/slack (MET)/d' $(COMPARE_CASES)/sessions/signoff.paths.rpt
	! $(call compare_tables,cut,$(COMPARE_CASES)/sessions,$(COMPARE_CASES)) 2> $(COMPARE_CASES)/cut_report.log
	grep -q 'signoff.paths.rpt: the path to .* has no startpoint, arrival or slack' $(COMPARE_CASES)/cut_report.log
	cp $(COMPARE_SESSIONS)/signoff.paths.rpt $(COMPARE_CASES)/sessions/
	{ head -n 1000 $(COMPARE_SESSIONS)/flow.slacks.tsv; sed -n 1001p $(COMPARE_SESSIONS)/flow.slacks.tsv | cut -c1-12; } \
		> $(COMPARE_CASES)/sessions/flow.slacks.tsv
	! $(call compare_tables,cut,$(COMPARE_CASES)/sessions,$(COMPARE_CASES)) 2> $(COMPARE_CASES)/cut_slacks.log
	grep -q 'flow.slacks.tsv:[0-9]*: cannot read' $(COMPARE_CASES)/cut_slacks.log
	cp $(COMPARE_SESSIONS)/flow.slacks.tsv $(COMPARE_CASES)/sessions/
	last=$$(grep -n 'data arrival time' $(COMPARE_SESSIONS)/signoff.hold.rpt | tail -n 1 | cut -d: -f1) \
		&& head -n $$last $(COMPARE_SESSIONS)/signoff.hold.rpt > $(COMPARE_CASES)/sessions/signoff.hold.rpt
	! $(call compare_tables,cut,$(COMPARE_CASES)/sessions,$(COMPARE_CASES)) 2> $(COMPARE_CASES)/cut_hold.log
	grep -q 'signoff.hold.rpt: the path to .* has no startpoint, arrival or slack' $(COMPARE_CASES)/cut_hold.log
	@echo "timing comparison fails on a missing extraction, a cut path report, a cut slack list and a cut hold path" \
		"report, as it must"
