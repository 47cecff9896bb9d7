# SPARE POOL
# The spare cells of a layout against the record that the pool stage wrote: groups, count by master, spare ties and
# the free slots of their nets and of the spare flops' reset nets, the farthest logic from a grid cluster and the
# join spares' distance to the tap registers. SPARE_LAYOUT may name another flow folder, SPARE_DB a placed database
# of it, and SPARE_USED a file of the spares that a metal-only change took, one name a line
SPARE_LAYOUT ?= $(FLOW)
SPARE_DB ?= $(SPARE_LAYOUT)/final/saltation.odb
SPARE_RECORD ?= $(SPARE_LAYOUT)/reports/spare_pool.tsv
SPARE_USED ?=
SPARE_DIR = $(CHECK_ROOT)/spare_pool
# $(call spare_pool,DATABASE,RECORD,OUTPUT[,USED])
spare_pool = SPARE_DB=$(1) SPARE_RECORD=$(2) SPARE_TABLE=$(3).txt SPARE_USED=$(4) \
	$(call layout,scripts/spare_pool.tcl,$(3).log)

.PHONY: spare-pool test-spare-pool

spare-pool:
	mkdir -p $(SPARE_DIR)
	( $(call spare_pool,$(SPARE_DB),$(SPARE_RECORD),$(SPARE_DIR)/spare_pool,$(SPARE_USED)) ); status=$$?; \
		test ! -e $(SPARE_DIR)/spare_pool.txt || cat $(SPARE_DIR)/spare_pool.txt; exit $$status

# The layout must pass. Copies of it with a spare moved, resized or removed, a spare output given a load, and faults
# of the spare flops, ties and reset nets, and a record that is missing, cut, repeated or empty, must each fail on
# their own message. A spare wired into the logic must pass once it is listed as used, and a listed spare that is
# still tied must fail. Each case script names the spares that it changed in its log
SPARE_CASES = $(SPARE_DIR)/cases
SPARE_CASE_SCRIPTS := tests/cases/spare_pool
# $(call spare_case,NAME): the layout changed by the case's script
spare_case = SPARE_DB=$(SPARE_DB) CASE_DB=$(SPARE_CASES)/$(1).odb \
	$(call layout,$(SPARE_CASE_SCRIPTS)/$(1).tcl,$(SPARE_CASES)/$(1)_db.log)
# $(call spare_named,CASE,KEY): the spare or net that the case's script names under the key
spare_named = $$(sed -n 's/^$(2) //p' $(SPARE_CASES)/$(1)_db.log)
# $(call spare_fails,CASE): the check must fail on the case's layout
spare_fails = ! ( $(call spare_pool,$(SPARE_CASES)/$(1).odb,$(SPARE_RECORD),$(SPARE_CASES)/$(1)) )

test-spare-pool:
	rm -rf $(SPARE_CASES)
	mkdir -p $(SPARE_CASES)
	$(call spare_pool,$(SPARE_DB),$(SPARE_RECORD),$(SPARE_CASES)/base)
	$(call spare_case,moved_spare)
	$(call spare_fails,moved_spare)
	grep -q "^FAIL $(call spare_named,moved_spare,MOVED) moved: at " $(SPARE_CASES)/moved_spare.txt
	$(call spare_case,resized_spare)
	$(call spare_fails,resized_spare)
	grep -q "^FAIL $(call spare_named,resized_spare,RESIZED) resized: sg13g2_inv_2, recorded sg13g2_inv_1" \
		$(SPARE_CASES)/resized_spare.txt
	$(call spare_case,removed_spare)
	$(call spare_fails,removed_spare)
	grep -q "^FAIL $(call spare_named,removed_spare,REMOVED) removed: sg13g2_nand2_1 in the record, not in the layout" \
		$(SPARE_CASES)/removed_spare.txt
	$(call spare_case,loaded_spare)
	$(call spare_fails,loaded_spare)
	grep -q "^FAIL $(call spare_named,loaded_spare,LOADED) output [A-Z]* drives 1 loads: " $(SPARE_CASES)/loaded_spare.txt

	! ( $(call spare_pool,$(SPARE_DB),$(SPARE_CASES)/missing.tsv,$(SPARE_CASES)/missing) )
	grep -q 'cannot read $(SPARE_CASES)/missing.tsv' $(SPARE_CASES)/missing.log
	test ! -e $(SPARE_CASES)/missing.txt
	lines=$$(wc -l < $(SPARE_RECORD)); head -n $$((lines / 2)) $(SPARE_RECORD) > $(SPARE_CASES)/cut.tsv; \
		sed -n "$$((lines / 2 + 1))p" $(SPARE_RECORD) | cut -c 1-20 | tr -d '\n' >> $(SPARE_CASES)/cut.tsv
	! ( $(call spare_pool,$(SPARE_DB),$(SPARE_CASES)/cut.tsv,$(SPARE_CASES)/cut) )
	grep -q "^FAIL unparsed line $$(wc -l < $(SPARE_CASES)/cut.tsv | awk '{ print $$1 + 1 }') of $(SPARE_CASES)/cut.tsv: " \
		$(SPARE_CASES)/cut.txt
	grep -q "^FAIL spare_[a-z0-9_]* (sg13g2_[a-z0-9_]*) is in the layout, not in the record" $(SPARE_CASES)/cut.txt
	sed '2p' $(SPARE_RECORD) > $(SPARE_CASES)/repeated.tsv
	! ( $(call spare_pool,$(SPARE_DB),$(SPARE_CASES)/repeated.tsv,$(SPARE_CASES)/repeated) )
	grep -q "^FAIL line 3 of $(SPARE_CASES)/repeated.tsv lists $$(sed -n '2s/\t.*//p' $(SPARE_RECORD)) again" \
		$(SPARE_CASES)/repeated.txt
	head -n 1 $(SPARE_RECORD) > $(SPARE_CASES)/empty.tsv
	! ( $(call spare_pool,$(SPARE_DB),$(SPARE_CASES)/empty.tsv,$(SPARE_CASES)/empty) )
	grep -q "^FAIL $(SPARE_CASES)/empty.tsv lists no spare" $(SPARE_CASES)/empty.txt
	grep -q "^FAIL no grid cluster in the layout" $(SPARE_CASES)/empty.txt
	sed '1s/^name/instance/' $(SPARE_RECORD) > $(SPARE_CASES)/header.tsv
	! ( $(call spare_pool,$(SPARE_DB),$(SPARE_CASES)/header.tsv,$(SPARE_CASES)/header) )
	grep -q "^FAIL unparsed line 1 of $(SPARE_CASES)/header.tsv, not the header" $(SPARE_CASES)/header.txt

	$(call spare_case,wiring_faults)
	$(call spare_fails,wiring_faults)
	grep -q "^FAIL $(call spare_named,wiring_faults,UNTIED) input A is on [^ ]*, not on a spare tie" \
		$(SPARE_CASES)/wiring_faults.txt
	grep -q "^FAIL $(call spare_named,wiring_faults,SCAN) Q drives [^ ]*, not a scan input of the chain" \
		$(SPARE_CASES)/wiring_faults.txt
	grep -q "^FAIL $(call spare_named,wiring_faults,COMPLEMENT) Q_N drives 1 loads" $(SPARE_CASES)/wiring_faults.txt
	grep -q "^FAIL $(call spare_named,wiring_faults,OPEN) SCE is unconnected" $(SPARE_CASES)/wiring_faults.txt
	grep -q "^FAIL $(call spare_named,wiring_faults,UNFIXED) is not fixed: PLACED" $(SPARE_CASES)/wiring_faults.txt
	grep -q "^FAIL $(call spare_named,wiring_faults,FLOATING) input B1 is unconnected" $(SPARE_CASES)/wiring_faults.txt
	grep -q "^FAIL $(call spare_named,wiring_faults,DATA) D is on [^ ]*, not on a spare tie" $(SPARE_CASES)/wiring_faults.txt
	grep -q "^FAIL $(call spare_named,wiring_faults,RESET_TIED) RESET_B is on [^ ]*, not on a reset net" \
		$(SPARE_CASES)/wiring_faults.txt
	grep -q "^FAIL $(call spare_named,wiring_faults,TIED_RESET) RESET_B is on [^ ]*, not on a spare tie-high" \
		$(SPARE_CASES)/wiring_faults.txt
	grep -q "^FAIL spare tie net $(call spare_named,wiring_faults,FULL_TIE) has 8 loads, no free slot" \
		$(SPARE_CASES)/wiring_faults.txt
	grep -q "^FAIL spare tie net $(call spare_named,wiring_faults,FOREIGN) loads [^ ]*, which is not a spare" \
		$(SPARE_CASES)/wiring_faults.txt
	grep -q "^FAIL reset net $(call spare_named,wiring_faults,FULL_RESET) of .* has 8 loads, no free slot" \
		$(SPARE_CASES)/wiring_faults.txt
	grep -q "^FAIL no u_resampler/tap_samples register in the layout" $(SPARE_CASES)/wiring_faults.txt

	$(call spare_case,used_inverter)
	echo "$(call spare_named,used_inverter,USED)" > $(SPARE_CASES)/used_inverter.list
	$(call spare_pool,$(SPARE_CASES)/used_inverter.odb,$(SPARE_RECORD),$(SPARE_CASES)/used_inverter,$(SPARE_CASES)/used_inverter.list)
	grep -q "^  $$(cat $(SPARE_CASES)/used_inverter.list) *sg13g2_inv_1 " $(SPARE_CASES)/used_inverter.txt
	tail -n 1 $(SPARE_CASES)/used_inverter.txt | grep -q '^SPARE POOL PASS$$'
	printf "%s\n%s\nspare_tie_g0_0\n" "$(call spare_named,used_inverter,TIED)" "$(call spare_named,used_inverter,TIED_FLOP)" \
		> $(SPARE_CASES)/still_tied.list
	! ( $(call spare_pool,$(SPARE_CASES)/used_inverter.odb,$(SPARE_RECORD),$(SPARE_CASES)/still_tied,$(SPARE_CASES)/still_tied.list) )
	grep -q "^FAIL used spare $$(head -n 1 $(SPARE_CASES)/still_tied.list) input A is still on spare tie net " \
		$(SPARE_CASES)/still_tied.txt
	grep -q "^FAIL used spare $$(head -n 1 $(SPARE_CASES)/still_tied.list) drives nothing" $(SPARE_CASES)/still_tied.txt
	grep -q "^FAIL used spare $$(sed -n 2p $(SPARE_CASES)/still_tied.list) D is still on spare tie net " $(SPARE_CASES)/still_tied.txt
	grep -q "^FAIL used spare spare_tie_g0_0 is not a spare gate or flop of " $(SPARE_CASES)/still_tied.txt
	@echo "the spare pool check fails on every bad copy and record, and passes a used spare that is listed, as it must"
