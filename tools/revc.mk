# REVISION C MAPPING
# $(call map_to_pool,MODULE,NETLIST,CELLS,GATES,FANOUT,LOG): the patch module mapped by synthesis onto the spare gate
# masters alone, its nets buffered above FANOUT loads, with the cell count by master in CELLS
REVC_MAP_SCRIPT := tools/pool_map.tcl
map_to_pool = gatesyn $(REVC_MAP_SCRIPT) $(1) $(2) $(3) "$(4)" $(5) > $(6) 2>&1 || { tail -20 $(6); exit 1; }
