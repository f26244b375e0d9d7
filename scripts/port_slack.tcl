# Worst slack of each block-transfer port group, and of scan_en, at one corner
#
# One corner is loaded per session, because a generated clock's latency mixes
# corners when several are loaded. PORT_SDC may be a copy of the functional
# constraints with other port budgets.

set corner $::env(PORT_CORNER)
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
read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

set groups {
    write_in      {from {bt_wr_valid bt_wr_addr* bt_wr_data*}}
    write_ready   {to   {bt_wr_ready}}
    request_in    {from {bt_rd_req_valid bt_rd_req_addr*}}
    request_ready {to   {bt_rd_req_ready}}
    response_out  {to   {bt_rd_rsp_valid bt_rd_rsp_data*}}
    response_ready {from {bt_rd_rsp_ready}}
    scan_enable   {from {scan_en}}
}

# location of a pin or port in um
proc where {pin} {
    set block [ord::get_db_block]
    set name [get_full_name $pin]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set box [$bterm getBBox]
    } else {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set box [$inst getBBox]
    }
    set dbu [$block getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set out [open $::env(PORT_OUT) w]
puts $out "group\tcorner\tcheck\tslack_ps\tendpoints\tstart\tend\tstart_xy\tend_xy\tdistance_um"
foreach {group spec} $groups {
    lassign $spec side patterns
    set ports [get_ports $patterns]
    set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "no timed path $side $patterns at $corner"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    lassign [where $start] x0 y0
    lassign [where $end] x1 y1
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts $out [join [list $group $corner $check [format %.1f [get_property $worst slack]] [llength $paths] \
        [get_full_name $start] [get_full_name $end] [format "%.1f,%.1f" $x0 $y0] [format "%.1f,%.1f" $x1 $y1] \
        [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]] "\t"]
    report_checks -path_delay $delay -$side $ports -fields {slew cap} -digits 1 -format full_clock_expanded
}
close $out
