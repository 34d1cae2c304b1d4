proc fail {message} {
    puts "UTIL FAIL $message"
    exit 1
}

if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
    fail "DB does not name a database"
}
set target [expr {[info exists ::env(TARGET_PCT)] ? $::env(TARGET_PCT) : 53.0}]
set tolerance [expr {[info exists ::env(TOLERANCE_PCT)] ? $::env(TOLERANCE_PCT) : 1.0}]
read_db $::env(DB)
set block [ord::get_db_block]

# AREAS
# Fill, decap, tap and antenna cells are left out by their LEF class, and by name where a
# library files a decap cell as plain CORE.
set cell_area 0.0
set macro_area 0.0
set counted 0
set left_out 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set x0 [expr {max([$box xMin], [$core xMin])}]
        set y0 [expr {max([$box yMin], [$core yMin])}]
        set x1 [expr {min([$box xMax], [$core xMax])}]
        set y1 [expr {min([$box yMax], [$core yMax])}]
        if {$x1 > $x0 && $y1 > $y0} {
            set macro_area [expr {$macro_area + double($x1 - $x0) * ($y1 - $y0)}]
        }
        continue
    }
    set type [$master getType]
    set name [$master getName]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match -nocase "*decap*" $name] || [string match -nocase "*fill*" $name]} {
        incr left_out
        continue
    }
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr counted
}

set dbu [$block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]
set core_area [expr {double([$core dx]) * [$core dy]}]
set free [expr {$core_area - $macro_area}]
if {$counted == 0 || $free <= 0} {
    fail "no standard cell or no free core area in [file tail $::env(DB)]"
}
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "cells %d (%d fill, decap, tap and antenna cells left out), cell area %.0f um2" $counted $left_out [expr {$cell_area / $square}]]
puts [format "core %.0f um2, macros %.0f um2, free %.0f um2" [expr {$core_area / $square}] [expr {$macro_area / $square}] [expr {$free / $square}]]
puts [format "FIGURE utilization_pct %.2f" $utilization]
if {abs($utilization - $target) > $tolerance} {
    fail [format "utilization %.2f%% of [file tail $::env(DB)] is outside %.0f%% +/- %.0f" $utilization $target $tolerance]
}
puts [format "UTIL PASS utilization %.2f%%, within %.0f%% +/- %.0f" $utilization $target $tolerance]
