source flow/common/settings.tcl

read_kit typ
read_db $::env(DB)

# PHYSICAL-ONLY CELLS
# Fill and decap cells (CORE SPACER in the LEF), antenna diodes, well taps and end caps
set physical [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    incr total
    if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
        dict incr physical [$master getName]
    }
}
dict for {name count} $physical {
    puts "PHYSICAL $name $count"
}

# NETLISTS
write_verilog $::env(PHYSICAL_NETLIST)
write_verilog -remove_cells [dict keys $physical] $::env(LOGICAL_NETLIST)

set removed [tcl::mathop::+ 0 {*}[dict values $physical]]
puts "NETLISTS $total instances, $removed of them physical-only and left out of $::env(LOGICAL_NETLIST)"
