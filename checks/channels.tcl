proc fail {message} {
    puts "CHANNEL FAIL $message"
    exit 1
}

if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
    fail "DB does not name a database"
}
set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "strip_engine"}]
set limit [expr {[info exists ::env(MAX_CHANNEL_UM)] ? $::env(MAX_CHANNEL_UM) : 40.0}]
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PARTITIONS, WEST TO EAST
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_name} continue
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
if {[llength $boxes] < 2} {
    fail "[llength $boxes] instances of $block_name, so there is no channel between partitions"
}
set boxes [lsort -integer -index 0 $boxes]

# CHANNELS
# A plain channel is the gap between neighbours in the row, and they must face each other.
set misses 0
set widest 0.0
foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    lassign $west wx0 wy0 wx1 wy1 west_name
    lassign $east ex0 ey0 ex1 ey1 east_name
    set width [expr {double($ex0 - $wx1) / $dbu}]
    set centre [expr {100.0 * ($ex0 + $wx1) / 2.0 / [$die dx]}]
    set facing [expr {double(min($wy1, $ey1) - max($wy0, $ey0)) / $dbu}]
    puts [format "channel %s to %s: %.2f um wide, centred at %.2f%% of the die width, facing for %.1f um" \
        $west_name $east_name $width $centre $facing]
    set widest [expr {max($widest, $width)}]
    if {$facing <= 0} {
        puts "MISS $west_name and $east_name do not face each other"
        incr misses
    } elseif {$width <= 0} {
        puts "MISS $west_name and $east_name overlap"
        incr misses
    } elseif {$width > $limit} {
        puts [format "MISS channel %s to %s is %.2f um, over %.0f um" $west_name $east_name $width $limit]
        incr misses
    }
}
puts [format "FIGURE widest_channel_um %.2f" $widest]
if {$misses} {
    fail "$misses of [expr {[llength $boxes] - 1}] channels between partitions miss"
}
puts [format "CHANNEL PASS %d channels, the widest %.2f um, at most %.0f um" [expr {[llength $boxes] - 1}] $widest $limit]
