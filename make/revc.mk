include tools/revc.mk

# REVISION C
# Revision B's patch made in revision A's metal: mapped onto the spare masters, assigned to free spares of revision
# A's pool and connected in its routed database. REVC_BASE names revision A's flow folder, REVC_ECO the folder of
# the placement ECO whose patch is taken
REVC := build/revc
REVC_BASE ?= $(FLOW)
REVC_ECO ?= build/eco
REVC_PATCH ?= $(REVC_ECO)/patch.tcl
REVC_START ?= $(REVC_BASE)/final/saltation.odb
REVC_DEF ?= $(REVC_BASE)/final/saltation.def
REVC_POOL ?= $(REVC_BASE)/reports/spare_pool.tsv
# On the respun base one nand2 of the cfg_edge_clamp cone finds its nearest free spare just over 150 um out (C8 took
# one at 149.4 um)
REVC_REACH ?= $(if $(RESPIN_SETTINGS),200,150)
# A spare buffer splits every patch net longer than this. On the respun base patch nets of 417 um and less broke the
# antenna ratio on Metal3 (229 against 200 into the cfg_edge_clamp flop's D), which revision C cannot mend with a diode
REVC_BUFFER_LENGTH ?= $(if $(RESPIN_SETTINGS),300,500)
REVC_MAP_FANOUT ?= 4
REVC_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach master,$(SRAM_MASTERS),$(SRAM_KIT)/lib/$(master)_slow_1p08V_125C.lib)
REVC_SCRIPTS := flow/revc_patch.py flow/eco_patch.py

# The delay cell and the flop are kept out of the mapping: delay cells serve hold alone, and flops are assigned as
# registers
SPARE_TYPES := $(shell echo 'source flow/settings.tcl; puts $$spare_types' | tclsh 2>/dev/null)
SPARE_GATES := $(filter-out sg13g2_dlygate% sg13g2_sdf%,$(SPARE_TYPES))
SPARE_FLOP_SITES := $(shell echo 'source flow/settings.tcl; puts $$spare_flop_sites' | tclsh 2>/dev/null)
REVC_FLOP_SITES ?= $(SPARE_FLOP_SITES)

.PHONY: revc-map revc-assign revc-connect test-revc-reach

revc-map: $(REVC)/reports/mapping.txt

revc-assign: $(REVC)/spare_connections.tcl

revc-connect: $(REVC)/connect.odb

# MAPPING
$(REVC)/map/mapped.v: $(REVC_PATCH) $(REVC_SCRIPTS) $(REVC_MAP_SCRIPT) flow/settings.tcl $(RESPIN_SETTINGS)
	@test -n "$(SPARE_GATES)" || { echo "no spare_types in flow/settings.tcl"; exit 1; }
	mkdir -p $(REVC)/map $(REVC)/logs
	python3 flow/revc_patch.py module --patch $(REVC_PATCH) $(REVC_LIBERTY:%=--liberty %) \
		--verilog $(REVC)/map/patch_module.v --ports $(REVC)/map/ports.json
	$(call map_to_pool,$(REVC)/map/patch_module.v,$@,$(REVC)/map/cells.txt,$(SPARE_GATES),$(REVC_MAP_FANOUT),\
		$(REVC)/logs/map.log)

$(REVC)/reports/mapping.txt: $(REVC)/map/mapped.v
	mkdir -p $(REVC)/reports
	python3 flow/revc_patch.py counts --patch $(REVC_PATCH) $(REVC_LIBERTY:%=--liberty %) --mapped $< \
		--ports $(REVC)/map/ports.json --report $@

# ASSIGNMENT
# Stops, and writes no connections, when the pool within reach cannot hold the patch. Some of its ties between spares
# of equal cost fall in the order of Python's sets, which the hash seed changes from run to run: two runs on the
# respun base took different inverters. On the respun base the seed is fixed
REVC_HASH_SEED ?= $(if $(RESPIN_SETTINGS),0)
revc_assign = $(REVC_HASH_SEED:%=PYTHONHASHSEED=%) python3 flow/revc_patch.py assign --patch $(REVC_PATCH) $(REVC_LIBERTY:%=--liberty %) \
	--mapped $(REVC)/map/mapped.v --ports $(REVC)/map/ports.json --layout-netlist $(REVC_ECO)/revision_a.v \
	--layout-def $(REVC_DEF) $(CELL_LEFS:%=--lef %) --pool $(1) --pool-gates $(SPARE_GATES) \
	--flop-sites $(REVC_FLOP_SITES) \
	--reach $(REVC_REACH) --buffer-length $(REVC_BUFFER_LENGTH) --connect $(2) --report $(3)

# Spares that the route found no way into stay out of the pool, each with its reason in flow/revc_avoid.txt
REVC_AVOID ?= flow/revc_avoid.txt

$(REVC)/pool.tsv: $(REVC_POOL) $(REVC_AVOID)
	mkdir -p $(REVC)
	awk -F '\t' 'NR == FNR { if ($$1 !~ /^#/ && NF) avoid[$$1] = 1; next } !($$1 in avoid)' $(REVC_AVOID) $(REVC_POOL) > $@
	echo "$$(( $$(wc -l < $(REVC_POOL)) - $$(wc -l < $@) )) spares kept out of the pool"

$(REVC)/spare_connections.tcl: $(REVC)/reports/mapping.txt $(REVC)/pool.tsv $(REVC_ECO)/revision_a.v
	$(call revc_assign,$(REVC)/pool.tsv,$@,$(REVC)/reports/assignment.txt)

# CONNECTION
# Writes connect.odb and connect.def with the changed nets' wires removed, the list of those nets, and the patch
# paths' timing on placement estimates
$(REVC)/connect.odb $(REVC)/connect.def $(REVC)/reports/changed_nets.txt &: $(REVC)/spare_connections.tcl $(REVC_START) \
		flow/revc_connect.tcl flow/settings.tcl $(RESPIN_SETTINGS) flow/corners.tcl flow/stage_reports.tcl flow/timing.tcl
	REVC_START=$(REVC_START) REVC_CONNECT=$< FLOW_DIR=$(REVC) $(call layout,flow/revc_connect.tcl,$(REVC)/logs/connect.log)
	grep '^REVC' $(REVC)/logs/connect.log

# A pool without the tap allotment cannot hold the patch: the assignment must stop with its message and write nothing
REVC_CASES := build/revc_cases

test-revc-reach: $(REVC)/reports/mapping.txt $(REVC_POOL) $(REVC_ECO)/revision_a.v
	rm -rf $(REVC_CASES)
	mkdir -p $(REVC_CASES)
	awk -F '\t' '$$6 !~ /^m[0-9]+$$/' $(REVC_POOL) > $(REVC_CASES)/pool_without_allotment.tsv
	! $(call revc_assign,$(REVC_CASES)/pool_without_allotment.tsv,$(REVC_CASES)/spare_connections.tcl,\
		$(REVC_CASES)/assignment.txt) 2> $(REVC_CASES)/reach.log
	grep -q '^revision C stops: the pool within $(REVC_REACH) um cannot hold the patch$$' $(REVC_CASES)/reach.log
	test ! -e $(REVC_CASES)/spare_connections.tcl
	cat $(REVC_CASES)/reach.log
	@echo "the assignment stops on a pool that cannot hold the patch, as it must"

# PATCH PATHS
# The patch's register inputs on the routed layout, setup at the slow corner and hold at the fast one
PATCH_LAYOUT ?= $(REVC)
patch_paths = PATCH_LAYOUT=$(1) PATCH_CONNECTIONS=$(1)/spare_connections.tcl PATCH_TABLE=$(2) \
	$(call layout,scripts/patch_paths.tcl,$(2).log)

.PHONY: revc-patch-paths

revc-patch-paths:
	mkdir -p $(PATCH_LAYOUT)/reports
	$(call patch_paths,$(PATCH_LAYOUT),$(PATCH_LAYOUT)/reports/patch_paths.txt)
	cat $(PATCH_LAYOUT)/reports/patch_paths.txt
