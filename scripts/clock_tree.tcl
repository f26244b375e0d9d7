# Clock arrival at every register and memory clock pin of the final layout

source flow/read_corners.tcl
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
source flow/read_constraints.tcl
read_spef $::env(CHECK_SPEF)

# A register behind the divider is listed under clk_axi alone, although it is
# reached from clk too, so generated clocks take their registers first.
set clocks [concat [get_clocks -filter "is_generated == 1"] [get_clocks -filter "is_generated == 0"]]
set taken {}
set table [open $::env(CHECK_OUT) w]
puts $table "clock\tcorner\tpin\tlatency_ps"
foreach clock $clocks {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -clock_pins] {
        set pin_name [get_full_name $pin]
        if {[dict exists $taken $pin_name]} {
            continue
        }
        dict set taken $pin_name 1
        foreach corner {slow fast} {
            # The latency is the middle of the early and late arrival of the rising
            # edge, which takes the derates out.
            with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
            if {![regexp "\\($name \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
                error "no rising arrival of $name at $pin_name ($corner)"
            }
            puts $table [join [list $name $corner $pin_name [format %.2f [expr {($early + $late) / 2}]]] "\t"]
        }
    }
}
close $table
