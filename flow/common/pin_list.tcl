# Lists every signal pin of a routed database: name, layer, centre x and y and the pin's
# width and depth, in um and block coordinates. Supply terminals are left out.
# openroad -no_init -exit with ODB (the database) and OUT (the list) in the environment.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out [open $::env(OUT) w]
puts $out "# pins of [$block getName] in $::env(ODB), die [expr {[$die xMax] / double($dbu)}] x [expr {[$die yMax] / double($dbu)}] um"
puts $out "# name layer centre_x centre_y width_x width_y"
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        error "pin [$bterm getName] has no shape"
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set w [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
            set h [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
            puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] $x $y $w $h]
            incr count
        }
    }
}
close $out
if {$count == 0} {
    error "no signal pin in $::env(ODB)"
}
puts "pin_list: $count pin shapes written to $::env(OUT)"
