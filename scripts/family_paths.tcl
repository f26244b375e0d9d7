# Worst path of each path family at the slow corner, written as JSON for family_paths.py

# slow corner alone
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(FAMILY_DB)
set ::clock_tree_built 1
source flow/read_constraints.tcl

# wires
# A routed layout is timed on its SPEF, a global route on wires estimated from
# its routes as the grt stage does.
if {$::env(FAMILY_SPEF) ne ""} {
    read_spef $::env(FAMILY_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(LAYOUT_HOOKS)
    use_extraction_rules $::env(RCX_RULES)
    estimate_parasitics -global_routing
}

set out $::env(FAMILY_DIR)
file mkdir $out
report_worst_slack -max -digits 1 > $out/wns.rpt
report_tns -digits 1 > $out/tns.rpt

proc registers {args} {
    set cells {}
    foreach pattern $args {
        lappend cells {*}[get_cells -quiet -filter "is_sequential == true" $pattern]
    }
    if {[llength $cells] == 0} {
        error "no registers match $args"
    }
    return $cells
}

proc data_pins {cells} {
    get_pins -quiet -of_objects $cells -filter "direction == input && name =~ D"
}

# families
# The loop runs from a slot's E and W registers to the operand registers, the
# multiplier from the operands to its stage registers and from those on, and the
# context read from each context macro, with its word register in the grade.
set operands [get_pins "g_top\\\[*\\\].u_fu.op?\\\[*\\\]\$_DFFE_PP_/D"]
set slot_registers [lmap cell [registers "g_top\\\[*\\\].u_fu.*"] {
    expr {[string match {*.u_mul*} [get_full_name $cell]] ? [continue] : $cell}
}]
# the released multiplier, or the grade's Booth multiplier
set multiplier [registers "g_top\\\[*\\\].u_fu.u_mul*" "g_top\\\[*\\\].u_fu.g_booth.u_mul*"]
set top_context [get_cells "g_top\\\[*\\\].u_ctx.*"]
set row_context [get_cells "g_row\\\[*\\\].g_col\\\[*\\\].u_ctx.*"]
# The closure runs from the lowest array row's outputs to the top row's operands.
set bottom_row 1
while {[llength [get_cells -quiet "g_row\\\[[expr {$bottom_row + 1}]\\\].g_col\\\[0\\\].u_fu.*"]] > 0} {
    incr bottom_row
}
set bottom_outputs [registers "g_row\\\[$bottom_row\\\].g_col\\\[*\\\].u_fu.out*"]
set bt_inputs [get_ports bt_*]
set bt_inputs [lmap port $bt_inputs { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
set bt_outputs [get_ports bt_*]
set bt_outputs [lmap port $bt_outputs { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]

set count [expr {[info exists ::env(FAMILY_COUNT)] ? $::env(FAMILY_COUNT) : 1}]
set families [list \
    loop           [list -from $slot_registers -to $operands] \
    multiply_e     [list -to [data_pins $multiplier]] \
    multiply_e2    [list -from $multiplier] \
    context_top    [list -from $top_context] \
    context_array  [list -from $row_context] \
    closure        [list -from $bottom_outputs -to $operands] \
    port_in        [list -from $bt_inputs] \
    port_out       [list -to $bt_outputs] \
    worst          [list]]
foreach {name options} $families {
    report_checks -path_delay max {*}$options -group_path_count $count -endpoint_path_count 1 -format json \
        > $out/$name.json
}

# threshold flavour of every instance
set masters [open $out/masters.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $masters "[$inst getName]\t[[$inst getMaster] getName]"
}
close $masters
