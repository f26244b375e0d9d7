# Timing views of a routed layout at one corner: Liberty model, constraints as read, clock arrival

# With several corners in one session, the fast model took the slow corner's
# clock-to-output, so every corner is written in a session of its own.
set corner $::env(VIEWS_CORNER)
define_corners $corner
foreach lib $::env(VIEWS_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The constraints pick their port reference pins from extracted clock arrivals,
# and their port loads drop the port nets' parasitics, so the SPEF is read on
# both sides of them, as in the final stage.
set ::clock_tree_built 1
source flow/read_constraints.tcl
read_spef $::env(VIEWS_SPEF)

set top [[ord::get_db_block] getName]

# timing model
if {[info exists ::env(VIEWS_MODEL)]} {
    write_timing_model -corner $corner -library_name ${top}_$corner $::env(VIEWS_MODEL)
}

# leakage
# The model's writer leaves power out, so the total leakage of the cells at this
# corner is taken from the power report, with the macros' share beside it. The
# SRAM macros have one Liberty, at typical conditions, for every corner.
if {[info exists ::env(VIEWS_LEAKAGE)]} {
    with_output_to_variable text [list report_power -corner $corner -digits 6]
    set watts {([0-9.]+e[-+][0-9]+)}
    if {![regexp -line "^Total +\\S+ +\\S+ +$watts " $text -> total]
        || ![regexp -line "^Macro +\\S+ +\\S+ +$watts " $text -> macros]} {
        error "no leakage in the power report at $corner"
    }
    set table [open $::env(VIEWS_LEAKAGE) w]
    puts $table "corner\tleakage_w\tmacros_w"
    puts $table [join [list $corner $total $macros] "\t"]
    close $table
}

# constraints as read
if {[info exists ::env(VIEWS_SDC_OUT)]} {
    write_sdc -digits 4 $::env(VIEWS_SDC_OUT)
}

# port slack
# Worst setup and hold slack from or to each port, for setting the model against
# flat timing of the same layout.
if {[info exists ::env(VIEWS_PORT_SLACK)]} {
    set table [open $::env(VIEWS_PORT_SLACK) w]
    puts $table "port\tsetup_ps\thold_ps"
    foreach port [get_ports *] {
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set row [list [get_full_name $port]]
        foreach delay {max min} {
            with_output_to_variable text [list report_checks $side $port -path_delay $delay -digits 2 -format end]
            lappend row [expr {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack] ? $slack : "-"}]
        }
        puts $table [join $row "\t"]
    }
    close $table
}

# clock arrival
# The arrival at a register is the middle of its early and late rising edge,
# which takes the derates out. Macros and clock gates are left out, as in the
# port budgets' mean. A register behind the divider is listed under clk too, so
# generated clocks take their registers first.
if {[info exists ::env(VIEWS_ARRIVAL)]} {
    set table [open $::env(VIEWS_ARRIVAL) w]
    puts $table "clock\tcorner\tregisters\tmin_ps\tmean_ps\tmax_ps"
    set taken {}
    foreach clock [concat [get_clocks -filter "is_generated == 1"] [get_clocks -filter "is_generated == 0"]] {
        set name [get_name $clock]
        set times {}
        foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell is_macro] || [dict exists $taken [get_full_name $pin]]} {
                continue
            }
            dict set taken [get_full_name $pin] 1
            if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} {
                continue
            }
            with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
            if {![regexp "\\($name \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
                error "no rising arrival of $name at [get_full_name $pin]"
            }
            lappend times [expr {($early + $late) / 2}]
        }
        if {[llength $times] == 0} {
            error "no registers on clock $name"
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $table [join [list $name $corner [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] \
            [format %.1f $mean] [format %.1f [tcl::mathfunc::max {*}$times]]] "\t"]
    }
    close $table
}
