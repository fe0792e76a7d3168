# -----------------------------------------------------------------------------
# eco1_check.tcl : hold on ECO 1's new paths, and its timing record
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

# One round a session, on the ECO database and its extraction. The session
# exits with 0 when every new data pin meets hold with the margin, and with
# 3 after it has put delay cells in front of those that do not.
set round [expr {[info exists ::env(CRAKE_ECO1_ROUND)] ? $::env(CRAKE_ECO1_ROUND) : 1}]
set last_round 3

set ::clock_tree_built 1
load_stage [file join $results_dir 5_3_eco.odb]
set_propagated_clock [all_clocks]
routing_setup
fitted_rc
dict for {corner scale} $extraction_scale {
    read_spef -corner $corner [file join $results_dir 5_3_eco_$corner.spef]
}

set block       [ord::get_db_block]
set fill_cells  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set drc_report  [file join $reports_dir 5_3_eco_drc.rpt]
set hold_margin 0.05
set record      [open [file join $reports_dir eco1_record.txt] a]
proc note {text} {
    global record
    puts $record $text
    puts "eco1: $text"
}

set new_cells {}
set channel [open [file join $results_dir eco1_new_cells.txt]]
foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: new cell $name is not in the database"
    }
    lappend new_cells $inst
}
close $channel

# =============================================================================
# New data pins
# =============================================================================
# The data and scan inputs of the new registers, and the scan input of the
# chain member that each new register now feeds, through the fanout
# buffers where its output has them
proc scan_loads {net} {
    set found {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SCD"} {
            lappend found $load
        } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
        }
    }
    return $found
}
set pins {}
foreach inst $new_cells {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    foreach pin {D SCD} {
        lappend pins [$inst findITerm $pin]
    }
    lappend pins {*}[scan_loads [[$inst findITerm Q] getNet]]
}
if {[llength $pins] < 6} {
    error "eco1: [llength $pins] new data pins found, at least 6 expected"
}
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc pin_slack {iterm scene side} {
    set paths [find_timing_paths -to [sta_pin $iterm] -scenes $scene -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        error "eco1: no $side path to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# The functional figures are read first. The scan inputs are then timed
# with scan_en at 1 (test_mode stays 0). Freeing both test ports with
# unset_case_analysis, as the flow's repair does, stopped this OpenROAD with a
# segmentation fault on the ECO database.
set bp_ports [get_ports {bp_out_data[*]}]
foreach scene {slow fast} side {max min} label {bp_setup bp_hold} {
    set paths [find_timing_paths -to $bp_ports -scenes $scene -path_delay $side -sort_by_slack \
                   -group_path_count 1 -endpoint_path_count 1]
    set $label [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set design_setup     [worst_slack slow max]
set design_hold_slow [worst_slack slow min]
set design_hold_fast [worst_slack fast min]
set electrical       [electrical_count]
lassign [sram_slews] sram_slew sram_over

set short {}
set setup_new 1e9
set hold_new 1e9
set ordered [concat [lmap iterm $pins {expr {[[$iterm getMTerm] getName] eq "D" ? $iterm : [continue]}}] \
                    [lmap iterm $pins {expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}]]
set scan_timed 0
foreach iterm $ordered {
    if {[[$iterm getMTerm] getName] eq "SCD" && !$scan_timed} {
        set_case_analysis 1 [get_ports scan_en]
        set scan_timed 1
    }
    set hold [expr {min([pin_slack $iterm slow min], [pin_slack $iterm fast min])}]
    set setup [pin_slack $iterm slow max]
    set hold_new [expr {min($hold_new, $hold)}]
    set setup_new [expr {min($setup_new, $setup)}]
    note [format "round %d: %-50s setup %6.3f ns, hold %6.3f ns" $round \
              "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $setup $hold]
    if {$hold < $hold_margin || $setup < 0} {
        lappend short $iterm
    }
}

# =============================================================================
# Record
# =============================================================================
if {![llength $short]} {
    note [format "after: bp_out_data setup %.3f ns (slow), hold %.3f ns (fast)" $bp_setup $bp_hold]
    note [format "after: new data pins setup %.3f ns, hold %.3f ns (scan inputs with scan_en at 1)" \
              $setup_new $hold_new]
    note [format "after: whole design setup %.3f ns (slow), hold %.3f ns (slow), %.3f ns (fast)" \
              $design_setup $design_hold_slow $design_hold_fast]
    note [format "after: %d electrical misses, %d antenna nets, SRAM input slew %.3f ns (%d over %.2f ns)" \
              $electrical [antenna_count] $sram_slew [llength $sram_over] $sram_slew_limit]
    close $record
    exit 0
}
foreach iterm $short {
    if {[pin_slack $iterm slow max] < 0} {
        error "eco1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] misses setup; a delay cell cannot help"
    }
}
if {$round >= $last_round} {
    error "eco1: [llength $short] new data pins still under the hold margin after [expr {$round - 1}] repairs"
}

# =============================================================================
# Hold repair
# =============================================================================
# A delay cell beside each pin under the margin; start cells keep their
# place, and only the nets on the delay cells lose their wires.
set names [dict create]
foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
}
remove_fillers
global_route -start_incremental
set index 0
foreach iterm $short {
    incr index
    lassign [$iterm getAvgXY] found x y
    set name eco1_hold_${round}_$index
    insert_buffer -load_pins [sta_pin $iterm] -buffer_cell sg13g2_dlygate4sd3_1 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
}
set new_names {}
foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
        lappend new_names [$inst getName]
    }
}
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_names} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
set touched [dict create]
foreach name $new_names {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
note "round $round: [llength $new_names] delay cells, [dict size $touched] nets rerouted"
source [file join [file dirname [info script]] trunk_wires.tcl]
hold_trunks [trunk_net_list]
filler_placement $fill_cells
global_connect
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
antenna_rounds eco1 $drc_report
release_trunks
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
    error "eco1: [llength $unrouted] nets without wires after hold round $round: [lrange $unrouted 0 9]"
}
write_stage 5_3_eco
extract_corners [file join $results_dir 5_3_eco]
set channel [open [file join $results_dir eco1_new_cells.txt] a]
foreach name $new_names {
    puts $channel $name
}
close $channel
close $record
exit 3
