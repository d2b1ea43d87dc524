# Scan flops: every register but the synchronizer stages becomes an SDFH
# with its SE on scan_en. SDFH and DFFHQN both store the complement of D and
# show it on QN, so the logic around them stays as it is. SI is left open
# here and wired when the chains are stitched after global placement.

source [file join [file dirname [info script]] read.tcl]
read_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}

# The scan flop has two pins more, so the cell is rebuilt under its own name
# with the same connections.
proc make_scan_flop {inst} {
    global block scan_master enable
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFFHQN* $master]} continue
    set plain 0
    foreach stage $scan_keep_plain {
        if {[string match *.$stage\$* [$inst getName]]} { set plain 1 }
    }
    if {$plain} {
        incr kept
        continue
    }
    make_scan_flop $inst
    incr swapped
}
puts "scan: $swapped flops swapped to $scan_flop, $kept synchronizer stages kept"
if {$kept == 0} { error "scan: no synchronizer stage found" }

foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match *sync_* [$inst getName]]} {
        error "scan: [$inst getName] is still a plain flop"
    }
}

save_stage scan_swap
