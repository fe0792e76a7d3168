# -----------------------------------------------------------------------------
# common.tcl : loading and checks shared by the flow stages
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

# =============================================================================
# Loading
# =============================================================================
proc read_libraries {} {
    global corner_libs
    define_corners {*}[dict keys $corner_libs]
    dict for {corner files} $corner_libs {
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}

# The stage's database after the libraries; the first stage links the netlist.
proc load_stage {input} {
    global lef_files design_name results_dir platform_dir dont_use_cells signal_layers
    read_libraries
    if {[file extension $input] eq ".v"} {
        foreach file $lef_files {
            read_lef $file
        }
        read_verilog $input
        link_design $design_name
    } else {
        read_db $input
    }
    read_constraints
    source [file join $platform_dir setRC.tcl]
    set_dont_use $dont_use_cells
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $signal_layers -clock $signal_layers
    }
}

# Elapsed seconds since the stage started, for the run records.
set stage_start [clock seconds]
proc elapsed {label} {
    global stage_start
    puts [format "elapsed: %-24s %5d s" $label [expr {[clock seconds] - $stage_start}]]
}

proc write_stage {name} {
    global results_dir
    set path [file join $results_dir $name.odb]
    write_db $path
    puts "stage database: $path"
}

# =============================================================================
# Constraints
# =============================================================================
# Any warning while the SDC is read (an object that is not found, an option
# that matches nothing) stops the stage.
proc read_constraints {} {
    global sdc_file
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc_file} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error "constraints: $sdc_file does not read: $message"
    }
    set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $text]
    if {[llength $warnings]} {
        error "constraints: $sdc_file reads with [llength $warnings] warning(s):\n[join $warnings \n]"
    }
}

# Every endpoint constrained, every register clocked and no loop. Scan data
# inputs that are still unconnected (the chains are stitched after
# placement) are no endpoints yet. Every input has a delay.
proc check_constraints {} {
    utl::redirectStringBegin
    check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks -no_output_delay
    set text [utl::redirectStringEnd]
    if {[regexp {Warning} $text]} {
        error "constraints: check_setup is not clean:\n$text"
    }

    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints
    set text [utl::redirectStringEnd]
    set unconstrained {}
    set unconnected 0
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq ""} continue
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && [$pin net] eq "NULL"} {
            incr unconnected
            continue
        }
        lappend unconstrained $name
    }
    if {[llength $unconstrained]} {
        error "constraints: [llength $unconstrained] unconstrained endpoint(s), first:\n[join [lrange $unconstrained 0 19] \n]"
    }
    if {$unconnected} {
        puts "constraints: $unconnected unconnected scan data inputs left out"
    }

    utl::redirectStringBegin
    check_setup -verbose -no_input_delay
    set text [utl::redirectStringEnd]
    if {[regexp {Warning} $text]} {
        error "constraints: inputs without an input delay:\n$text"
    }
    puts "constraints: check_setup clean"
}

# =============================================================================
# Macros
# =============================================================================
proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Inside the core, on the manufacturing grid, placed and fixed, and clear of
# each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set macros [block_instances]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid at ($x, $y)"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set first [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set second [[lindex $macros $j] getBBox]
            if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
                [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "macros: illegal placement:\n[join $faults \n]"
    }
    puts "macros: [llength $macros] legal"
}

# =============================================================================
# Supplies
# =============================================================================
# Every supply pin of every instance on a net of its own kind.
proc check_supply_pins {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
            } elseif {[$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "supplies: [llength $faults] supply pin(s) off the grid, first:\n[join [lrange $faults 0 9] \n]"
    }
    puts "supplies: every supply pin connected"
}

# Before placement the grid alone is checked, since unplaced cells touch no
# rail yet.
proc check_grid {{stage placed}} {
    global reports_dir
    check_supply_pins
    set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
        set report [file join $reports_dir grid_$net.rpt]
        file delete $report
        check_power_grid -net $net -error_file $report {*}$options
        if {[file exists $report] && [file size $report] > 0} {
            error "supplies: check_power_grid on $net failed, see $report"
        }
    }
    puts "supplies: check_power_grid clean on VDD and VSS"
}

# =============================================================================
# Repair and timing
# =============================================================================
# The test ports are freed while nets and hold are repaired, so the scan
# shift paths get hold repair with the functional clocks.
proc with_test_ports_free {body} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    uplevel 1 $body
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc worst_slack {scene side} {
    set paths [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack \
                   -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 0.0
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc total_negative {scene side} {
    set total 0.0
    foreach path [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$path slack] < 0} {
            set total [expr {$total + [$path slack]}]
        }
    }
    return [sta::time_sta_ui $total]
}

# Worst slack, total negative slack and failing endpoints of one clock
proc clock_slack {clock scene side} {
    set paths [find_timing_paths -path_group $clock -scenes $scene -path_delay $side \
                   -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} {
        return {0.0 0.0 0}
    }
    set total 0.0
    set failing 0
    foreach path $paths {
        if {[$path slack] < 0} {
            set total [expr {$total + [$path slack]}]
            incr failing
        }
    }
    return [list [sta::time_sta_ui [[lindex $paths 0] slack]] [sta::time_sta_ui $total] $failing]
}

# Setup and hold of each clock, one figure a line
proc write_clock_figures {channel} {
    foreach clock {clk fab_clk} {
        lassign [clock_slack $clock slow max] wns tns failing
        puts $channel [format "setup_wns_%s_ns %.3f" $clock $wns]
        puts $channel [format "setup_tns_%s_ns %.3f" $clock $tns]
        puts $channel [format "setup_failing_%s %d" $clock $failing]
        foreach scene {slow fast} {
            lassign [clock_slack $clock $scene min] wns tns failing
            puts $channel [format "hold_wns_%s_%s_ns %.3f" $clock $scene $wns]
            puts $channel [format "hold_failing_%s_%s %d" $clock $scene $failing]
        }
    }
}

# Slew, capacitance and fanout misses. Antenna diodes count toward a net's
# fanout in OpenSTA but not at sign-off, so a fanout miss counts only with
# more loads than the limit besides the diodes.
proc electrical_count {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::teeStringEnd]
    set count [llength [regexp -all -inline -line {\(VIOLATED\)} $text]]
    utl::teeStringBegin
    report_check_types -max_fanout -violators
    set text [utl::teeStringEnd]
    foreach {line pin limit} [regexp -all -inline -line {^(\S+)\s+(\d+)\s+\d+\s+-?\d+ \(VIOLATED\)$} $text] {
        set loads 0
        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"] {
            if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
                incr loads
            }
        }
        if {$loads > $limit} {
            incr count
        }
    }
    return $count
}

proc antenna_count {} {
    utl::teeStringBegin
    check_antennas
    set text [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $text -> count]} {
        error "antennas: no net count in the antenna report"
    }
    return $count
}

# Legal placement, or the stage stops
proc legalize {stage} {
    join_fences
    detailed_placement
    optimize_mirroring
    utl::teeStringBegin
    check_placement -verbose
    set text [utl::teeStringEnd]
    if {[regexp {violation|ERROR} $text]} {
        error "$stage: check_placement is not clean:\n$text"
    }
}

# =============================================================================
# Routing
# =============================================================================
# Signals on Metal2 to Metal5. Clock nets that drive no register (the trunks
# and the upper tree levels) stay on Metal4 and Metal5.
proc routing_setup {} {
    global signal_layers clock_layers route_adjustments
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -clock -layer Metal4
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Estimates from global route on, with each corner's capacitance scaled as
# in extract_corners
proc fitted_rc {} {
    global layer_rc via_resistance extraction_scale
    dict for {corner scale} $extraction_scale {
        dict for {layer values} $layer_rc {
            lassign $values resistance capacitance
            set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * 1e-3}] \
                -capacitance [expr {$capacitance * $scale * 1e-3}]
        }
        dict for {via resistance} $via_resistance {
            set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * 1e-3}]
        }
    }
}

# Worst slew at the SRAM inputs at slow, and the pins over the flow's own
# limit, which lies below the macros' 0.595 ns
proc sram_slews {} {
    global sram_slew_limit
    set macros [get_cells -filter "ref_name =~ RM_IHPSG13_2P*" *]
    if {[llength $macros] != 9} {
        error "sram_slews: [llength $macros] SRAM macros found, 9 expected"
    }
    set worst 0.0
    set over {}
    foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $sram_slew_limit} {
            lappend over [get_full_name $pin]
        }
    }
    return [list $worst $over]
}

# Antennas on the detailed routes: diodes, then the router again on what
# changed, until check_antennas is clean or three rounds are spent. The fill
# makes room for the diodes first.
proc antenna_rounds {stage drc_report} {
    set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    set antenna_nets [antenna_count]
    for {set round 1} {$antenna_nets && $round <= 3} {incr round} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -diode_only
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
        set antenna_nets [antenna_count]
        puts "$stage: antenna round $round leaves $antenna_nets nets over the rule"
    }
    return $antenna_nets
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Extraction with the kit's rules: the nominal SPEF as BASE.spef and one for
# each timing corner as BASE_CORNER.spef, read into that corner. A net that
# does not start at a pin is an open, and stops the stage.
proc extract_corners {base} {
    global platform_dir extraction_scale
    if {![info exists ::process_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::process_defined 1
    }
    utl::teeStringBegin
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    set text [utl::teeStringEnd]
    set broken [regexp -all -inline -line {^.*(?:ODB-0395|RCX-0114).*$} $text]
    if {[llength $broken]} {
        error "extraction: open nets in the routed database:\n[join $broken \n]"
    }
    write_spef $base.spef
    dict for {corner scale} $extraction_scale {
        adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
        write_spef ${base}_$corner.spef
        read_spef -corner $corner ${base}_$corner.spef
    }

    # A driver whose loads are not all reached by its net's parasitics sits
    # on an open net.
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::teeStringEnd]
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "extraction: no count of partially annotated drivers"
    }
    if {$partial} {
        set start [string first "partially unannotated drivers" $text]
        error "extraction: $partial drivers on open nets:\n[string range $text $start [expr {$start + 600}]]"
    }
    adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
}

# =============================================================================
# Quantizer fences
# =============================================================================
# Each lane's quantizer is held in an exclusive fence around the place where a
# first global placement puts it (see place.tcl). Cells that later stages add
# join the fence of their quantizer: any cell whose name lies under it, and
# any buffer or inverter whose loads all lie in one fence.
proc fence_lane {name} {
    if {[regexp {(?:^|[./])u_lane_([0-9]+)/u_quantizer/} $name -> lane]} {
        return $lane
    }
    return ""
}

proc join_fences {} {
    set block [ord::get_db_block]
    set groups {}
    foreach group [$block getGroups] {
        if {[regexp {^quantizer_fence_([0-9]+)$} [$group getName] -> lane]} {
            dict set groups $lane $group
        }
    }
    if {![dict size $groups]} {
        return
    }
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
            set lane [fence_lane [$inst getName]]
            if {$lane eq ""} {
                set master [$inst getMaster]
                if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} continue
                set lanes {}
                foreach iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL"} continue
                    foreach load [$net getITerms] {
                        if {$load eq $iterm} continue
                        set group [[$load getInst] getGroup]
                        if {$group eq "NULL" || ![regexp {^quantizer_fence_([0-9]+)$} [$group getName] -> other]} {
                            set lanes {none}
                            break
                        }
                        if {$other ni $lanes} { lappend lanes $other }
                    }
                    if {[llength [$net getBTerms]]} { set lanes {none} }
                }
                if {[llength $lanes] != 1 || $lanes eq "none"} continue
                set lane $lanes
            }
            if {![dict exists $groups $lane]} continue
            [dict get $groups $lane] addInst $inst
            incr joined
            set changed 1
        }
    }
    puts "fences: $joined cells joined their quantizer's fence"
}

# Fences are for placement only; filler cells go everywhere.
proc drop_fences {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[regexp {^quantizer_fence_} [$group getName]]} {
            foreach inst [$group getInsts] { $group removeInst $inst }
            odb::dbGroup_destroy $group
        }
    }
    foreach region [$block getRegions] {
        if {[regexp {^quantizer_fence_} [$region getName]]} {
            odb::dbRegion_destroy $region
        }
    }
}
