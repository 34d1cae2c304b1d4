source flow/common/settings.tcl

# One corner a session, as for the abstract's Liberty views
set corner $::env(CORNER)
set spef $::env(SPEF)
read_kit $corner
read_db $::env(DB)

# The platform's rules have a single model. As in sign-off, each corner's file carries the
# corner's capacitance factor in its C_UNIT line (settings.tcl).
extract_corners
file delete $spef
write_spef $spef

# An unrouted database extracts nothing, and write_spef then only says so and writes no file.
if {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics extracted from $::env(DB)"
}
set text [exec cat $spef]
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "$spef has no '*C_UNIT 1 PF' line to scale"
}
set channel [open $spef w]
puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::corner_cap_scale($corner) PF"]
close $channel
puts "SPEF $corner DONE"
