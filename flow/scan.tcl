# Scan flops: every flop becomes its scan twin, with SE on scan_en

source flow/read_views.tcl
read_db $::env(STAGE_IN)

set out $::env(STAGE_DIR)
set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    error "scan_en drives nothing"
}

# The twin has two more pins, which dbInst swapMaster refuses, so each flop is
# made anew under its own name, with its nets, place and group.
proc replace_flop {block inst twin scan_en} {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en
    if {$status ne "NONE"} {
        $flop setOrient $orient
        $flop setLocation $x $y
        $flop setPlacementStatus $status
    }
    if {$group ne "NULL"} {
        $group addInst $flop
    }
}

# swap
# ASAP7 has only SDFH and SDFL, both with QN, so DFFHQN and DFFLQN keep their
# drive and threshold and the chains will invert at every flop.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> edge drive vt]} {
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "no scan twin for [$inst getName] ($name)"
        }
        replace_flop $block $inst $twin $scan_en
        incr swapped
    } elseif {![string match ICG* $name] && ![string match SDF* $name]} {
        lappend left "[$inst getName] ($name)"
    }
}
if {[llength $left]} {
    error "flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
puts "scan: $swapped flops swapped"
global_connect

write_db $out/scan.odb
write_def $out/scan.def
