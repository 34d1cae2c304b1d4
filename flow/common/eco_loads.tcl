# Output capacitance limits of the kit's buffers, in pF, from its Liberty
set ::buffer_cap_limits {sg13g2_buf_1 0.3 sg13g2_buf_2 0.6 sg13g2_buf_4 1.2 sg13g2_buf_8 2.4}

# A buffer loaded over the given share of its limit takes the smallest larger size that brings
# the load under that share. Returns the number resized.
proc eco_loaded_buffers {share} {
    set scene [sta::cmd_scene]
    set sizes [dict keys $::buffer_cap_limits]
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::buffer_cap_limits $master]} continue
        set pin [get_pins -quiet [$inst getName]/X]
        if {[llength $pin] != 1} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1 || $net eq "NULL"} continue
        set load [expr {[$net capacitance $scene max] * 1e12}]
        if {$load <= $share * [dict get $::buffer_cap_limits $master]} continue
        foreach size [lrange $sizes [expr {[lsearch -exact $sizes $master] + 1}] end] {
            if {$load <= $share * [dict get $::buffer_cap_limits $size]} break
        }
        replace_cell [get_cells [$inst getName]] $size
        incr resized
    }
    return $resized
}
