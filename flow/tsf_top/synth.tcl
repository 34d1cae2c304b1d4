yosys -import

# The partition stays a black box, taken from its abstract's Liberty
read_liberty -lib $::env(TSF_TOP_ABSTRACT)/strip_engine_slow.lib

source flow/common/synth.tcl
