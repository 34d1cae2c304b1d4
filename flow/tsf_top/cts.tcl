source flow/tsf_top/settings.tcl
source flow/tsf_top/clocks.tcl
source flow/common/register_subtree.tcl

read_checkpoint place
require_constraints sdc/tsf_top.func.sdc
set_layer_parasitics
set_repair_limits
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups [clock_groups]

proc fifo_register {macro port} {
    if {$port eq "B"} {
        set ends [get_fanout -from [get_pins [$macro getName]/B_DOUT[0]] -endpoints_only -flat]
    } else {
        set ends [get_fanin -to [get_pins [$macro getName]/A_ADDR[0]] -startpoints_only -flat]
    }
    foreach pin $ends {
        if {[get_property $pin is_port]} continue
        set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {[llength $clock]} {
            return $clock
        }
    }
    stage_fail "no register serves port $port of [$macro getName]"
}

# FIFO CLOCK PINS
# The tree builder would give the FIFO macros a tree of their own. Their clock pins leave
# the nets here and join the register trees after the build, ahead of their registers.
set fifo_ports {A {A_CLK A_BIST_CLK} B {B_CLK B_BIST_CLK}}
set fifo_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $fifo_macro} continue
    lappend fifo_macros $inst
    foreach {port pins} $fifo_ports {
        set fifo_register([$inst getName],$port) [fifo_register $inst $port]
        set net [[$inst findITerm [lindex $pins 0]] getNet]
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne $net} {
                stage_fail "[$inst getName]/$pin is not on the net of [lindex $pins 0]"
            }
            $iterm disconnect
        }
        set fifo_clock([$inst getName],$port) [$net getName]
    }
}

# CLOCK INPUT BUFFERS
# Each clock port gets a buffer at its pin. The port's driver would otherwise carry the wire
# to the tree root in the middle of the die, about 0.4 pF, with a slew of 1.3 ns.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_16]
foreach port {clk_core clk_host} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set tree_net [odb::dbNet_create $block ${port}_buffered]
    $tree_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $tree_net
    }
    set buffer [odb::dbInst_create $block $port_buffer ${port}_input_buf]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $tree_net
    lassign [[$bterm getBBox] ll] pin_x pin_y
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min($pin_x, [$core xMax] - [[$buffer getMaster] getWidth]))}] $pin_y
    $buffer setPlacementStatus PLACED
    set fifo_tree($port) $tree_net
}
foreach key [array names fifo_clock] {
    set fifo_clock($key) [$fifo_tree([expr {[string match *,A $key] ? "clk_core" : "clk_host"}]) getName]
}
detailed_placement

# PARTITION CLOCK PINS
# The partitions leave the clock net before the tree builder runs. On the net they made the
# builder delay the top's registers by the partitions' insertion with a chain of its own, 40
# sg13g2_buf_16 deep in release 1.1. They are hung on the partitions' branch below.
set partition_pins {}
for {set strip 0} {$strip < 4} {incr strip} {
    set iterm [[$block findInst u_strip$strip] findITerm clk_core]
    if {[$iterm getNet] ne $fifo_tree(clk_core)} {
        stage_fail "u_strip$strip/clk_core is not on [$fifo_tree(clk_core) getName]"
    }
    $iterm disconnect
    lappend partition_pins $iterm
}

# BOUNDARY REGISTER TREE
# The top's ungated registers on paths into and out of the partitions hung on the register tree
# of all the top's ungated registers, a tree along the whole spine: on release 1.0 they arrived
# from 0.11 ns before to 0.61 ns after the partitions' port registers at slow
# (runs/clock_balance.rst). They move to a tree of their own, clk_core_boundary, which is built
# below from clusters, hung on the register branch and trimmed leaf by leaf to the partitions'
# mean arrival. Its registers serve several copies at once (the configuration, BIST and
# sequencer broadcasts), so the four copies share the one tree and the one target.
set boundary_iterms {}
for {set strip 0} {$strip < 4} {incr strip} {
    foreach pin [boundary_register_clocks $strip] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] eq $fifo_tree(clk_core) && $iterm ni $boundary_iterms} {
            lappend boundary_iterms $iterm
        }
    }
}
if {[llength $boundary_iterms] < 8} {
    stage_fail "only [llength $boundary_iterms] ungated boundary registers"
}
set boundary_root [subtree_create $block clk_core_boundary $boundary_iterms]
puts "CLOCK [llength $boundary_iterms] ungated boundary registers move to clk_core_boundary"
detailed_placement

# CLOCK BRANCHES
# Two branches leave the clock input buffer and run along the spine side by side, one to the
# partitions' clock pins and one to the top's register groups. Both split at the centre
# between the middle pins and again halfway between each pair, so every pin sees the same wire
# and the same buffers. The repeaters are sg13g2_buf_8 at most 640 um apart, the spacing of
# least delay on the double-width Metal5 wire at slow (runs/top_clock_tree.rst).
set repeater_master sg13g2_buf_8
set repeater_spacing 640.0
create_ndr -name clk_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
set branch_nets {}

proc point_along {points distance} {
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $step} {
            set share [expr {$step > 0 ? $distance / $step : 0.0}]
            return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lindex $points end]
}

# A line of repeaters along the points ({x y} in um), the first on the first point and as many
# as keep every stretch within the spacing. Returns the net that the last one drives.
proc branch_line {name source points} {
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count [expr {max(1, int(ceil($length / $::repeater_spacing - 1e-6)))}]
    set net $source
    for {set index 0} {$index < $count} {incr index} {
        lassign [point_along $points [expr {$length * $index / $count}]] x y
        set inst [subtree_buffer $::block $::repeater_master ${name}_$index $net ${name}_${index}_clk \
            [list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]]
        set net [[$inst findITerm X] getNet]
        assign_ndr -ndr clk_trunk -net [$net getName]
        lappend ::branch_nets $net
    }
    return $net
}

# Returns the trunk's last net, at the centre, and the four ends in the partitions' order.
proc branch_tree {name source row} {
    lassign $::input_point input_x input_y
    set trunk [branch_line ${name}_trunk $source [list $::input_point [list $input_x $row] [list $::centre_x $row]]]
    set ends {}
    foreach side {west east} half_x [list $::west_x $::east_x] columns [list [lrange $::pin_columns 0 1] [lrange $::pin_columns 2 3]] {
        set half [branch_line ${name}_$side $trunk [list [list $::centre_x $row] [list $half_x $row]]]
        foreach column $columns {
            lappend ends [branch_line ${name}_leaf[llength $ends] $half [list [list $half_x $row] [list $column $row]]]
        }
    }
    return [concat [list $trunk] $ends]
}

set pin_columns {}
foreach iterm $partition_pins {
    set box [$iterm getBBox]
    lappend pin_columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_top [expr {double([$box yMax]) / $dbu}]
}
if {$pin_columns ne [lsort -real $pin_columns]} {
    stage_fail "the partitions' clock pins are not in order from west to east: $pin_columns"
}
set centre_x [expr {([lindex $pin_columns 1] + [lindex $pin_columns 2]) / 2.0}]
set west_x [expr {([lindex $pin_columns 0] + [lindex $pin_columns 1]) / 2.0}]
set east_x [expr {([lindex $pin_columns 2] + [lindex $pin_columns 3]) / 2.0}]
lassign [[$block findInst clk_core_input_buf] getLocation] input_x input_y
set input_point [list [expr {double($input_x) / $dbu}] [expr {double($input_y) / $dbu}]]

set partition_branch [branch_tree clk_core_strips $fifo_tree(clk_core) [expr {$pin_top + 11.34}]]
foreach iterm $partition_pins net [lrange $partition_branch 1 end] {
    $iterm connect $net
}
set register_branch [branch_tree clk_core_top $fifo_tree(clk_core) [expr {$pin_top + 22.68}]]

# The top's sinks on the clock net (clock gates and ungated registers) move to the register
# branch's end in their quarter of the spine.
set sinks {}
foreach iterm [$fifo_tree(clk_core) getITerms] {
    if {[$iterm isOutputSignal] || [string match clk_core_*_trunk_0 [[$iterm getInst] getName]]} continue
    lappend sinks $iterm
}
set quarter_sinks {0 0 0 0}
foreach iterm $sinks {
    set x [expr {[lindex [subtree_centre [list [$iterm getInst]]] 0] / double($dbu)}]
    set quarter [expr {($x > $west_x) + ($x > $centre_x) + ($x > $east_x)}]
    $iterm disconnect
    $iterm connect [lindex $register_branch [expr {$quarter + 1}]]
    lset quarter_sinks $quarter [expr {[lindex $quarter_sinks $quarter] + 1}]
}
puts "CLOCK [llength $branch_nets] branch nets, quarter sinks $quarter_sinks"
detailed_placement

# CLOCK TREE
# The kit's fanout limit of 8 holds on the tree too. The builder's dummy loads once took a
# gated clock's root buffer to a fanout of 16, so none are used. clk_host's tree is built first
# and as before, with the branches off the clock so that the builder sees clk_core without
# sinks. Then the builder makes one tree below each end of the register branch and one below
# each of clk_core's clock gates, since it leaves a gate's net without a tree when only the
# roots above it are named.
set branch_inputs [lmap name {clk_core_strips_trunk_0 clk_core_top_trunk_0} {[$block findInst $name] findITerm A}]
foreach iterm $branch_inputs {
    $iterm disconnect
}
set_wire_rc -clock -layer Metal4
set tree_options {-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_enable
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 100 -dont_use_dummy_load}
clock_tree_synthesis {*}$tree_options
foreach iterm $branch_inputs {
    $iterm connect $fifo_tree(clk_core)
}
set tree_roots [lmap net [lrange $register_branch 1 end] {$net getName}]
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    if {[clock_root [$inst findITerm CLK]] ne "clk_core"} continue
    lappend tree_roots [[[$inst findITerm GCLK] getNet] getName]
}
puts "CLOCK [llength $tree_roots] clk_core tree roots"
# The first run's wire unit stays set and fails the second run's characterization (CTS-0065).
foreach setting {wire_segment_distance_unit distance_between_buffers buffer_list root_buffer tree_buf} {
    cts::reset_$setting
}
clock_tree_synthesis -clk_nets [join $tree_roots] {*}$tree_options
detailed_placement

# FANOUT
# The builder leaves out the buffers of H-tree levels whose segments are short, and the root
# then drives the buffers of the level below them: on trial T21c four of its roots
# (clkbuf_0_clk_core_top_leaf3_0_clk_regs among them) drove 16 buffers each, over the kit's
# fanout limit of 8, which sign-off's electrical check holds (runs/top_clock_tree.rst). The
# loads of each of the builder's buffers that drives more than 8 are split by place, west to
# east, into groups of at most 8, each behind an sg13g2_buf_8 at the group's centre. The
# balance below takes the added level with the rest of the group's delay.
proc split_clock_fanout {block limit} {
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                lappend loads [list $x $y $iterm]
            }
        }
        set count [llength $loads]
        if {$count <= $limit} continue
        set groups [expr {int(ceil(double($count) / $limit))}]
        if {$groups > $limit} {
            stage_fail "[$inst getName] drives $count clock inputs, more than $limit groups of $limit"
        }
        set size [expr {int(ceil(double($count) / $groups))}]
        set loads [lsort -real -index 0 $loads]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set sx 0.0
            set sy 0.0
            set pins {}
            foreach member $members {
                lassign $member x y iterm
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend pins [subtree_pin $iterm]
            }
            set n [llength $members]
            set location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]]
            set name [$inst getName]_split$group
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [subtree_pin $output]] -load_pins $pins \
                -location $location -buffer_name $name -net_name ${name}_clk
            incr added
        }
        puts "CLOCK [$inst getName] drove $count clock inputs, now $groups buffers of at most $size"
    }
    return $added
}
puts "CLOCK [split_clock_fanout $block 8] buffers split the builder's clock nets to a fanout of 8"
detailed_placement

# The tree builder leaves the wire from clk_host's input buffer to the root of its tree
# unbuffered, and repeaters every 500 um make the estimate and the wire agree. The branches are
# kept out of that repair, whose buffers would break their symmetry: they leave the clock while
# it runs, since the repair refuses a net that is marked dont_touch with an error.
foreach iterm $branch_inputs {
    $iterm disconnect
}
repair_clock_nets -max_wire_length 500
foreach iterm $branch_inputs {
    $iterm connect $fifo_tree(clk_core)
}
detailed_placement
set boundary_leaves [subtree_build $block $boundary_root [lindex $register_branch 0]]
detailed_placement

# GROUPS
# Each group of clk_core sinks, that is the registers behind one clock gate, the ungated
# registers below one end of the register branch and the boundary tree, is timed at its clock
# input on the placement's wire estimate at slow.
estimate_parasitics -placement
set ::clock_tree_built 1
require_constraints sdc/tsf_top.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set ::balance_insertion [partition_insertion slow]
set row [expr {round(3.78 * $dbu)}]

# the boundary tree is delayed on its own below
set balance_inputs [dict filter [register_groups] script {input pins} {expr {$input ne [$boundary_root findITerm A]}}]

proc group_mean {input pins} {
    return [lindex [arrival_spread $pins max] 1]
}

proc partition_means {} {
    set means {}
    for {set strip 0} {$strip < 4} {incr strip} {
        lappend means [expr {[clock_arrival [get_pins u_strip$strip/clk_core] max] + $::balance_insertion}]
    }
    return $means
}

proc latest_group {} {
    set latest -1e9
    dict for {input pins} $::balance_inputs {
        set latest [expr {max($latest, [group_mean $input $pins])}]
    }
    return $latest
}

proc report_groups {channel title} {
    puts $channel $title
    dict for {input pins} $::balance_inputs {
        puts $channel [format "  %-64s %5s %8.3f" [group_name $input] [llength $pins] [group_mean $input $pins]]
    }
}

# SHARED DELAY
# The register branch takes one delay behind the clock input buffer, common to every top
# register, so that pessimism removal still cancels its derate on the top's own paths. It brings
# the latest group up to the partitions' mean pin arrival plus the insertion of their views, so
# that it follows the views without a change here. Its cells are sg13g2_dlygate4sd3_1, whose
# delay scales from fast to slow nearly as the partitions' insertion does. The last one takes the
# size of delay cell or sg13g2_buf_2 that lands nearest below the goal: a group above the target
# cannot be brought back, and the groups' own trims close the rest.
set partition_target [expr {[tcl::mathop::+ {*}[partition_means]] / 4.0}]
set shared_pin [get_pins clk_core_top_trunk_0/A]
set shared_iterm [sta::sta_to_db_pin $shared_pin]
set shared_start [clock_arrival $shared_pin max]
set latest_start [latest_group]
set shared_goal [expr {$shared_start + $partition_target - $latest_start}]
puts [format "CLOCK partitions at %.3f ns, latest group at %.3f ns, shared delay of %.3f ns to build" \
    $partition_target $latest_start [expr {$shared_goal - $shared_start}]]
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set shared_cells {}
lassign $input_point chain_x chain_y
for {set index 0} {$index < 40} {incr index} {
    if {[clock_arrival $shared_pin max] > $shared_goal - 0.1} break
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $shared_pin] -load_pins $shared_pin \
        -location [list [expr {$chain_x + 6.24 * ($index % 8)}] [expr {$chain_y - 3.78 * (1 + $index / 8)}]] \
        -buffer_name clk_core_shared_$index -net_name clk_core_shared_${index}_clk
    set cell [[clock_driver [$shared_iterm getNet]] getInst]
    lappend shared_cells $cell
    estimate_parasitics -placement
    if {[clock_arrival $shared_pin max] > $shared_goal} {
        set best {}
        foreach master $delay_cells {
            $cell swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set arrival [clock_arrival $shared_pin max]
            if {$arrival <= $shared_goal && ($best eq "" || $arrival > [lindex $best 0])} {
                set best [list $arrival $master]
            }
        }
        $cell swapMaster [[ord::get_db] findMaster [expr {$best eq "" ? "sg13g2_buf_2" : [lindex $best 1]}]]
        estimate_parasitics -placement
        break
    }
}
detailed_placement
estimate_parasitics -placement
set shared_late 0.0
set shared_early 0.0
if {[llength $shared_cells]} {
    set shared_first [get_pins [[lindex $shared_cells 0] getName]/A]
    set shared_late [expr {[clock_arrival $shared_pin max] - [clock_arrival $shared_first max]}]
    set shared_early [expr {[clock_arrival $shared_pin min] - [clock_arrival $shared_first min]}]
}
puts [format "CLOCK shared delay %.3f ns at slow and %.3f ns at fast from %d cells: %s" $shared_late $shared_early \
    [llength $shared_cells] [lmap cell $shared_cells {[$cell getMaster] getName}]]

# With views of less insertion than the top's own tree, no shared delay is built, and the
# groups meet at the latest one. The trim stage then delays the partitions' pins.
set target [expr {max($partition_target, [latest_group])}]
set balance_report [open $reports/cts_tree_balance.txt w]
puts $balance_report [format "shared delay: %d cells, %.3f ns at slow, %.3f ns at fast" \
    [llength $shared_cells] $shared_late $shared_early]
puts $balance_report [format "partitions %.3f ns, latest group %.3f ns before and %.3f ns after, target %.3f ns" \
    $partition_target $latest_start [latest_group] $target]
report_groups $balance_report "groups after the shared delay"

# COARSE BALANCE
# Each group takes one sg13g2_dlygate4sd3_1 at its clock input a round while it lies more than
# 0.75 ns below the target, the cell's delay with a heavy load, so that none overshoots.
set coarse_master sg13g2_dlygate4sd3_1
set coarse_limit 0.75
set trim_master sg13g2_buf_2

proc delay_input {input masters name} {
    set box [[$input getInst] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 7.56}]]
    foreach master $masters {
        set pin [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"]
        set index $::delay_buffers
        insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins $pin -location $location \
            -buffer_name ${name}_balance$index -net_name ${name}_balance$index
        incr ::delay_buffers
    }
}

proc input_label {input} {
    return [string map {. _ [ _ ] _ \\ ""} [[$input getInst] getName]]
}

set delay_buffers 0
for {set round 0} {$round < 8} {incr round} {
    set added 0
    dict for {input pins} $balance_inputs {
        if {$target - [group_mean $input $pins] < $coarse_limit} continue
        delay_input $input [list $coarse_master] [input_label $input]
        incr added
    }
    puts $balance_report [format "coarse round %d: %d cells added" $round $added]
    if {!$added} break
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# FINE BALANCE
# Every group is then delayed by sg13g2_buf_2 to within 35 ps below and 20 ps above the target
# (delay_to_target), and the boundary tree's root and leaves to the partitions' mean. The
# partitions' pins keep their branch. Legalization moves the new buffers, so a second pass
# follows it.
set fine_buffers 0
foreach pass {1 2} {
    dict for {input pins} $balance_inputs {
        incr fine_buffers [delay_to_target $input [list group_mean $input $pins] $target [input_label $input]_fine $trim_master]
    }
    estimate_parasitics -placement
    set boundary_target [expr {max($target, [tcl::mathop::+ {*}[partition_means]] / 4.0)}]
    set coarse [expr {int(($boundary_target - [subtree_latest $boundary_leaves] - 0.1) / $coarse_limit)}]
    if {$coarse > 0} {
        delay_input [$boundary_root findITerm A] [lrepeat $coarse $coarse_master] clk_core_boundary_coarse
        incr fine_buffers $coarse
        estimate_parasitics -placement
    }
    incr fine_buffers [subtree_trim $boundary_root $boundary_leaves $boundary_target $trim_master]
    detailed_placement
    estimate_parasitics -placement
}
puts $balance_report [format "fine: %d buffers, partitions %s ns, boundary tree target %.3f ns" $fine_buffers \
    [join [lmap mean [partition_means] {format %.3f $mean}] " "] $boundary_target]
report_groups $balance_report "groups after the balance"
foreach leaf $boundary_leaves {
    set sinks [subtree_sinks $leaf]
    puts $balance_report [format "  %-64s %5d %8.3f" [$leaf getName] [llength $sinks] [subtree_mean $sinks]]
}
close $balance_report
puts "CLOCK $delay_buffers and $fine_buffers buffers balance the clk_core tree, see $reports/cts_tree_balance.txt"
detailed_placement

# FIFO CLOCKS
# Each port of a macro hangs one buffer off the tree net above the leaf of a register that
# it serves: the B_DOUT registers for port B and the address registers for port A. The
# buffer input climbs the tree until the macro is clocked no later than that register.
proc tree_parent {net} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [$input getNet]
        }
    }
    return NULL
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set fifo_report {}
foreach macro $fifo_macros {
    foreach {port pins} $fifo_ports {
        set register $fifo_register([$macro getName],$port)
        set register_net [[sta::sta_to_db_pin $register] getNet]
        if {[$register_net getName] eq $fifo_clock([$macro getName],$port)} {
            stage_fail "[get_full_name $register] was left off the tree"
        }
        set name [string map {. _} [$macro getName]]_[string tolower $port]_clock
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buf]
        set macro_net [odb::dbNet_create $block $name]
        $macro_net setSigType CLOCK
        [$buffer findITerm X] connect $macro_net
        foreach pin $pins {
            [$macro findITerm $pin] connect $macro_net
        }
        set pin_box [[$macro findITerm [lindex $pins 0]] getBBox]
        $buffer setLocation [$pin_box xMin] [expr {[[$macro getBBox] yMin] - 3 * $row}]
        $buffer setPlacementStatus PLACED

        set source $register_net
        for {set level 1} {$level <= 6} {incr level} {
            set source [tree_parent $source]
            if {$source eq "NULL"} {
                stage_fail "the tree above [get_full_name $register] ends before the macro is early enough"
            }
            if {[llength [$source getITerms]] > 8} continue
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $source
            estimate_parasitics -placement
            set macro_late [clock_arrival [get_pins [$macro getName]/[lindex $pins 0]] max]
            set macro_early [clock_arrival [get_pins [$macro getName]/[lindex $pins 0]] min]
            set register_late [clock_arrival $register max]
            set register_early [clock_arrival $register min]
            if {$macro_late <= $register_late && $macro_early <= $register_early} break
        }
        if {$macro_late > $register_late || $macro_early > $register_early} {
            stage_fail "[$macro getName] port $port is clocked after [get_full_name $register]"
        }
        lappend fifo_report [format "%-34s %s %-26s %2d %7.3f %7.3f %7.3f %7.3f" [$macro getName] $port \
            [$source getName] $level $macro_late $register_late $macro_early $register_early]
    }
}
detailed_placement

# TIMING REPAIR
# The constraints are read again with the tree built, so that clocks are propagated and
# the port delays follow the mean arrival at the registers. Scan enable and test mode stay
# free, so that shift paths get their hold repair too. The port delays are measured on the
# estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
require_constraints sdc/tsf_top.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

set balance [report_clock_balance $reports/cts_balance_before_repair.txt $groups]
puts [exec cat $reports/cts_balance_before_repair.txt]
tee -file $reports/cts_before_repair.txt {report_wns -max}
tee -append -file $reports/cts_before_repair.txt {report_tns -max}
tee -append -file $reports/cts_before_repair.txt {report_wns -min}
tee -append -file $reports/cts_before_repair.txt {report_tns -min}

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set balance [report_clock_balance $reports/cts_balance.txt $groups]
set group_spread [report_register_groups $reports/cts_groups.txt [register_groups]]
set channel [open $reports/cts_fifo_clocks.txt w]
puts $channel [format "%-34s %s %-26s %2s %7s %7s %7s %7s" macro port source up late reg_late early reg_early]
puts $channel [join $fifo_report \n]
close $channel
puts [exec cat $reports/cts_balance.txt $reports/cts_fifo_clocks.txt]

set report_file $reports/cts_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_clock_skew -digits 3 >> $report_file

proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
    return [get_property [lindex $paths 0] slack]
}
set summary [open $reports/cts_summary.txt w]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns (slow)" \
    [worst_path_slack -path_delay max -corner slow] [sta::total_negative_slack_cmd max]]
puts $summary [format "hold WNS %.3f ns, TNS %.3f ns (fast)" \
    [worst_path_slack -path_delay min -corner fast] [sta::total_negative_slack_cmd min]]
puts $summary [format "partition balance %.3f ns, link registers %.3f ns from the mean" {*}$balance]
puts $summary [format "register group means spread over %.3f ns at slow and %.3f ns at fast" {*}$group_spread]
puts $summary "instances [llength [get_cells *]]"
close $summary
puts [exec cat $reports/cts_summary.txt]

# CHECKS
require_constrained
require_legal_macros 6
require_supplies
foreach limit {0.3 0.3 0.1 0.1} value [concat $balance $group_spread] \
        what {"partition balance" "link register skew" "register group spread at slow" "register group spread at fast"} {
    if {$value > $limit} {
        puts "WARNING: $what is $value ns, over $limit ns"
    }
}

write_db build/tsf_top/cts.odb
