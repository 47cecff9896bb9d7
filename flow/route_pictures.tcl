source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

read_lef $platform_lef_dir/sg13g2_tech.lef
read_lef $platform_lef_dir/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}

# ROUTED LAYOUT
# The grid's TopMetal1 stripes and the fill cells are hidden, so the signal wires show
read_def $flow_dir/final/saltation.def
save_image -width 1600 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
    $reports/route.png

# A small copy for the README
save_image -width 640 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
    $reports/route_small.png
