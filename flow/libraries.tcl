read_liberty $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
