# SYNTHESIS
# $(call synthesize,VIEW,OUT_DIR,LOG[,SOURCES]): flat is the netlist for layout, units the kept hierarchy for the cell
# count. SOURCES defaults to the RTL; revision B passes its patched copy. The script reads the Liberty and LEF of
# the level's SRAM masters, and SYNTH_DEFINES from the environment
SYNTHESIS_SCRIPTS := tools/synth.tcl tools/unit_counts.tcl
synthesize = SYNTH_MACROS="$(SRAM_MASTERS)" gatesyn tools/synth.tcl $(1) $(2) $(FUNC_SDC) $(or $(4),$(RTL)) > $(3) 2>&1 \
	|| { tail -20 $(3); exit 1; }

# LAYOUT
# $(call layout,SCRIPT,LOG): one stage in a session of its own. A constraint that matches nothing only warns there, so its
# warning fails the stage here
LAYOUT_THREADS ?= 4
# Options of laypnr's own that the stages add to OpenROAD's commands
export LAYOUT_OPTIONS := tools/layout_options.tcl
layout = laypnr -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; \
	if grep -E '^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)' $(2); then echo "constraint matches nothing: $(2)"; exit 1; fi
