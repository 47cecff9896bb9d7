# REVISION C ROUTE
# The spare reconnection leaves connect.def (revision A's final layout with the changed pins and without the changed
# nets' wires) and reports/changed_nets.txt in the revision C folder. Only those nets are routed, every other net is
# held as special wiring in a scratch session, and the routed nets are spliced back. REVC_BASE names revision A's
# flow folder, and REVC_ROUTE_DIR may name another folder than revision C's
REVC_ROUTE_DIR ?= $(REVC)
REVC_BASE ?= $(FLOW)
REVC_CHANGED = $(REVC_ROUTE_DIR)/reports/changed_nets.txt
REVC_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
REVC_LAYER_NAMES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
REVC_PYTHON = $(or $(PYTHON_EXE),python3)
# Layers that a metal-only change may draw on: the signal layers, not the grid's TopMetal1
REVC_METAL_LAYERS := 'Metal[1-5].*' 'Via[1-4].*'

.PHONY: revc-route revc-held-nets revc-mask-diff test-revc-route test-revc-held-nets test-revc-rule-spacing test-mask-diff

revc-route: $(REVC_ROUTE_DIR)/final/saltation.odb

# Held signal nets that the route's violations name are then taken into the next round with their wires, up to
# REVC_ROUTE_ROUNDS rounds; a violation on a clock net stops it. A layout that the checks at the end reject keeps its
# DEF for a look but loses its database, so that make runs the route again
REVC_ROUTED = $(REVC_ROUTE_DIR)/reports/rerouted_nets.txt
# The held signal nets over the used spares go first, since the base route left the spares' open outputs no way in
REVC_USED ?= $(REVC_ROUTE_DIR)/reports/used_spares.txt
REVC_CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
REVC_COVER_MARGIN ?= 1.0
REVC_ROUTE_ROUNDS ?= 4
# On the respun base the route left wires too near two flops' own pins (C9), which names no held net to take; the held
# nets within 3 um of such a place are taken then
REVC_INST_MARGIN ?= $(if $(RESPIN_SETTINGS),3.0)

$(REVC_ROUTE_DIR)/final/saltation.odb: $(REVC_ROUTE_DIR)/connect.def $(REVC_ROUTE_DIR)/reports/changed_nets.txt \
		flow/revc_route.py flow/revc_route.tcl flow/revc_final.tcl flow/settings.tcl $(RESPIN_SETTINGS) flow/timing.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(REVC_ROUTE_DIR)/route $(REVC_ROUTE_DIR)/logs
	rm -f $@
	if [ -s "$(REVC_USED)" ]; then \
		python3 flow/revc_route.py covering --def $(REVC_ROUTE_DIR)/connect.def --changed $(REVC_CHANGED) \
			--used $(REVC_USED) $(REVC_CELL_LEF:%=--cell-lef %) --margin $(REVC_COVER_MARGIN) --out $(REVC_ROUTED) || exit 1; \
	else cp $(REVC_CHANGED) $(REVC_ROUTED); fi
	for round in $$(seq $(REVC_ROUTE_ROUNDS)); do \
		python3 flow/revc_route.py scratch --def $(REVC_ROUTE_DIR)/connect.def --changed $(REVC_ROUTED) \
			--lef $(REVC_TECH_LEF) --out $(REVC_ROUTE_DIR)/route/scratch.def || exit 1; \
		( REVC_DIR=$(REVC_ROUTE_DIR) $(call layout,flow/revc_route.tcl,$(REVC_ROUTE_DIR)/logs/revc_route.log) ) || exit 1; \
		python3 flow/revc_route.py splice --def $(REVC_ROUTE_DIR)/connect.def --routed $(REVC_ROUTE_DIR)/route/routed.def \
			--changed $(REVC_ROUTED) --out $(REVC_ROUTE_DIR)/route/spliced.def || exit 1; \
		if ( REVC_DIR=$(REVC_ROUTE_DIR) $(call layout,flow/revc_final.tcl,$(REVC_ROUTE_DIR)/logs/revc_final.log) ); then \
			echo "ROUTE round $$round closed"; break; fi; \
		rm -f $@; \
		python3 flow/revc_route.py neighbours --def $(REVC_ROUTE_DIR)/connect.def --changed $(REVC_ROUTED) \
			--drc $(REVC_ROUTE_DIR)/reports/revc_route.drc.rpt $(REVC_INST_MARGIN:%=--inst-margin %) \
			$(if $(REVC_INST_MARGIN),--antenna $(REVC_ROUTE_DIR)/reports/revc_final.antenna.rpt) \
			--out $(REVC_ROUTED).next || exit 1; \
		if cmp -s $(REVC_ROUTED) $(REVC_ROUTED).next; then echo "ROUTE no held net to take after round $$round"; exit 1; fi; \
		mv $(REVC_ROUTED).next $(REVC_ROUTED); \
	done; test -e $@
	( $(call rule_spacing,$(REVC_ROUTE_DIR)/logs/revc_final.log,$(REVC_RULE_SPACING)) ) || { rm -f $@; exit 1; }
	cat $(REVC_ROUTE_DIR)/reports/revc_route.summary.txt $(REVC_ROUTE_DIR)/reports/revc_final.summary.txt \
		$(REVC_RULE_SPACING)

# RULE SPACING
# No new metal may lie inside the spacing of a held clock net's non-default rule. The router's check in the final
# session counts such places, and a count that cannot be read fails
REVC_RULE_SPACING = $(REVC_ROUTE_DIR)/reports/revc_rule_spacing.txt
# $(call rule_spacing,LOG,REPORT)
rule_spacing = places=$$($(call rule_spacing_places,$(1))) || { echo "FAIL cannot read the rule spacing count in $(1)"; exit 1; }; \
	echo "revc rule spacing: $$places places where metal lies inside a held net's non-default spacing" > $(2); \
	[ "$$places" = 0 ] || { echo "FAIL $$places places where metal lies inside a held net's non-default spacing ($(1))"; exit 1; }

# A clock rule widened to 2 um on every layer in a copy of the spliced layout, the first lines of a log, before the
# check, a warning in another form and a missing log must each fail, and so must a splice whose scratch route moved a held
# clock wire
REVC_RULE_CASES = $(REVC_ROUTE_DIR)/cases/rule_spacing

test-revc-rule-spacing: $(REVC_ROUTE_DIR)/final/saltation.odb
	rm -rf $(REVC_RULE_CASES)
	mkdir -p $(REVC_RULE_CASES)/wide/route $(REVC_RULE_CASES)/wide/logs
	awk '/^NONDEFAULTRULES / { rules = 1 } /^END NONDEFAULTRULES/ { rules = 0 } \
		rules && $$1 == "+" && $$2 == "LAYER" { for (i = 3; i < NF; i++) if ($$i == "SPACING") $$(i + 1) = 2000 } { print }' \
		$(REVC_ROUTE_DIR)/route/spliced.def > $(REVC_RULE_CASES)/wide/route/spliced.def
	( REVC_DIR=$(REVC_RULE_CASES)/wide $(call layout,flow/revc_final.tcl,$(REVC_RULE_CASES)/wide/logs/revc_final.log) )
	! ( $(call rule_spacing,$(REVC_RULE_CASES)/wide/logs/revc_final.log,$(REVC_RULE_CASES)/wide.txt) ) \
		> $(REVC_RULE_CASES)/wide.log
	grep -q '^revc rule spacing: [1-9][0-9]* places' $(REVC_RULE_CASES)/wide.txt
	cat $(REVC_RULE_CASES)/wide.log

	head -n 3 $(REVC_ROUTE_DIR)/logs/revc_final.log > $(REVC_RULE_CASES)/unchecked.log
	! ( $(call rule_spacing,$(REVC_RULE_CASES)/unchecked.log,$(REVC_RULE_CASES)/unchecked.txt) ) \
		> $(REVC_RULE_CASES)/unchecked.out
	grep -q '^FAIL cannot read' $(REVC_RULE_CASES)/unchecked.out
	$(call rule_spacing_reworded,$(REVC_RULE_CASES)/wide/logs/revc_final.log,$(REVC_RULE_CASES)/other_form.log)
	! ( $(call rule_spacing,$(REVC_RULE_CASES)/other_form.log,$(REVC_RULE_CASES)/other_form.txt) ) \
		> $(REVC_RULE_CASES)/other_form.out
	grep -q '^FAIL cannot read' $(REVC_RULE_CASES)/other_form.out
	! ( $(call rule_spacing,$(REVC_RULE_CASES)/missing.log,$(REVC_RULE_CASES)/missing.txt) ) > $(REVC_RULE_CASES)/missing.out 2>&1
	grep -q '^FAIL cannot read' $(REVC_RULE_CASES)/missing.out

	awk '/^NETS / { nets = 1 } nets && $$1 == "-" { ruled = / NONDEFAULTRULE / } \
		nets && ruled && !done && $$1 == "NEW" && $$3 == "(" && $$6 == ")" && $$7 == "(" && $$10 == ")" && $$8 == "*" { \
		$$4 += 480; done = 1 } { print }' $(REVC_ROUTE_DIR)/route/routed.def > $(REVC_RULE_CASES)/moved_clock.def
	! python3 flow/revc_route.py splice --def $(REVC_ROUTE_DIR)/connect.def --routed $(REVC_RULE_CASES)/moved_clock.def \
		--changed $(REVC_ROUTED) --out $(REVC_RULE_CASES)/moved_clock.out.def > $(REVC_RULE_CASES)/moved_clock.log
	grep -q 'the scratch route moved the wires of 1 held nets' $(REVC_RULE_CASES)/moved_clock.log
	@echo "the rule spacing count fails on a widened clock rule, an unchecked log, another form and a missing log, and the splice on a moved clock wire, as they must"

# HELD NETS
# Every net outside the changed ones, clock nets among them, every cell and fill cell, the pins and the grid must be
# exactly as in revision A
held_nets = python3 scripts/held_nets.py --before $(REVC_BASE)/final/saltation.def --after $(1) --changed $(2) \
	--report $(3).txt > $(3).log 2>&1; status=$$?; cat $(3).log; exit $$status

revc-held-nets: $(REVC_ROUTE_DIR)/final/saltation.odb
	$(call held_nets,$(REVC_ROUTE_DIR)/final/saltation.def,$(REVC_ROUTED),$(REVC_ROUTE_DIR)/reports/held_nets)

# A clock leaf with one segment moved by a track, a signal net outside the patch with one segment moved, a fill cell
# moved, a via definition changed and a missing changed-net list must each fail. The bad copies are made from revision C's final DEF
REVC_HELD_CASES = $(REVC_ROUTE_DIR)/cases/held_nets
# $(call move_segment,KIND,DEF,COPY): moves the first two-point segment of the first net of that kind (clock: a clock
# net that reaches a register clock pin) outside the changed nets, and writes the net's name to COPY.net
move_segment = awk -v kind=$(1) -v name_file=$(3).net \
	'NR == FNR { key = $$1; gsub(/\\/, "", key); changed[key] = 1; next } \
	/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	nets && $$1 == "-" { net = $$2; key = net; gsub(/\\/, "", key); header = 1; clock = 0; leaf = 0 } \
	nets && header { if (/ CLK \)/) leaf = 1; if (/\+ USE CLOCK/) clock = 1; if (/\+ USE/) header = 0 } \
	nets && !done && !header && !(key in changed) && (kind == "clock" ? clock && leaf : !clock) \
		&& $$1 == "NEW" && $$3 == "(" && $$6 == ")" && $$7 == "(" && $$10 == ")" && ($$8 == "*" || $$9 == "*") { \
		if ($$9 == "*") $$5 += 420; else $$4 += 480; \
		done = 1; print key > name_file } \
	{ print }' $(REVC_ROUTED) $(2) > $(3)

test-revc-held-nets: $(REVC_ROUTE_DIR)/final/saltation.odb
	rm -rf $(REVC_HELD_CASES)
	mkdir -p $(REVC_HELD_CASES)
	$(call move_segment,clock,$(REVC_ROUTE_DIR)/final/saltation.def,$(REVC_HELD_CASES)/clock.def)
	! ( $(call held_nets,$(REVC_HELD_CASES)/clock.def,$(REVC_ROUTED),$(REVC_HELD_CASES)/clock) )
	grep -qF "FAIL clock net $$(cat $(REVC_HELD_CASES)/clock.def.net) outside the changed nets has other wiring: 1 shapes gone, 1 new" \
		$(REVC_HELD_CASES)/clock.log
	$(call move_segment,signal,$(REVC_ROUTE_DIR)/final/saltation.def,$(REVC_HELD_CASES)/signal.def)
	! ( $(call held_nets,$(REVC_HELD_CASES)/signal.def,$(REVC_ROUTED),$(REVC_HELD_CASES)/signal) )
	grep -qF "FAIL net $$(cat $(REVC_HELD_CASES)/signal.def.net) outside the changed nets has other wiring: 1 shapes gone, 1 new" \
		$(REVC_HELD_CASES)/signal.log
	awk '/^COMPONENTS / { cells = 1 } /^END COMPONENTS/ { cells = 0 } \
		cells && !done && $$2 ~ /^FILLER_/ { for (i = 3; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 480; done = 1 } \
		if (done) print $$2 > "$(REVC_HELD_CASES)/fill.def.cell" } { print }' $(REVC_ROUTE_DIR)/final/saltation.def \
		> $(REVC_HELD_CASES)/fill.def
	! ( $(call held_nets,$(REVC_HELD_CASES)/fill.def,$(REVC_ROUTED),$(REVC_HELD_CASES)/fill) )
	grep -qF "FAIL cell $$(cat $(REVC_HELD_CASES)/fill.def.cell) moved" $(REVC_HELD_CASES)/fill.log
	awk '/^VIAS / { vias = 1 } /^END VIAS/ { vias = 0 } vias && !done && $$1 == "-" { sub(/;$$/, "+ ORIGIN 10 0 ;"); done = 1; \
		print $$2 > "$(REVC_HELD_CASES)/via.def.via" } { print }' $(REVC_ROUTE_DIR)/final/saltation.def > $(REVC_HELD_CASES)/via.def
	! ( $(call held_nets,$(REVC_HELD_CASES)/via.def,$(REVC_ROUTED),$(REVC_HELD_CASES)/via) )
	grep -qF "FAIL via $$(cat $(REVC_HELD_CASES)/via.def.via) changed or gone" $(REVC_HELD_CASES)/via.log
	! ( $(call held_nets,$(REVC_ROUTE_DIR)/final/saltation.def,$(REVC_HELD_CASES)/missing.txt,$(REVC_HELD_CASES)/missing) )
	grep -q "FAIL cannot read $(REVC_HELD_CASES)/missing.txt" $(REVC_HELD_CASES)/missing.log
	@echo "the held-net check fails on a moved clock segment, a moved signal segment, a moved fill cell, a changed via and a missing list, as it must"

# WHOLE ROUTE ON A TIE SWAP
# Loads move between nearby tie nets of one kind on revision A's final database, which keeps the function, and the
# route must give a layout that the held-net check and the route's own checks pass. A list that names a net the DEF
# lacks, a routed DEF without the changed nets' wires, a routed DEF with a cell moved and a short spliced into a
# changed net must each fail
REVC_SWAP = $(REVC_ROUTE_DIR)/tie_swap
REVC_SWAP_MOVES ?= 6

test-revc-route:
	rm -rf $(REVC_SWAP)
	mkdir -p $(REVC_SWAP)/logs
	TIE_SWAP_DB=$(REVC_BASE)/final/saltation.odb TIE_SWAP_DIR=$(REVC_SWAP) TIE_SWAP_MOVES=$(REVC_SWAP_MOVES) \
		$(call layout,tests/cases/revc_route/tie_swap.tcl,$(REVC_SWAP)/logs/tie_swap.log)
	grep '^TIE' $(REVC_SWAP)/logs/tie_swap.log
	$(MAKE) --no-print-directory revc-held-nets test-revc-held-nets test-revc-rule-spacing REVC_ROUTE_DIR=$(REVC_SWAP)
	grep -q "^nets rerouted: $$(wc -l < $(REVC_SWAP)/reports/changed_nets.txt) of $$(wc -l < $(REVC_SWAP)/reports/changed_nets.txt)" \
		$(REVC_SWAP)/reports/held_nets.log

	printf 'no_such_net\n' > $(REVC_SWAP)/cases/unknown.txt
	! python3 flow/revc_route.py scratch --def $(REVC_SWAP)/connect.def --changed $(REVC_SWAP)/cases/unknown.txt \
		--lef $(REVC_TECH_LEF) --out $(REVC_SWAP)/cases/unknown.def > $(REVC_SWAP)/cases/unknown.log
	grep -q 'connect.def has no net no_such_net' $(REVC_SWAP)/cases/unknown.log
	! python3 flow/revc_route.py splice --def $(REVC_SWAP)/connect.def --routed $(REVC_SWAP)/connect.def \
		--changed $(REVC_SWAP)/reports/changed_nets.txt --out $(REVC_SWAP)/cases/unrouted.def > $(REVC_SWAP)/cases/unrouted.log
	grep -q '[0-9]* changed nets have no wiring' $(REVC_SWAP)/cases/unrouted.log
	awk '/^COMPONENTS / { cells = 1 } cells && !done && $$1 == "-" { for (i = 3; i < NF; i++) if ($$i == "PLACED") \
		{ $$(i + 2) += 480; done = 1 } } { print }' $(REVC_SWAP)/route/routed.def > $(REVC_SWAP)/cases/moved_cell.def
	! python3 flow/revc_route.py splice --def $(REVC_SWAP)/connect.def --routed $(REVC_SWAP)/cases/moved_cell.def \
		--changed $(REVC_SWAP)/reports/changed_nets.txt --out $(REVC_SWAP)/cases/moved_cell.out.def > $(REVC_SWAP)/cases/moved_cell.log
	grep -q 'the scratch route changed 1 cells' $(REVC_SWAP)/cases/moved_cell.log

	mkdir -p $(REVC_SWAP)/cases/short/route
	awk 'NR == FNR { changed[$$1] = 1; next } /^NETS / { nets = 1 } nets && $$1 == "-" { net = $$2; gsub(/\\/, "", net) } \
		nets && !(net in changed) && $$1 == "NEW" && $$2 ~ /^Metal[2-5]$$/ && $$3 == "(" && $$7 == "(" && $$NF != ";" \
		{ print; exit }' \
		$(REVC_SWAP)/reports/changed_nets.txt $(REVC_SWAP)/route/spliced.def > $(REVC_SWAP)/cases/short/held_wire.txt
	awk -v wire="$$(cat $(REVC_SWAP)/cases/short/held_wire.txt)" 'NR == FNR { changed[$$1] = 1; next } \
		/^NETS / { nets = 1 } nets && $$1 == "-" { net = $$2; gsub(/\\/, "", net) } \
		{ print } nets && !done && (net in changed) && $$1 == "+" && $$2 == "ROUTED" { print wire; done = 1 }' \
		$(REVC_SWAP)/reports/changed_nets.txt $(REVC_SWAP)/route/spliced.def > $(REVC_SWAP)/cases/short/route/spliced.def
	! ( REVC_DIR=$(REVC_SWAP)/cases/short $(call layout,flow/revc_final.tcl,$(REVC_SWAP)/cases/short.log) )
	grep -q 'revc final: [1-9][0-9]* router violations' $(REVC_SWAP)/cases/short.log
	@echo "the route holds every other net on a tie swap, and fails on an unknown net, an unrouted net, a moved cell and a short, as it must"

# MASKS
# Layer by layer, revision C's GDS against revision A's; a layer outside Metal1 to Metal5 and Via1 to Via4 that
# differs fails
mask_diff = $(REVC_PYTHON) scripts/mask_diff.py --reference $(1) --revision $(2) --layers $(REVC_LAYER_NAMES) \
	--threads 4 $(3) --report $(4).txt > $(4).log 2>&1; status=$$?; cat $(4).log; exit $$status

revc-mask-diff: $(REVC_BASE)/final/saltation.gds $(REVC_ROUTE_DIR)/final/saltation.gds
	$(call mask_diff,$(REVC_BASE)/final/saltation.gds,$(REVC_ROUTE_DIR)/final/saltation.gds,\
		$(REVC_METAL_LAYERS:%=--allow %),$(REVC_ROUTE_DIR)/reports/mask_diff)

# A box of 20 um2 on Metal3 in an empty corner must show on that layer alone, with that area; a box on Activ in a fill
# cell must fail, as a base layer; a file that does not exist must fail
MASK_CASES = $(REVC_ROUTE_DIR)/cases/mask_diff
add_shape = $(REVC_PYTHON) tests/cases/mask_diff/add_shape.py --gds $(REVC_BASE)/final/saltation.gds

test-mask-diff: $(REVC_BASE)/final/saltation.gds
	rm -rf $(MASK_CASES)
	mkdir -p $(MASK_CASES)
	$(add_shape) --out $(MASK_CASES)/metal3.gds --layer 30/0 --box 1,1,11,3
	$(call mask_diff,$(REVC_BASE)/final/saltation.gds,$(MASK_CASES)/metal3.gds,$(REVC_METAL_LAYERS:%=--allow %),$(MASK_CASES)/metal3)
	grep -q '^1 of [0-9]* layers differ: Metal3.drawing (30/0)$$' $(MASK_CASES)/metal3.log
	grep -Eq '^30/0 +Metal3.drawing +20.0000 +0.0000 +20.0000 ' $(MASK_CASES)/metal3.log
	$(add_shape) --out $(MASK_CASES)/activ.gds --layer 1/0 --box 0.2,1.5,0.6,2.0 --cell sg13g2_fill_2
	! ( $(call mask_diff,$(REVC_BASE)/final/saltation.gds,$(MASK_CASES)/activ.gds,$(REVC_METAL_LAYERS:%=--allow %),$(MASK_CASES)/activ) )
	grep -q 'FAIL Activ.drawing (1/0) differs by [0-9.]* um2 and 0 labels, outside the layers allowed to change' \
		$(MASK_CASES)/activ.log
	! ( $(call mask_diff,$(REVC_BASE)/final/saltation.gds,$(MASK_CASES)/missing.gds,,$(MASK_CASES)/missing) )
	grep -q 'FAIL cannot read $(MASK_CASES)/missing.gds' $(MASK_CASES)/missing.log
	@echo "the mask comparison finds the Metal3 box alone and fails on a base layer and a missing file, as it must"
