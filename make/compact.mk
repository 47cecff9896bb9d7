# DERIVATIVE IN A COMPACT OUTLINE
# Revision A's RTL, constraints and netlist in 10% less die area, level saltation_compact: the same scripts in a
# folder of their own with the derivative's settings. Any target runs on it as compact-TARGET
COMPACT_FLOW ?= build/compact
COMPACT_SETTINGS := flow/settings_compact.tcl
COMPACT_LIMITS := signoff/saltation_compact.limits.toml
COMPACT_SIGNOFF_OUT := build/signoff/saltation_compact
COMPACT_SETTINGS_ARGS := --settings flow/settings.tcl $(RESPIN_SETTINGS:%=--settings %) --settings $(COMPACT_SETTINGS)
COMPACT_CASES = $(COMPACT_FLOW)/checks/cases
compact_make = $(MAKE) --no-print-directory FLOW=$(COMPACT_FLOW) LEVEL_SETTINGS=$(COMPACT_SETTINGS) \
	CHECK_ROOT=$(COMPACT_FLOW)/checks SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) MODES_LIMITS=$(COMPACT_LIMITS) \
	SIGNOFF_TOML=signoff/saltation_compact.toml EARLY_OUT=build/signoff/ci_early_compact $(1)

# BASE AND ECO
# The level is its release 1.8 layout (K10) with the reset flags and handshake loads of release 1.9 put in by an ECO,
# since a new run of the changed netlist in this outline overflowed global route by 1,056 tracks (K11). The base is
# release 1.8's RTL, remade from a patch, laid out with the level's settings in a folder of its own
COMPACT_BASE ?= build/compact_base
COMPACT_BASE_PATCH := eco/compact_base.patch
COMPACT_BASE_RTL := $(patsubst rtl/%,$(COMPACT_BASE)/rtl/%,$(RTL))
compact_base_make = $(call compact_make,FLOW=$(COMPACT_BASE) CHECK_ROOT=$(COMPACT_BASE)/checks RTL="$(COMPACT_BASE_RTL)" $(1))
compact_eco_make = $(MAKE) --no-print-directory ECO=$(COMPACT_FLOW) REVA_LAYOUT=$(COMPACT_BASE) ECO_NETLIST=$(NETLIST) \
	LEVEL_SETTINGS=$(COMPACT_SETTINGS) CHECK_ROOT=$(COMPACT_FLOW)/checks $(1)
# Checks on the level's layout: the ECO wrote these files, and no stage of the flow may remake them in its folder
COMPACT_ECO_FILES := $(COMPACT_FLOW)/final/saltation.odb $(COMPACT_FLOW)/final/saltation.gds \
	$(COMPACT_FLOW)/reports/final.summary.txt $(COMPACT_FLOW)/scan_chains.txt
compact_layout_make = $(call compact_make,$(COMPACT_ECO_FILES:%=-o %) $(1))
# The layout's cells come from the base's netlist and from the patched one, as in revision B's checks
COMPACT_NETLISTS = CELL_NETLIST="$(COMPACT_BASE)/synth/saltation.v $(COMPACT_FLOW)/synth/saltation.v" \
	POWER_NETLIST="$(COMPACT_BASE)/synth/saltation.v $(COMPACT_FLOW)/synth/saltation.v"

$(COMPACT_BASE)/rtl/patched: $(RTL) $(COMPACT_BASE_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(RTL) $(@D)/
	patch -s -p1 --no-backup-if-mismatch -d $(COMPACT_BASE) < $(COMPACT_BASE_PATCH)
	touch $@

$(COMPACT_BASE)/floorplan.odb: flow/pin_table_compact.txt

.PHONY: compact-pin-table test-compact-pin-table test-compact-corridor compact-ci compact-layout compact-signoff compact-own-checks compact-netlist-check \
	test-compact-netlist-check compact-layout-targets test-compact-layout-targets

$(COMPACT_FLOW)/floorplan.odb: flow/pin_table_compact.txt

# PIN TABLE
# The committed table must be what its generator writes from revision A's table and the settings
COMPACT_PIN_COMMAND = python3 scripts/compact_pin_table.py --table flow/pin_table.txt --settings flow/settings.tcl \
	--settings $(COMPACT_SETTINGS) --out

compact-pin-table:
	mkdir -p $(COMPACT_FLOW)
	$(COMPACT_PIN_COMMAND) $(COMPACT_FLOW)/pin_table_compact.txt
	tail -n +2 $(COMPACT_FLOW)/pin_table_compact.txt > $(COMPACT_FLOW)/pin_table_body.txt
	tail -n +2 flow/pin_table_compact.txt | cmp - $(COMPACT_FLOW)/pin_table_body.txt

# The committed table made with the first north pin one track east must differ from the generator's output
test-compact-pin-table:
	mkdir -p $(COMPACT_CASES)/pin_table
	sed 's/^set north_pin_first_x .*/set north_pin_first_x 809.76/' $(COMPACT_SETTINGS) > $(COMPACT_CASES)/pin_table/moved.tcl
	python3 scripts/compact_pin_table.py --table flow/pin_table.txt --settings flow/settings.tcl \
		--settings $(COMPACT_CASES)/pin_table/moved.tcl --out $(COMPACT_CASES)/pin_table/moved.txt
	! $(MAKE) --no-print-directory compact-pin-table COMPACT_PIN_COMMAND="cp $(COMPACT_CASES)/pin_table/moved.txt" \
		> $(COMPACT_CASES)/pin_table/moved.log 2>&1
	grep -q 'differ' $(COMPACT_CASES)/pin_table/moved.log
	@echo "the committed pin table differs from one made with a moved first pin, as it must"

# CORRIDOR
# The floorplan must stop on the compact outline under revision A's minimum corridor of 400 um
test-compact-corridor: $(COMPACT_FLOW)/synth/saltation.v
	rm -rf $(COMPACT_CASES)/corridor
	mkdir -p $(COMPACT_CASES)/corridor
	! ( FLOW_DIR=$(COMPACT_CASES)/corridor NETLIST=$(COMPACT_FLOW)/synth/saltation.v \
		LEVEL_SETTINGS=tests/cases/layout_targets/compact_corridor_400.tcl \
		$(call layout,flow/floorplan.tcl,$(COMPACT_CASES)/corridor/floorplan.log) )
	grep -q 'leaves a corridor of 343.2[0-9]* um, under 400.0 um' $(COMPACT_CASES)/corridor/floorplan.log
	@echo "the floorplan stops on the compact outline under a 400 um corridor, as it must"

# NETLIST
# The derivative synthesizes revision A's RTL with revision A's script and constraints, and its netlist must be
# revision A's, byte for byte
COMPACT_NETLIST ?= $(COMPACT_FLOW)/synth/saltation.v
COMPACT_REFERENCE_NETLIST ?= $(NETLIST)
check_compact_netlist = { cmp $(1) $(2) && echo "NETLIST PASS $(1) equals $(2)"; }

compact-netlist-check:
	$(MAKE) --no-print-directory synth
	$(call compact_make,synth)
	$(call check_compact_netlist,$(COMPACT_NETLIST),$(COMPACT_REFERENCE_NETLIST))

# One cell of revision A's netlist swapped for another must fail
test-compact-netlist-check:
	mkdir -p $(COMPACT_CASES)/netlist
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nand2_2 /' $(COMPACT_REFERENCE_NETLIST) > $(COMPACT_CASES)/netlist/swapped.v
	! $(call check_compact_netlist,$(COMPACT_CASES)/netlist/swapped.v,$(COMPACT_REFERENCE_NETLIST)) \
		> $(COMPACT_CASES)/netlist/swapped.log 2>&1
	grep -q 'differ' $(COMPACT_CASES)/netlist/swapped.log
	@echo "the netlist check fails on a netlist with one cell swapped, as it must"

# LAYOUT TARGETS
COMPACT_TARGETS_DEF ?= $(COMPACT_FLOW)/place_detail.def
COMPACT_TARGETS_OPTIONS ?=
check_compact_targets = python3 scripts/check_layout_targets.py --def $(1) $(COMPACT_SETTINGS_ARGS) --limits $(COMPACT_LIMITS)

compact-layout-targets:
	$(call check_compact_targets,$(COMPACT_TARGETS_DEF)) $(COMPACT_TARGETS_OPTIONS)

# The derivative's placement must pass. Revision A's placement, in revision A's outline under the derivative's
# utilization target and die area goal, must fail
test-compact-layout-targets: $(FLOW)/place_detail.odb
	rm -rf $(COMPACT_CASES)/layout_targets
	mkdir -p $(COMPACT_CASES)/layout_targets
	$(call check_compact_targets,$(COMPACT_FLOW)/place_detail.def) > $(COMPACT_CASES)/layout_targets/planned.log
	! $(call check_compact_targets,$(FLOW)/place_detail.def) > $(COMPACT_CASES)/layout_targets/revision_a.log
	grep -q 'FAIL floorplan: utilization 5[0-9].[0-9]%, the target is 60% +/- 3' $(COMPACT_CASES)/layout_targets/revision_a.log
	grep -q 'FAIL floorplan: die area 3474079 um2, over the goal of 3126600 um2' $(COMPACT_CASES)/layout_targets/revision_a.log
	grep 'FAIL\|utilization\|corridor' $(COMPACT_CASES)/layout_targets/*.log
	@echo "the derivative's layout targets pass on its placement and fail on revision A's, as they must"

# THE LEVEL
compact-ci: compact-pin-table
	$(call compact_make,ci-flow early CI_FLOW_TESTS=)
	$(MAKE) --no-print-directory test-compact-layout-targets test-compact-pin-check test-compact-pin-table \
		test-compact-corridor

compact-layout: $(COMPACT_BASE)/rtl/patched
	$(call compact_base_make,final)
	$(call compact_make,synth)
	$(call compact_eco_make,$(COMPACT_FLOW)/reports/final.summary.txt $(COMPACT_FLOW)/final/saltation.gds)
	# The surplus stage's verdicts on the base's cells, which the ECO keeps, for the buffer causes
	cp $(COMPACT_BASE)/reports/surplus_buffers.groups.txt $(COMPACT_FLOW)/reports/
	$(call compact_layout_make,views-a $(COMPACT_FLOW)/reports/route.png)
	cat $(COMPACT_FLOW)/reports/patch.txt $(COMPACT_FLOW)/reports/*.summary.txt

.PHONY: views-compact
views-compact:
	$(call compact_layout_make,views-a)

compact-signoff: compact-layout
	@mkdir -p $(CI_DIR)
	signoff run signoff/saltation_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(COMPACT_SIGNOFF_OUT) \
		> $(CI_DIR)/compact_signoff.log 2>&1; status=$$?; tail -40 $(CI_DIR)/compact_signoff.log; \
		[ $$status = 0 ] && grep -qE '^SIGNOFF (PASS|OPEN)' $(CI_DIR)/compact_signoff.log
	$(MAKE) --no-print-directory compact-own-checks

compact-own-checks: compact-layout
	$(MAKE) --no-print-directory compact-netlist-check test-compact-netlist-check
	$(call compact_layout_make,four-state-layout scan-shift SCAN_LAYOUT=$(COMPACT_FLOW)/final/saltation.odb)
	$(MAKE) --no-print-directory compact-layout-targets COMPACT_TARGETS_DEF=$(COMPACT_FLOW)/final/saltation.def \
		COMPACT_TARGETS_OPTIONS=--routed
	cat $(COMPACT_FLOW)/reports/final.clocks.txt
	$(call compact_layout_make,cell-classes clock-figures clock-figures-signoff power-classes $(COMPACT_NETLISTS))
	$(call compact_layout_make,port-paths) || grep -q '^compact_port_paths ' signoff/pending
	$(call compact_layout_make,buffer-causes power-modes response-path $(COMPACT_NETLISTS))
	$(call compact_layout_make,spare-pool SPARE_LAYOUT=$(COMPACT_BASE) SPARE_DB=$(COMPACT_FLOW)/final/saltation.odb)
	$(MAKE) --no-print-directory compact-pin-check compact-abstract-check test-compact-pin-check \
		test-compact-abstract-reference test-placed-port-wires

compact-%:
	$(call compact_layout_make,$*)
