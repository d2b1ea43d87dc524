# ECO 1 on a grade's final database: the changed cones of the patched RTL
# copied in, new registers on leaves of their own clocks and in chains of
# their own domain, new cells placed in free sites with every start cell
# locked, repair of what changed, incremental routing, fill, and the final
# database, DEF and netlist of the ECO in build/CONFIG_eco1/.
#
# ECO_START names the start's build folder (build/dba or build/dba_1200)
# and ECO_PATCH the patch (a Tcl dict) that scripts/eco_patch.py wrote from the start's
# final netlist and the patched synthesis.

source [file join [file dirname [info script]] corners.tcl]
set start_dir $::env(ECO_START)
# The patch is a Tcl dict (data, not commands), as eco_patch.py --tcl writes it
set handle [open $::env(ECO_PATCH)]
set patch [read $handle]
close $handle

# The start's final database, read as every step reads its stage
# The timing is read once the netlist has taken the patch, since parasitics
# read before an edit stop at its first new pin.
read_stage_corners [file join .. [file tail $start_dir] final]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# What the start holds, so that later steps can tell start cells from new ones
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
remove_fillers

# The database keeps the netlist's escaped brackets in cell and net names;
# the patch names them as the netlist reads.
proc db_name {name} {
    string map {\[ \\[ \] \\]} $name
}
proc plain_name {name} {
    string map {\\[ \[ \\] \]} $name
}

proc inst_of {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name in the start" }
    return $inst
}

proc net_of {name} {
    global block
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL"} { error "eco: no net $name in the start" }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The driver of a net, as an instance, or the port's pin position
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The clock port behind a clock net, through tree buffers and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set from [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [[$inst findITerm $from] getNet]
        if {$next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

# New registers
# Each becomes a scan flop, like every register of the start, and stands on
# the clock leaf of the register of its own group (same clock net in the
# patched synthesis) that lies nearest to its logic. It is placed by that
# register, on that leaf, so its arrival is that of the leaf's other sinks.
set scan_master [$db findMaster $scan_flop]
set new_registers [dict create]
set register_leaf [dict create]
foreach register [dict get $patch added_registers] {
    set name [dict get $register name]
    set flop [odb::dbInst_create $block $scan_master [db_name $name]]
    dict set new_registers [dict get $register key] $flop
    dict set register_leaf [dict get $register key] [dict get $register clock_siblings]
}

# New nets: one for each output pin of a copied cell and of a new register
set new_nets [dict create]
proc new_net {key} {
    global block new_nets
    if {![dict exists $new_nets $key]} {
        set name "eco1_net_[dict size $new_nets]"
        dict set new_nets $key [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $key]
}

# A reference of the patch: a start net (the nearest of several with one
# function to a point), a copied cell's output, or a new register's output
proc reference_net {ref near} {
    global new_registers
    if {[dict exists $ref start]} {
        set best ""
        set best_distance 0
        # A port's own net is kept for its port buffer: the buffer's output
        # is taken instead
        foreach name [dict get $ref start] {
            set net [net_of $name]
            if {[$net isDoNotTouch] && [llength [dict get $ref start]] > 1} continue
            set point [driver_point $net]
            if {$point eq "" || $near eq ""} {
                set d 0
            } else {
                set d [distance $point $near]
            }
            if {$best eq "" || $d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
        return $best
    }
    if {[dict exists $ref new]} {
        return [new_net [dict get $ref new]]
    }
    if {[dict exists $ref new_register]} {
        return [new_net "register:[dict get $ref new_register]"]
    }
    error "eco: reference $ref is not understood"
}

# Anchor points: where each endpoint and copied cell should go. An endpoint
# of the start is where its pin is; a copied cell goes to the middle of what
# it connects to, found over a few rounds from the endpoints inwards.
set cells [dict get $patch cells]

# Registers of the start by their name up to the '$' that synthesis appends
set register_by_key [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
        dict set register_by_key [lindex [split [plain_name [$inst getName]] \$] 0] $inst
    }
}

proc endpoint_point {endpoint} {
    global block register_by_key
    set key [dict get $endpoint endpoint]
    if {[string match port:* $key]} {
        set bterm [$block findBTerm [string range $key 5 end]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[string match register:* $key]} {
        set name [string range $key 9 end]
        if {[dict exists $register_by_key $name]} { return [centre [dict get $register_by_key $name]] }
        return ""
    }
    set pin [dict get $endpoint start_pin]
    return [centre [inst_of [lindex $pin 0]]]
}

# A new register's place: by the nearest register of its group to the start
# nets that its cone takes. A leaf takes at most two new sinks while another
# leaf of the group is within 40 um more, so that no leaf's added load moves
# its arrival, and those of its other sinks, out of the present spread.
set leaf_added [dict create]
proc group_register {register near} {
    global register_by_key leaf_added
    set ranked {}
    # A register in a fence is passed over: the new one, which is no member,
    # would be legalized outside it, far from the leaf (R21's array masks)
    foreach sibling [dict get $register clock_siblings] {
        if {![dict exists $register_by_key $sibling]} continue
        set inst [dict get $register_by_key $sibling]
        if {[$inst getGroup] ne "NULL"} continue
        set d [expr {$near eq "" ? 0 : [distance [centre $inst] $near]}]
        lappend ranked [list $d $inst]
    }
    if {[llength $ranked] == 0} { error "eco: [dict get $register key] has no register of its group in the start" }
    set ranked [lsort -real -index 0 $ranked]
    set nearest [lindex $ranked 0 0]
    foreach item $ranked {
        lassign $item d inst
        if {$d > $nearest + 40 * $::dbu} break
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $leaf_added $leaf] || [dict get $leaf_added $leaf] < 2} {
            dict incr leaf_added $leaf
            return $inst
        }
    }
    set inst [lindex $ranked 0 1]
    dict incr leaf_added [[[$inst findITerm CLK] getNet] getName]
    return $inst
}

# Start points of a reference tree: the drivers of the start nets that a cone
# reaches, for the place of a new register
set cell_by_name [dict create]
foreach cell $cells {
    dict set cell_by_name [dict get $cell name] $cell
}
proc start_points {ref depth} {
    global cell_by_name block
    if {$depth > 12} { return {} }
    if {[dict exists $ref start]} {
        set point [driver_point [net_of [lindex [dict get $ref start] 0]]]
        return [expr {$point eq "" ? {} : [list $point]}]
    }
    if {[dict exists $ref new]} {
        set cell [dict get $cell_by_name [lindex [split [dict get $ref new] .] 0]]
        set points {}
        dict for {pin pin_ref} [dict get $cell pins] {
            if {[dict exists $pin_ref new] && [lindex [split [dict get $pin_ref new] .] 0] eq [dict get $cell name]} continue
            lappend points {*}[start_points $pin_ref [expr {$depth + 1}]]
        }
        return $points
    }
    return {}
}

proc mean_point {points} {
    if {[llength $points] == 0} { return "" }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Endpoints by register key, for the new registers' D cones
set endpoint_by_key [dict create]
foreach endpoint [dict get $patch endpoints] {
    dict set endpoint_by_key [dict get $endpoint endpoint] $endpoint
}

# The new registers that a cone reaches
proc cone_registers {ref depth} {
    global cell_by_name
    if {$depth > 40} { return {} }
    if {[dict exists $ref new_register]} { return [list [dict get $ref new_register]] }
    if {![dict exists $ref new]} { return {} }
    set name [lindex [split [dict get $ref new] .] 0]
    set found {}
    dict for {pin pin_ref} [dict get [dict get $cell_by_name $name] pins] {
        if {[dict exists $pin_ref new] && [lindex [split [dict get $pin_ref new] .] 0] eq $name} continue
        lappend found {*}[cone_registers $pin_ref [expr {$depth + 1}]]
    }
    return [lsort -unique $found]
}

# A new register belongs near the start nets that its D cone takes and the
# start endpoints that it feeds; one with neither goes by the new registers
# that it feeds or that feed it, once those are placed.
set register_near [dict create]
set register_links [dict create]
foreach register [dict get $patch added_registers] {
    set key [dict get $register key]
    dict set register_near $key [start_points [dict get [dict get $endpoint_by_key register:$key] net] 0]
    dict set register_links $key [cone_registers [dict get [dict get $endpoint_by_key register:$key] net] 0]
}
foreach endpoint [dict get $patch endpoints] {
    set key [dict get $endpoint endpoint]
    set fed [cone_registers [dict get $endpoint net] 0]
    if {[string match register:* $key] && [dict exists $new_registers [string range $key 9 end]]} {
        foreach register $fed {
            dict lappend register_links $register [string range $key 9 end]
        }
        continue
    }
    set point [endpoint_point $endpoint]
    foreach register $fed {
        if {$point ne ""} { dict lappend register_near $register $point }
    }
}

# Place and clock each new register, those with start neighbours first
set register_place [dict create]
set order {}
foreach register [dict get $patch added_registers] {
    if {[llength [dict get $register_near [dict get $register key]]]} { lappend order $register }
}
foreach register [dict get $patch added_registers] {
    if {![llength [dict get $register_near [dict get $register key]]]} { lappend order $register }
}
foreach register $order {
    set key [dict get $register key]
    set points [dict get $register_near $key]
    if {[llength $points] == 0} {
        foreach other [dict get $register_links $key] {
            if {[dict exists $register_place $other]} {
                lappend points [centre [dict get $new_registers $other]]
            }
        }
    }
    if {[llength $points] == 0} { error "eco: register $key has no neighbour to be placed by" }
    set near [mean_point $points]
    set sibling [group_register $register $near]
    set flop [dict get $new_registers $key]
    set leaf [[$sibling findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    # The scan enable comes from the branch of its tree that serves the
    # register beside it
    set enable [[$sibling findITerm SE] getNet]
    set keep [$enable isDoNotTouch]
    $enable setDoNotTouch 0
    [$flop findITerm SE] connect $enable
    $enable setDoNotTouch $keep
    lassign [$sibling getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    dict set register_place $key [list [$sibling getName] [$leaf getName]]
    puts "eco: register $key on leaf [$leaf getName] by [$sibling getName] ([clock_port $leaf])"
}

# Copied cells, then their inputs and the endpoints
set copied [dict create]
foreach cell $cells {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] [dict get $cell name]]
    if {$inst eq "NULL"} { error "eco: [dict get $cell master] could not be placed as [dict get $cell name]" }
    dict set copied [dict get $cell name] $inst
}

# First the outputs, then each input to the nearest start net of its function
foreach cell $cells {
    set inst [dict get $copied [dict get $cell name]]
    dict for {pin ref} [dict get $cell pins] {
        if {[dict exists $ref new] && [lindex [split [dict get $ref new] .] 0] eq [dict get $cell name]} {
            [$inst findITerm $pin] connect [new_net [dict get $ref new]]
        }
    }
}
foreach key [dict keys $new_registers] {
    [[dict get $new_registers $key] findITerm QN] connect [new_net "register:$key"]
}

# Each endpoint's anchor: where the cone's result is needed. Copied cells
# are placed at the mean of the endpoints reached through them and of the
# start nets that they take.
set reconnected 0
set endpoint_point_of [dict create]
foreach endpoint [dict get $patch endpoints] {
    set key [dict get $endpoint endpoint]
    if {[string match register:* $key] && [dict exists $new_registers [string range $key 9 end]]} {
        set point [centre [dict get $new_registers [string range $key 9 end]]]
    } else {
        set point [endpoint_point $endpoint]
    }
    dict set endpoint_point_of $key $point
}

# Propagate endpoint anchors backwards through the copied cells
set anchors [dict create]
proc mark_anchor {ref point depth} {
    global anchors cell_by_name
    if {$depth > 40 || ![dict exists $ref new]} return
    set name [lindex [split [dict get $ref new] .] 0]
    dict lappend anchors $name $point
    set cell [dict get $cell_by_name $name]
    dict for {pin pin_ref} [dict get $cell pins] {
        if {[dict exists $pin_ref new] && [lindex [split [dict get $pin_ref new] .] 0] eq $name} continue
        mark_anchor $pin_ref $point [expr {$depth + 1}]
    }
}
foreach endpoint [dict get $patch endpoints] {
    mark_anchor [dict get $endpoint net] [dict get $endpoint_point_of [dict get $endpoint endpoint]] 0
}

# Inputs of copied cells
foreach cell $cells {
    set inst [dict get $copied [dict get $cell name]]
    set near [mean_point [expr {[dict exists $anchors [dict get $cell name]] ? [dict get $anchors [dict get $cell name]] : {}}]]
    dict for {pin ref} [dict get $cell pins] {
        if {[dict exists $ref new] && [lindex [split [dict get $ref new] .] 0] eq [dict get $cell name]} continue
        [$inst findITerm $pin] connect [reference_net $ref $near]
    }
}

# Endpoints take their new cones. A start register's D and an output port's
# net move; a new register's D is connected.
foreach endpoint [dict get $patch endpoints] {
    set key [dict get $endpoint endpoint]
    set point [dict get $endpoint_point_of $key]
    set net [reference_net [dict get $endpoint net] $point]
    if {[string match register:* $key] && [dict exists $new_registers [string range $key 9 end]]} {
        [[dict get $new_registers [string range $key 9 end]] findITerm D] connect $net
    } elseif {[lindex [dict get $endpoint start_pin] 0] eq "port"} {
        # An output port with no port buffer would need its net rebuilt
        error "eco: output $key has no port buffer to take its new cone"
    } else {
        set pin [dict get $endpoint start_pin]
        set iterm [[inst_of [lindex $pin 0]] findITerm [lindex $pin 1]]
        $iterm disconnect
        $iterm connect $net
        incr reconnected
    }
}
puts "eco: [dict size $new_registers] registers and [llength $cells] cells added, $reconnected endpoints reconnected"

# The old cones: start cells whose outputs now reach nothing go, with their
# output nets, repeatedly, since the patch lists the ones it foresaw
proc dead_cell {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {$other ne $iterm} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}
set removed {}
set dead_nets {}
set candidates [dict get $patch removed]
while {[llength $candidates]} {
    set next {}
    foreach name $candidates {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL" || ![dead_cell $inst]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                lappend dead_nets $net
            } elseif {[$net getSigType] eq "SIGNAL"} {
                lappend inputs $net
            }
        }
        odb::dbInst_destroy $inst
        lappend removed $name
        foreach net $inputs {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend next [plain_name [[$iterm getInst] getName]] }
            }
        }
    }
    set candidates [lsort -unique $next]
}
foreach net [lsort -unique $dead_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
file mkdir $::build_dir/eco
set handle [open $::build_dir/eco/removed.txt w]
puts $handle [join [lsort $removed] \n]
close $handle
set handle [open $::build_dir/eco/added_registers.txt w]
puts $handle [join [lsort [lmap key [dict keys $new_registers] { plain_name [[dict get $new_registers $key] getName] }]] \n]
close $handle
set foreseen [llength [dict get $patch removed]]
puts "eco: [llength $removed] start cells removed ($foreseen foreseen)"
if {[llength $removed] < $foreseen} {
    puts "eco: foreseen but kept: [lrange [lmap name [dict get $patch removed] { expr {$name in $removed ? [continue] : $name} }] 0 20]"
}

# Scan: each new register joins a chain of its own clock, in front of the
# nearest chain flop of that clock
set chain_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_cells [$inst getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} continue
    dict lappend chain_flops [clock_port [[$inst findITerm CLK] getNet]] $inst
}
foreach key [lsort [dict keys $new_registers]] {
    set flop [dict get $new_registers $key]
    set domain [clock_port [[$flop findITerm CLK] getNet]]
    if {![dict exists $chain_flops $domain]} { error "eco: no chain on $domain for $key" }
    set point [centre $flop]
    set best ""
    set best_distance 0
    foreach inst [dict get $chain_flops $domain] {
        set d [distance [centre $inst] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    set si [$best findITerm SI]
    set link [$si getNet]
    $si disconnect
    [$flop findITerm SI] connect $link
    $si connect [[$flop findITerm QN] getNet]
    dict lappend chain_flops $domain $flop
    puts "eco: $key in the $domain chain in front of [$best getName]"
}

# Places of the copied cells: the mean of the endpoints that they serve and
# of the drivers of the start nets that they take
foreach cell $cells {
    set inst [dict get $copied [dict get $cell name]]
    set points [expr {[dict exists $anchors [dict get $cell name]] ? [dict get $anchors [dict get $cell name]] : {}}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[string match eco1_net_* [$net getName]]} continue
        set point [driver_point $net]
        if {$point ne ""} { lappend points $point }
    }
    set point [mean_point $points]
    if {$point eq ""} { error "eco: [dict get $cell name] has nothing to be placed by" }
    $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
    $inst setPlacementStatus PLACED
}
global_connect

# Every start cell stays where it is while the new ones are legalized
proc lock_start {lock} {
    global block start_cells start_status
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} continue
        if {$lock} {
            dict set start_status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        } else {
            $inst setPlacementStatus [dict get $start_status [$inst getName]]
        }
    }
}
# The start cells stay locked from here through the repair, whose buffers
# are legalized as they go in, until the last legalization.
set start_status [dict create]
lock_start 1
proc legalize_new {} {
    detailed_placement
}
read_modes_built {estimate_parasitics -placement}
legalize_new
estimate_parasitics -placement
report_corners eco_placed

# The trial of ECO 2 on this netlist, before any spare is placed: its changed
# cones mapped onto the spare kinds size the stock by the CSR
if {[info exists ::env(SPARE_TRIAL_NEW)]} {
    write_verilog -remove_cells $fillers $::build_dir/eco/eco1_logic.v
    if {[catch {exec python3 scripts/eco_patch.py --start $::build_dir/eco/eco1_logic.v --new $::env(SPARE_TRIAL_NEW) \
            {*}$::env(SPARE_TRIAL_ARGS) --ignore port:scan_out* --prefix trial --inverter INVx1_ASAP7_75t_L \
            --out $::build_dir/eco/trial.json --tcl $::build_dir/eco/trial.tcl} trial_log]} {
        puts $trial_log
        error "eco: the trial of ECO 2 failed"
    }
    puts $trial_log
    set ::env(SPARE_TRIAL) $::build_dir/eco/trial.tcl
}
source [file join [file dirname [info script]] spares.tcl]
estimate_parasitics -placement
report_corners eco_spares

# Repair of what changed: start cells keep their sizes
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Repair: the new cells' slews and loads, then setup and hold at both
# corners, with the margins of the route step, so that the new paths end as
# the start's did. The start cells are dont_touch, so the repairs size new
# cells and buffer nets that the patch made or joined.
set new_before [expr {[llength [$block getInsts]]}]
repair_design
set setup_margin 62
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
set hold_margin 12
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 0 }
}
legalize_new
lock_start 0
puts "eco: repair added [expr {[llength [$block getInsts]] - $new_before}] cells"

# Nets whose pins changed or moved are routed again; the rest keep their
# wires, and the router may move them only to make way.
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend touched $net }
    }
}
foreach endpoint [dict get $patch endpoints] {
    set pin [dict get $endpoint start_pin]
    if {$pin eq "" || [lindex $pin 0] eq "port"} continue
    set inst [$block findInst [db_name [lindex $pin 0]]]
    if {$inst eq "NULL"} continue
    lappend touched [[$inst findITerm [lindex $pin 1]] getNet]
}
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $touched] nets to route again"
# A fresh global route of every net with the route step's layer
# adjustments, held to no overflow as the route step is. The router rebuilds
# the routes of untouched nets from their wires, and the detailed router keeps
# sound wires and routes the touched nets, which have none.
read_modes_built {estimate_parasitics -placement}
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.10
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
set congestion $::log_dir/eco_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
save_stage route_global
if {[catch {exec python3 scripts/route_overflow.py $congestion $::build_dir/route_global.def \
        --require-zero --absent-is-clean} overflow]} {
    puts $overflow
    error "eco: global routing left overflow, so detailed routing is not started"
}
puts $overflow

set_thread_count $threads
detailed_route -output_drc $::log_dir/eco_drc.rpt -verbose 1

# Setup on the routed layout: where a changed endpoint's path misses its
# margin, its logic cells move to the fastest threshold flavor of the same size. The
# flavors share footprint and pins, so no cell moves and no wire changes.
# The repair above could not do this on start cells, which it may not touch,
# and the patched cones reuse start logic up to their endpoints (R20: the
# 1.2 GHz grade's level valid read -30 ps through the start's OR tree).
read_modes_built [list extract_parasitics -for_timing -ext_model_file $extraction_rules]
report_corners eco_routed
proc faster_flavor {master} {
    global db
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavor]} { return "" }
    if {[string match DFF* $base] || [string match SDF* $base] || [string match ICG* $base]} { return "" }
    set faster [$db findMaster ${base}_ASAP7_75t_SL]
    return [expr {$faster eq "NULL" ? "" : $faster}]
}
# The changed endpoints' paths are held to the route step's setup margin
# less what sign-off's extraction gave back on the release layouts, about
# 20 ps; other paths are not touched.
set swap_margin 20
set eco_endpoints [dict create]
foreach endpoint [dict get $patch endpoints] {
    set key [dict get $endpoint endpoint]
    if {[string match register:* $key] && [dict exists $new_registers [string range $key 9 end]]} {
        dict set eco_endpoints [plain_name [[dict get $new_registers [string range $key 9 end]] getName]] 1
    } elseif {[string match port:* $key]} {
        dict set eco_endpoints [string range $key 5 end] 1
    } else {
        dict set eco_endpoints [lindex [dict get $endpoint start_pin] 0] 1
    }
}
set swapped {}
for {set round 0} {$round < 12} {incr round} {
    set count 0
    foreach scene {ss ff} {
        with_output_to_variable report [list report_checks -path_delay max -scenes $scene -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $swap_margin -format full]
        set text ""
        foreach path [lrange [split [string map [list "Startpoint:" \x01] $report] \x01] 1 end] {
            if {![regexp -line {^Endpoint: (\S+)} $path -> endpoint]} continue
            if {[dict exists $eco_endpoints $endpoint]} { append text $path }
        }
        foreach {line inst master} [regexp -all -inline -line {^\s.*\s(\S+)/\S+ \((\S+)\)$} $text] {
            set faster [faster_flavor $master]
            if {$faster eq ""} continue
            set object [$block findInst [db_name $inst]]
            if {$object eq "NULL"} { set object [$block findInst $inst] }
            if {$object eq "NULL" || [[$object getMaster] getName] ne $master} continue
            $object swapMaster $faster
            lappend swapped $inst
            incr count
        }
    }
    if {$count == 0} break
    puts "eco: round $round moved $count cells to SLVT on the changed endpoints' paths"
}
puts "eco: [llength [lsort -unique $swapped]] cells moved to SLVT on the changed endpoints' paths"
report_corners eco_swapped

# Fill, as the finish step fills
filler_placement $fillers
global_connect
check_placement -verbose

# Final database, DEF and netlist
save_stage final
file mkdir $::build_dir/final
write_def $::build_dir/final/dba.def
write_verilog -remove_cells $fillers $::build_dir/final/dba.v

# Figures on extracted wires
read_modes_built [list extract_parasitics -for_timing -ext_model_file $extraction_rules]
report_corners eco_final
report_design_area
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    incr cells
}
puts "eco: $cells cells in the final layout"

if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
