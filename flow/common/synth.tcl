yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# LIBRARIES
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs {}
foreach macro $::env(MACROS) {
    lappend macro_libs $kit_ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} {
    lappend dont_use -dont_use $cell
}

# The gating cell and the macros stay as library cells, instantiated by the RTL.
read_liberty -lib -overwrite $cell_lib {*}$macro_libs

# ELABORATION
read_verilog -defer -sv {*}$::env(VERILOG_FILES)
hierarchy -check -top $design

synth -top $design -flatten -run :fine
synth -top $design -run fine:check -noabc

# The design has no latches, since its clock gates are library cells.
select -assert-none {t:$_DLATCH*} {t:$_SR_*} {t:$dlatch*} {t:$sr}
opt_clean -purge

# REGISTER MAPPING
# Cells named after the wires they drive keep the RTL register names in the netlist.
splitnets
yosys rename -wire
dfflibmap -liberty $cell_lib {*}$dont_use
opt -purge

# LOGIC MAPPING
# The script maps for delay and leaves buffering to repair_design, which sees placed wire loads.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.006"
close $channel
abc -D [expr {int($::env(PERIOD_NS) * 1000)}] -liberty $cell_lib {*}$dont_use -constr $constraints -script $abc_script

setundef -zero
splitnets
opt_clean -purge

# TIES AND FEED-THROUGHS
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS
tee -o $report_dir/synth_check.txt check -mapped -assert
tee -o $report_dir/synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
