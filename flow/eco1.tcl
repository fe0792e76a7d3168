# -----------------------------------------------------------------------------
# eco1.tcl : ECO 1 cones copied onto release 1.3's routed layout
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

# CRAKE_WORK is the ECO's own build folder; the start is release 1.3's final
# database with its extraction, and the cones come from scripts/eco_cone.py.
set start_dir  $::env(CRAKE_ECO_START)
set cone_file  [file join $results_dir eco1_cone.tcl]
set start_db   [file join $start_dir crake_dth.odb]
foreach file [list $start_db $cone_file [file join $start_dir crake_dth_scan_chains.txt]] {
    if {![file exists $file]} {
        error "eco1: $file is missing"
    }
}

set ::clock_tree_built 1
load_stage $start_db
set_propagated_clock [all_clocks]
routing_setup
fitted_rc
dict for {corner scale} $extraction_scale {
    read_spef -corner $corner [file join $start_dir crake_dth_$corner.spef]
}
source $cone_file

set block      [ord::get_db_block]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set drc_report [file join $reports_dir 5_3_eco_drc.rpt]
set record     [open [file join $reports_dir eco1_record.txt] w]
proc note {text} {
    global record
    puts $record $text
    puts "eco1: $text"
}

# Database names escape the brackets of bus bits.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name in the database"
    }
    return $inst
}

# =============================================================================
# Changed paths before
# =============================================================================
set bp_ports [get_ports {bp_out_data[*]}]
proc port_slacks {ports} {
    set figures {}
    foreach scene {slow fast} side {max min} {
        set paths [find_timing_paths -to $ports -scenes $scene -path_delay $side -sort_by_slack \
                       -group_path_count 1 -endpoint_path_count 1]
        lappend figures [sta::time_sta_ui [[lindex $paths 0] slack]]
    }
    return $figures
}
lassign [port_slacks $bp_ports] before_setup before_hold
note [format "before: bp_out_data setup %.3f ns (slow), hold %.3f ns (fast)" $before_setup $before_hold]
set before_setup_all [worst_slack slow max]
set before_hold_all  [expr {min([worst_slack slow min], [worst_slack fast min])}]

# Start cells, for the moved and resized count at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# =============================================================================
# Netlist change
# =============================================================================
remove_fillers
global_route -start_incremental

# New registers take the scan twin of their synthesized cell, as the scan
# stage gave every register of the base.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set new_nets  [dict create]
set new_cells {}
proc new_net {name} {
    global block new_nets
    if {![dict exists $new_nets $name]} {
        if {[$block findNet $name] ne "NULL"} {
            error "eco1: net $name already exists"
        }
        dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
}
proc make_inst {name master_name} {
    global block new_cells
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no master $master_name"
    }
    if {[$block findInst [db_name $name]] ne "NULL"} {
        error "eco1: instance $name already exists"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    lappend new_cells $inst
    return $inst
}

foreach entry $eco_registers {
    lassign $entry name cell
    if {![dict exists $scan_twin $cell]} {
        error "eco1: no scan twin for $cell"
    }
    make_inst $name [dict get $scan_twin $cell]
}
foreach entry $eco_cells {
    lassign $entry name cell
    make_inst $name $cell
}

# A reference names a new net, a net of the base, a pin of a register or
# macro, an input port, or the clock. Clock pins are joined later.
set clock_pins {}
proc net_of_reference {reference} {
    global block
    regexp {^(\w+):(.*)$} $reference -> kind name
    switch -- $kind {
        new {
            return [new_net $name]
        }
        net {
            set net [$block findNet [db_name $name]]
            if {$net eq "NULL"} {
                error "eco1: no net $name in the database"
            }
            return $net
        }
        pin - q {
            regexp {^(.*)/(\w+)$} $name -> instance pin
            set iterm [[find_inst $instance] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                regsub {\$.*$} $instance "" net_name
                set net [new_net $net_name]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco1: no port $name"
            }
            return [$bterm getNet]
        }
        default {
            error "eco1: reference $reference is not understood"
        }
    }
}
proc connect_pins {inst pins} {
    global clock_pins
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco1: [$inst getName] has no pin $pin"
        }
        if {[string match open:* $reference]} continue
        if {[string match clock:* $reference]} {
            lappend clock_pins $iterm [string range $reference 6 end]
            continue
        }
        $iterm connect [net_of_reference $reference]
    }
}
foreach entry $eco_registers {
    lassign $entry name cell pins
    connect_pins [find_inst $name] $pins
}
foreach entry $eco_cells {
    lassign $entry name cell source pins
    connect_pins [find_inst $name] $pins
}

# Each output port keeps its port buffer, so a changed port's cone drives
# the buffer's input. The nets left without a load are swept with their
# drivers.
set released {}
foreach entry $eco_endpoints {
    lassign $entry endpoint reference
    if {[regexp {^port:(.*)$} $endpoint -> port]} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "eco1: no port $port"
        }
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            error "eco1: port $port has no port buffer"
        }
        set iterm [[$driver getInst] findITerm A]
    } else {
        regexp {^(.*)/(\w+)$} $endpoint -> instance pin
        set iterm [[find_inst $instance] findITerm $pin]
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_of_reference $reference]
    if {$old ne "NULL"} {
        lappend released $old
    }
}
set swept {}
while {[llength $released]} {
    set net [lindex $released 0]
    set released [lrange $released 1 end]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_s?df} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend released [$iterm getNet]
        }
    }
    lappend swept "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
note "netlist: [llength $eco_registers] registers and [llength $eco_cells] cone cells added, [llength $eco_endpoints] endpoints rewired, [llength $swept] cells swept"
foreach item $swept {
    note "  swept $item"
}

# =============================================================================
# Placement
# =============================================================================
# Each new cell goes to the mean place of the cells that it connects to,
# new ones included, and is then legalized with every start cell held. A
# register is placed by the drivers of its inputs: its next state is decided
# by the sequencer's drain condition, which is late, while its outputs have
# the port budget's slack. Beside its loads on the south edge (the first
# trial) the polarity register missed setup by 1.19 ns. A gate is placed by
# its loads, so that its weak output drives a short wire: between its
# drivers and loads (the second trial) 97 outputs of sg13g2_xor2_1 reached
# 1.06 ns of slew.
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}
set places [dict create]
set reused [dict create]
foreach inst $new_cells {
    dict set places [$inst getName] {}
}
proc place_of {iterm} {
    global places
    set name [[$iterm getInst] getName]
    if {[dict exists $places $name]} {
        return [dict get $places $name]
    }
    return [pin_place $iterm]
}
# The other side stands in while the preferred one has no place yet.
proc neighbour_places {inst side} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {($side eq "inputs") == [$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {![$iterm isOutputSignal] && ![$other isOutputSignal]} continue
            set place [place_of $other]
            if {[llength $place]} {
                lappend points $place
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}
proc place_passes {cells} {
    global places
    for {set pass 0} {$pass < 8} {incr pass} {
        foreach inst $cells {
            set register [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
            set sides [expr {$register ? {inputs outputs} : {outputs inputs}}]
            set points [neighbour_places $inst [lindex $sides 0]]
            if {![llength $points]} {
                set points [neighbour_places $inst [lindex $sides 1]]
            }
            if {[llength $points]} {
                set xs [lmap point $points {lindex $point 0}]
                set ys [lmap point $points {lindex $point 1}]
                dict set places [$inst getName] [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                                      [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            }
        }
    }
}
proc set_places {cells} {
    global places
    foreach inst $cells {
        set place [dict get $places [$inst getName]]
        if {![llength $place]} {
            error "eco1: no place found for [$inst getName]"
        }
        $inst setLocation [expr {int([lindex $place 0])}] [expr {int([lindex $place 1])}]
        $inst setPlacementStatus PLACED
    }
}
place_passes $new_cells
set_places $new_cells

# =============================================================================
# Clock
# =============================================================================
# Each new register joins an ungated leaf of its clock: a net driven by a
# clock buffer whose loads are register clock pins alone, fed from the clock
# port through buffers and delay cells only, with a load to spare under the
# kit's fanout limit of 8, and whose registers arrive within leaf_window of
# the mean arrival of that clock's registers (slow, late). The nearest one
# is taken. With a window of 0.15 ns the polarity register's leaf lay 362 um
# away, a long stub on a clock net, so the window is 0.25 ns; the port skew
# rule allows 0.5 ns.
set leaf_window 0.25
proc clock_source {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}
proc register_clock_pin {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK" &&
                  [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]}]
}
proc late_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {[catch {expr {abs($arrival) < 1e6}} finite] || !$finite} {
        error "eco1: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $arrival
}

foreach {iterm clock} $clock_pins {
    set sums {}
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} continue
        set sinks {}
        set others 0
        set driver ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set driver $load
            } elseif {[register_clock_pin $load]} {
                lappend sinks $load
            } else {
                incr others
            }
        }
        if {$driver eq "" || $others || ![llength $sinks] ||
            ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
        if {[clock_source $net] ne $clock} continue
        set arrival [late_arrival [lindex $sinks 0]]
        lappend sums $arrival
        if {[llength $sinks] < 8} {
            lappend leaves [list $net $arrival]
        }
    }
    if {![llength $sums]} {
        error "eco1: no ungated leaf of $clock"
    }
    set mean [expr {[::tcl::mathop::+ {*}$sums] / [llength $sums]}]

    # A register beside others, whose outputs meet its own at a gate (the
    # head registers of the bit-plane skid for the polarity), takes their
    # mean arrival instead, so that the port registers stay together.
    set beside {}
    set output [[$iterm getInst] findITerm Q]
    if {[$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            foreach other [[$load getInst] getITerms] {
                if {![$other isInputSignal] || [$other getNet] eq "NULL" || [$other getNet] eq [$output getNet]} continue
                foreach source [[$other getNet] getITerms] {
                    if {![$source isOutputSignal]} continue
                    set register [$source getInst]
                    if {[regexp {^sg13g2_s?df} [[$register getMaster] getName]] &&
                        [dict exists $start_cells [$register getName]]} {
                        dict set beside [$register getName] [late_arrival [$register findITerm CLK]]
                    }
                }
            }
        }
    }
    if {[dict size $beside]} {
        set values [dict values $beside]
        set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
        note [format "clock: %s works beside %d registers of mean arrival %.3f ns" \
                  [[$iterm getInst] getName] [dict size $beside] $mean]
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net arrival
        if {abs($arrival - $mean) > $leaf_window} continue
        set driver ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} { set driver $load }
        }
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        error "eco1: no ungated leaf of $clock with room within $leaf_window ns of the mean $mean ns"
    }
    $iterm connect $best
    note [format "clock: %s on leaf %s, %d loads, %.0f um away, arrival %.3f ns against a mean of %.3f ns" \
              [[$iterm getInst] getName] [$best getName] [llength [$best getITerms]] \
              [expr {double($best_distance) / $dbu}] $best_arrival $mean]

    # The register then moves among the leaf's registers, so that the clock
    # net gains no long branch.
    set xs {}
    set ys {}
    foreach sink [$best getITerms] {
        if {[$sink isOutputSignal] || $sink eq $iterm} continue
        lassign [[$sink getInst] getLocation] sink_x sink_y
        lappend xs $sink_x
        lappend ys $sink_y
    }
    dict set places [[$iterm getInst] getName] [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                                     [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The gates follow the registers' new places.
set gates [lmap inst $new_cells {expr {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] ? [continue] : $inst}}]
place_passes $gates
set_places $new_cells

# =============================================================================
# Scan
# =============================================================================
# Each new register goes into the chain of its clock whose nearest member
# lies closest, right after that member, so the chain's length grows by one.
# The scan enable comes from that member's own enable net.
set chain_file [file join $start_dir crake_dth_scan_chains.txt]
set chains {}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
        lappend chains [list $index $clock {}]
    } elseif {[string trim $line] ne ""} {
        set chain [lindex $chains end]
        lset chain 2 [concat [lindex $chain 2] [list [string trim $line]]]
        lset chains end $chain
    }
}
close $channel
foreach chain $chains {
    lassign $chain index clock members
    set declared [lindex [regexp -inline "chain $index $clock (\\d+)" [exec cat $chain_file]] 1]
    if {[llength $members] != $declared} {
        error "eco1: chain $index lists [llength $members] members, $declared declared"
    }
}

foreach entry $eco_registers {
    set inst [find_inst [lindex $entry 0]]
    set clock [dict get $clock_pins [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e12
    foreach chain $chains {
        lassign $chain index chain_clock members
        if {$chain_clock ne $clock} continue
        # The last member feeds scan_out; new registers go before it.
        for {set position 0} {$position < [llength $members] - 1} {incr position} {
            set member [$block findInst [lindex $members $position]]
            if {$member eq "NULL"} {
                error "eco1: chain $index member [lindex $members $position] is not in the database"
            }
            lassign [$member getLocation] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$distance < $best_distance} {
                set best [list $index $position]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no chain on $clock"
    }
    lassign $best index position
    set chain_index [lsearch -index 0 $chains $index]
    set members [lindex $chains $chain_index 2]
    set previous [$block findInst [lindex $members $position]]
    set next [$block findInst [lindex $members [expr {$position + 1}]]]
    set link [[$next findITerm SCD] getNet]
    [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
    [$inst findITerm SCD] connect $link
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    lset chains $chain_index 2 [linsert $members [expr {$position + 1}] [$inst getName]]
    note [format "scan: %s into chain %d after %s (%.0f um away), now %d long" [$inst getName] $index \
              [$previous getName] [expr {double($best_distance) / $dbu}] [llength [lindex $chains $chain_index 2]]]
}
set channel [open [file join $results_dir scan_chains.txt] w]
foreach chain $chains {
    lassign $chain index clock members
    puts $channel "chain $index $clock [llength $members]"
    foreach member $members {
        puts $channel "  $member"
    }
}
close $channel


# =============================================================================
# Taps on base nets
# =============================================================================
# The new loads of a base net hang on a buffer beside the net's driver, so
# that the base net gains one pin and no long wire: with the registers among
# their leaves, load_active reached 1.18 ns of slew and 11 loads in the third
# trial. beat[57] also feeds an SRAM data input, whose slew the flow holds to
# 0.45 ns. A driver already at the fanout limit of 8 lends the tap to a
# buffer that it drives, where that buffer has room.
set tap_buffers 0
foreach entry [concat $eco_registers $eco_cells] {
    foreach {pin reference} [lindex $entry end] {
        if {[string match net:* $reference]} {
            dict set reused [string range $reference 4 end] 1
        }
    }
}
proc net_parts {net} {
    global new_cells
    set driver ""
    set old {}
    set new {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
            lappend new $iterm
        } else {
            lappend old $iterm
        }
    }
    return [list $driver $old $new]
}
proc tap_net {net} {
    lassign [net_parts $net] driver old new
    if {[llength $old] + 1 <= 8} {
        return $net
    }
    foreach load $old {
        set inst [$load getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] - 1 + 1 <= 8} {
            return $output
        }
    }
    return ""
}
foreach name [lsort [dict keys $reused]] {
    set net [$block findNet [db_name $name]]
    lassign [net_parts $net] driver old loads
    if {![llength $loads]} continue
    set source [tap_net $net]
    set moved_load ""
    if {$source eq ""} {
        # No room anywhere: the tap also takes the base load nearest to the
        # driver, so the driver keeps its count.
        set source $net
        lassign [pin_place $driver] x y
        set nearest 1e12
        foreach load $old {
            lassign [pin_place $load] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set moved_load $load
            }
        }
        lappend loads $moved_load
    }
    incr tap_buffers
    set tap eco1_tap_$tap_buffers
    set buffer [make_inst $tap sg13g2_buf_2]
    set tap_net [new_net ${tap}_net]
    foreach load $loads {
        $load disconnect
        $load connect $tap_net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $tap_net
    lassign [net_parts $source] source_driver
    lassign [pin_place $source_driver] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    note "tap: net $name, [llength $loads] loads behind $tap on [$source getName][expr {$moved_load eq {} ? {} : {, one of them a base load}}]"
}

# =============================================================================
# Fanout
# =============================================================================
# A new net over the kit's fanout limit of 8 gets a buffer for each group of
# at most eight loads, taken in order along the die, and so on up a level
# while its driver still has more loads than the limit.
set fanout_limit 8
set fanout_buffers 0
proc buffer_loads {net loads} {
    global fanout_buffers
    set pins {}
    set xs {}
    set ys {}
    foreach iterm $loads {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lassign [pin_place $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    incr fanout_buffers
    set name eco1_fanout_$fanout_buffers
    set x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
    return [get_cells $name]
}
proc by_place {first second} {
    lassign [pin_place $first] first_x first_y
    lassign [pin_place $second] second_x second_y
    return [expr {$first_x == $second_x ? $first_y - $second_y : $first_x - $second_x}]
}
foreach name [lsort [dict keys $new_nets]] {
    set net [dict get $new_nets $name]
    set levels 0
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] <= $fanout_limit} break
        set loads [lsort -command by_place $loads]
        set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
        set start 0
        for {set group 0} {$group < $groups} {incr group} {
            set end [expr {([llength $loads] * ($group + 1)) / $groups}]
            buffer_loads $net [lrange $loads $start [expr {$end - 1}]]
            set start $end
        }
        incr levels
        note "fanout: net $name, [llength $loads] loads in $groups groups (level $levels)"
    }
}
# A new net whose loads lie far from its driver (the polarity, from the
# settings to the south edge) gets a strong buffer beside the driver.
set reach_limit [expr {200 * $dbu}]
set repeaters 0
foreach name [lsort [dict keys $new_nets]] {
    set net [dict get $new_nets $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} continue
    lassign [pin_place $driver] x y
    set reach 0
    foreach load $loads {
        lassign [pin_place $load] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$reach <= $reach_limit} continue
    incr repeaters
    insert_buffer -load_pins [lmap load $loads {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}] \
        -buffer_cell sg13g2_buf_8 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco1_drive_$repeaters -net_name eco1_drive_${repeaters}_net
    note [format "drive: net %s reaches %.0f um, sg13g2_buf_8 beside its driver" $name [expr {double($reach) / $dbu}]]
}
foreach inst [$block getInsts] {
    if {[regexp {^eco1_(fanout|drive)_} [$inst getName]]} {
        lappend new_cells $inst
    }
}

# =============================================================================
# Legalization
# =============================================================================
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
utl::teeStringBegin
check_placement -verbose
set text [utl::teeStringEnd]
if {[regexp {violation|ERROR} $text]} {
    error "eco1: check_placement is not clean:\n$text"
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved} {
    error "eco1: $moved start cells moved or resized"
}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    note [format "place: %-40s %-18s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# =============================================================================
# Incremental route
# =============================================================================
# Only the nets on new cells and those that lost a load lose their wires;
# every other net, the trunks among them, keeps its route.
set touched [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $released {
    if {![catch {$net getName} name]} {
        dict set touched $name $net
    }
}
source [file join [file dirname [info script]] trunk_wires.tcl]
set trunk_nets [trunk_net_list]
foreach net $trunk_nets {
    if {[dict exists $touched [$net getName]]} {
        error "eco1: the change touches trunk net [$net getName]"
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
note "route: [dict size $touched] nets rerouted"
elapsed "netlist, placement and global route"
hold_trunks $trunk_nets

filler_placement $fill_cells
global_connect
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
    error "eco1: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
set antenna_left [antenna_rounds eco1 $drc_report]
release_trunks
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
    error "eco1: [llength $unrouted] nets without wires after the antenna rounds: [lrange $unrouted 0 9]"
}
write_stage 5_3_eco
extract_corners [file join $results_dir 5_3_eco]
elapsed "detailed route and extraction"

# =============================================================================
# Record
# =============================================================================
# The timing of the changed paths after the change is read by eco1_check.tcl
# in a session of its own, on this extraction.
set added {}
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells || [dict exists $start_cells [$inst getName]]} continue
    lappend added [$inst getName]
    dict incr kinds $master
}
set removed 0
dict for {name value} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
note "cells: [llength $added] added, $removed removed, 0 moved, $antenna_left antenna nets left"
dict for {master count} [lsort -stride 2 $kinds] {
    note [format "  added %-24s %d" $master $count]
}
set channel [open [file join $results_dir eco1_new_cells.txt] w]
foreach name [lsort $added] {
    puts $channel $name
}
close $channel
close $record
