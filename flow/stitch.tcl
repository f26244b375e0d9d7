# Scan stitching by location: chain N runs from scan_in[N] to scan_out[N]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]

set flop_list [open $out/flops.tsv w]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        puts $flop_list [join [list [$inst getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] "\t"]
    }
}
close $flop_list
exec python3 flow/stitch.py $out/flops.tsv --chains $chain_count > $out/chains.txt 2>@stderr

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "scan_[$inst getId]_qn"]
        $iterm connect $net
    }
    return $net
}

# scan outputs
# The RTL ties the scan outputs low until this step, so the old drivers of those
# ports are taken off before the chains reach them.
set chains [split [string trim [read [set handle [open $out/chains.txt]]]] "\n"]
close $handle
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $source
    }
    foreach name $chain {
        set flop [$block findInst $name]
        [$flop findITerm SI] connect $source
        set source [output_net $block [$flop findITerm QN]]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $source
    incr index
}
puts "scan: [llength $chains] chains of [lmap chain $chains { llength $chain }] flops"
