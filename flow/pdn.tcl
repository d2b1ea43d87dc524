# Power grid: M1/M2 rails, M5/M6/M7 straps, an M8/M9 mesh under the bumps,
# and M5 straps over the macros for their M4 supply pins

source [file join [file dirname [info script]] read.tcl]
read_stage io

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard cells
# The M9 straps are the block's supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains Core -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set strap_[string tolower $layer]]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between the upper straps break the deck's cut
# spacing, so they get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# The grid has no halo of its own, so the straps run up to the macro edge and
# the first rail beside it still gets vias.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} \
    -voltage_domains Core -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_strap_m5 width] \
    -pitch [dict get $macro_strap_m5 pitch] -offset [dict get $macro_strap_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Straps by layer, from the database
set block [ord::get_db_block]
foreach net {VDD VSS} {
    set shapes [dict create]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            dict incr shapes [[$box getTechLayer] getName]
        }
    }
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        if {![dict exists $shapes $layer]} { error "pdn: $net has no straps on $layer" }
    }
    puts "pdn: $net shapes by layer: $shapes"
}

save_stage pdn
