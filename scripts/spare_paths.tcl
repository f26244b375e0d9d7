# Worst paths through the spares that a metal fix uses, at one corner
#
# One corner is loaded per session, as for the port slack. The spares are read
# from the plan's list; each one's output pin, and a used flop's data pin, is a
# point the paths must pass.

set corner $::env(PATHS_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {$corner eq "slow"} {
    set libs [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)]
    set delay max
} else {
    set libs [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
    set delay min
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# pins of the used spares
set spares [open $::env(PATHS_SPARES)]
gets $spares
set pins {}
while {[gets $spares line] >= 0} {
    set instance [lindex [split $line "\t"] 0]
    foreach pin {Y D} {
        set found [get_pins -quiet $instance/$pin]
        if {[llength $found]} {
            lappend pins $found
        }
    }
}
close $spares
if {[llength $pins] == 0} {
    error "no pins of used spares found"
}

set check [expr {$delay eq "max" ? "setup" : "hold"}]
set paths [find_timing_paths -through [concat {*}$pins] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    error "no timed path through the used spares at $corner"
}
set out [open $::env(PATHS_OUT) w]
puts $out "corner\tcheck\tslack_ps\tstart\tend"
foreach path [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] {
    puts $out [join [list $corner $check [format %.1f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
}
close $out
puts "$corner $check: [llength $paths] endpoints through [llength $pins] spare pins"
report_checks -through [concat {*}$pins] -path_delay $delay -fields {slew cap} -digits 1 -format full_clock_expanded
