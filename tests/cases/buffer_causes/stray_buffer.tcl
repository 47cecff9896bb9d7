read_db $::env(BUFFER_DB)
set block [ord::get_db_block]

# A synthesized buffer under a name that no step gives. Its old name goes to a file, so the extraction can follow
foreach inst [$block getInsts] {
    if {[regexp {^_\d+_$} [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set channel [open $::env(STRAY_OLD_NAME) w]
        puts $channel [$inst getName]
        close $channel
        $inst rename stray_buffer
        break
    }
}
write_db $::env(STRAY_DB)
