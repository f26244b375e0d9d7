# Worst setup slack at the slow corner or worst hold slack at the fast corner of a
# layout on its SPEF
#
# One corner is loaded per session, because a generated clock's latency mixes
# corners when several are loaded.

set corner $::env(SLACK_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {$corner eq "slow"} {
    set libs [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)]
    set delay max
} elseif {$corner eq "fast"} {
    set libs [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
    set delay min
} else {
    error "corner_slack: SLACK_CORNER must be slow or fast, not $corner"
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(SLACK_DB)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
source flow/read_constraints.tcl

report_worst_slack -$delay -digits 1 > $::env(SLACK_OUT)
report_checks -path_delay $delay -group_path_count 5 -digits 1 > $::env(SLACK_OUT).paths
