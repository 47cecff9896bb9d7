read_db $::env(CELL_DB)
set block [ord::get_db_block]
set stray [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] stray_cell]
$stray setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
$stray setPlacementStatus PLACED
write_db $::env(STRAY_DB)
