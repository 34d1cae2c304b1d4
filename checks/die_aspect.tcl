proc fail {message} {
    puts "ASPECT FAIL $message"
    exit 1
}

if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
    fail "DB does not name a database"
}
set low [expr {[info exists ::env(MIN_ASPECT)] ? $::env(MIN_ASPECT) : 1.9}]
set high [expr {[info exists ::env(MAX_ASPECT)] ? $::env(MAX_ASPECT) : 2.1}]
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
if {[$die dx] <= 0 || [$die dy] <= 0} {
    fail "[file tail $::env(DB)] has no die area"
}

# The longer side over the shorter, which is the width for this outline
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set aspect [expr {max($width, $height) / min($width, $height)}]
puts [format "die %.2f x %.2f um" $width $height]
puts [format "FIGURE die_aspect %.3f" $aspect]
if {$width < $height} {
    fail [format "the die is %.2f um wide and %.2f um tall, so it stands upright" $width $height]
}
if {$aspect < $low || $aspect > $high} {
    fail [format "aspect %.3f:1 is outside %.1f to %.1f" $aspect $low $high]
}
puts [format "ASPECT PASS %.3f:1, within %.1f to %.1f" $aspect $low $high]
