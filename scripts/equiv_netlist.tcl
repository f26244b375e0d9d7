# Layout netlist for the equivalence check, without scan outputs, spares and physical cells

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(EQUIV_NETLIST_IN)
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]

# scan outputs
# They exist only in the layout, as in the netlist of global placement.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# physical cells
# Fill, decap and tap cells have supply pins alone.
set physical 0
foreach inst [$block getInsts] {
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signals
        }
    }
    if {$signals == 0} {
        odb::dbInst_destroy $inst
        incr physical
    }
}

# spare cells
# A spare goes only while its outputs drive nothing, so one that an ECO put to use
# stays and is proved with the rest. Removing a spare can free its tie cell, hence
# the repeat.
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

set spares 0
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [spare_is_free $inst]} {
            odb::dbInst_destroy $inst
            incr spares
            incr removed
        }
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
set kept [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]
puts "equivalence netlist: $physical physical cells and $spares spare cells removed, $kept spare cells in use"

# registers built from spare flops
# EQUIV_RENAME pairs such a flop with the register of the RTL that it becomes
# (instance=register), so that the check pairs them by name, as the rest.
if {[info exists ::env(EQUIV_RENAME)]} {
    foreach pair $::env(EQUIV_RENAME) {
        lassign [split $pair =] instance register
        set inst [$block findInst $instance]
        if {$inst eq "NULL" || $register eq ""} {
            error "cannot rename $pair"
        }
        $inst rename $register
        puts "renamed $instance to $register"
    }
}

# bad input for the check's own test
# EQUIV_SWAP names a register, and the gate that drives its D pin becomes the
# cell of the opposite function with the same pins.
if {[info exists ::env(EQUIV_SWAP)] && $::env(EQUIV_SWAP) ne ""} {
    set flop [$block findInst $::env(EQUIV_SWAP)]
    if {$flop eq "NULL"} {
        error "no register $::env(EQUIV_SWAP)"
    }
    set driver NULL
    foreach iterm [[[$flop findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "the D pin of $::env(EQUIV_SWAP) has no driving gate"
    }
    set name [[$driver getMaster] getName]
    set opposite {AND OR OR AND NAND NOR NOR NAND XOR XNOR XNOR XOR AOI OAI OAI AOI AO OA OA AO BUF INV INV BUF}
    if {![regexp {^([A-Z]+?)([0-9]*x.*)$} $name -> function rest] || ![dict exists $opposite $function]} {
        error "no opposite of $name"
    }
    set master [[ord::get_db] findMaster [dict get $opposite $function]$rest]
    if {$master eq "NULL" || ![$driver swapMaster $master]} {
        error "$name of [$driver getName] can't be swapped"
    }
    puts "swapped [$driver getName] from $name to [$master getName]"
}

write_verilog $::env(EQUIV_NETLIST_OUT)
