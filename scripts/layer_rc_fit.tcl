# -----------------------------------------------------------------------------
# layer_rc_fit.tcl : global-route lengths against extracted wire RC
# -----------------------------------------------------------------------------
# Usage: LAYER_RC_DB=routed.odb LAYER_RC_SPEF=nominal.spef LAYER_RC_CSV=out.csv
#        openroad -no_init -exit scripts/layer_rc_fit.tcl
source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {LAYER_RC_DB LAYER_RC_SPEF LAYER_RC_CSV} {
    if {![info exists ::env($name)]} {
        error "layer_rc_fit: $name is not set"
    }
}
set ::clock_tree_built 1
load_stage $::env(LAYER_RC_DB)
routing_setup

# Global routes of the routed nets, as the estimates see them
global_route -congestion_iterations 50
set routed_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] >= 2 || [$layer getType] eq "CUT"} {
        lappend routed_layers [$layer getNumber] [$layer getName]
    }
}
set lengths [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    dict set lengths [$net getName] [grt::route_layer_lengths $net]
}

# Extracted totals
read_spef $::env(LAYER_RC_SPEF)
set channel [open $::env(LAYER_RC_CSV) w]
set header {net resistance_ohm capacitance_ff}
foreach {number name} $routed_layers {
    lappend header $name
}
puts $channel [join $header ,]
dict for {name layer_lengths} $lengths {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "layer_rc_fit: net $name not found in timing"
    }
    set row [list $name [rsz::sum_parasitic_network_resist $net] \
                 [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]]
    foreach {number layer} $routed_layers {
        set value [lindex $layer_lengths $number]
        if {[[[ord::get_db_tech] findLayer $layer] getType] ne "CUT"} {
            set value [ord::dbu_to_microns $value]
        }
        lappend row $value
    }
    puts $channel [join $row ,]
}
close $channel
puts "layer_rc_fit: [dict size $lengths] nets written to $::env(LAYER_RC_CSV)"
