# Setup is repaired at the slow corner and hold at the fast one, with both loaded in one session
define_corners slow fast
read_liberty -corner slow $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $stdcell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
