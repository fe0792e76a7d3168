# -----------------------------------------------------------------------------
# final.tcl : final database, hand-off views, GDS and reports
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage [file join $results_dir 5_3_eco.odb]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# =============================================================================
# Last checks on the routed database
# =============================================================================
# Any gap left by a late repair is filled; the rows were filled before
# routing, so this normally adds nothing.
filler_placement $fill_cells
global_connect
utl::teeStringBegin
check_placement -verbose
set text [utl::teeStringEnd]
if {[regexp {violation|ERROR} $text]} {
    error "final: check_placement is not clean:\n$text"
}
check_supply_pins
check_macros

# The trunks are routed alone and their pin jogs redrawn in the route stage;
# the pin access step runs here again on the final wires and should find no
# jog below Metal4.
source [file join [file dirname [info script]] trunk_access.tcl]
elapsed "trunk pin access"

# =============================================================================
# Final database and views
# =============================================================================
# Databases and DEF are written ahead of extraction, which drops the
# router's patches.
set final_dir [file join $work_dir final]
file mkdir $final_dir
write_stage 6_final
write_db      [file join $final_dir $design_name.odb]
write_def     [file join $final_dir $design_name.def]
write_verilog -remove_cells $fill_cells [file join $final_dir $design_name.v]
write_sdc -no_timestamp [file join $final_dir $design_name.sdc]
file copy -force [file join $results_dir scan_chains.txt] [file join $final_dir ${design_name}_scan_chains.txt]
elapsed "views"

# =============================================================================
# GDS
# =============================================================================
# KLayout reads the DEF with the platform's layer map. Its technology file
# names the LEFs relative to the DEF's folder, so a run-time copy is made
# for this folder; a copy made elsewhere would lose the signal vias without
# an error. The SRAM layouts come from the kit.
set objects_dir [file join $work_dir objects]
file mkdir $objects_dir
set layout_tech [file join $objects_dir klayout.lyt]
exec $::env(PYTHON_EXE) [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
    --template [file join $platform_dir sg13g2.lyt] --output $layout_tech \
    --lef-files {*}$lef_files --reference-dir $final_dir \
    --map-files [file join $platform_dir sg13g2.map]

set gds_files [list [file join $platform_dir gds sg13g2_stdcell.gds]]
foreach macro $sram_names {
    lappend gds_files [file join $sram_dir gds $macro.gds]
}
set gds [file join $final_dir $design_name.gds]
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set status [catch {exec klayout -zz -rd design_name=$design_name \
    -rd in_def=[file join $final_dir $design_name.def] -rd in_files=[join $gds_files " "] \
    -rd seal_file= -rd out_file=$gds -rd tech_file=$layout_tech -rd layer_map= \
    -r [file join $::env(FLOW_HOME) util def2stream.py] 2>@1} stream_log]
set channel [open [file join $reports_dir 6_stream.log] w]
puts $channel $stream_log
close $channel
if {$status || [regexp {\[ERROR\]} $stream_log] || ![file exists $gds]} {
    error "final: GDS stream-out failed, see [file join $reports_dir 6_stream.log]"
}
file copy -force $gds [file join $results_dir 6_final.gds]
elapsed "GDS"

# =============================================================================
# Extracted timing
# =============================================================================
# The nominal SPEF for hand-off, and one for each timing corner.
extract_corners [file join $final_dir $design_name]
elapsed "extraction"

set summary [open [file join $reports_dir 6_final_summary.txt] w]
write_clock_figures $summary
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set kind [expr {[$master getName] in $fill_cells ? "fill" : "cells"}]
    dict incr counts $kind
    if {$kind eq "cells"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts $summary [format "cells %d" [dict get $counts cells]]
puts $summary [format "fill_cells %d" [dict get $counts fill]]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
close $summary
puts [exec cat [file join $reports_dir 6_final_summary.txt]]

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > [file join $reports_dir 6_final_timing.rpt]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    >> [file join $reports_dir 6_final_timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    >> [file join $reports_dir 6_final_timing.rpt]
elapsed "reports"
