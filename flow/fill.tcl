source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
set flow_dir $::env(FLOW_DIR)

source flow/corners.tcl
read_db $flow_dir/antenna.odb

# FILL
# Plain fill cells only: the kit's decap cells break its Metal1 spacing rule
filler_placement $fill_cells
global_connect
check_placement

file mkdir $flow_dir/final
write_db $flow_dir/final/saltation.odb
write_def $flow_dir/final/saltation.def
