# REVISION C MAPPING
# $(call map_to_pool,MODULE,NETLIST,CELLS,GATES,FANOUT,LOG): the patch module mapped by synthesis onto the spare gate
# masters alone, its nets buffered above FANOUT loads, with the cell count by master in CELLS
REVC_MAP_SCRIPT := tools/pool_map.tcl
map_to_pool = gatesyn $(REVC_MAP_SCRIPT) $(1) $(2) $(3) "$(4)" $(5) > $(6) 2>&1 || { tail -20 $(6); exit 1; }

# ROUTER CHECK
# $(call rule_spacing_places,LOG): the places where metal lies inside the spacing of a net's non-default rule, from
# the router's check in LOG. The check gives them in one warning and says nothing where there are none, so a log
# without the check's closing line, or with the warning in another form, fails
rule_spacing_places = awk '/^\[INFO DRT-9903\] check_drc: / { checked = 1 } \
	/DRT-9801/ { if (match($$0, /rule at [0-9]+ place/)) count += substr($$0, RSTART + 8, RLENGTH - 14); else odd = 1 } \
	END { if (!checked || odd) exit 1; print count + 0 }' $(1)
# $(call rule_spacing_reworded,LOG,COPY): the warning with its count in words, for the bad-input test
rule_spacing_reworded = sed 's/\(DRT-9801\] .*\) at [0-9][0-9]* places/\1 at many places/' $(1) > $(2)
