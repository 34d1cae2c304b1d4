source flow/common/settings.tcl

# One corner a session, as for the abstract's Liberty views
set corner $::env(CORNER)
set spef $::env(SPEF)
read_kit $corner
read_db $::env(DB)

# The platform's rules have a single model, so the resistance and capacitance are the same
# at every corner. The file is still written per corner for the tools that ask for one.
extract_corners
file delete $spef
write_spef $spef

# An unrouted database extracts nothing, and write_spef then only says so and writes no file.
if {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics extracted from $::env(DB)"
}
puts "SPEF $corner DONE"
