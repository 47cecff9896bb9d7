source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set stage $::env(PICTURE_STAGE)

read_lef $platform_lef_dir/sg13g2_tech.lef
read_lef $platform_lef_dir/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $flow_dir/$stage.def

# PICTURE
# Signal routing is absent at this stage; the grid's TopMetal1 stripes are hidden so the cells show
save_image -width 1600 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} $flow_dir/reports/$stage.png
