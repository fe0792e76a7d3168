# -----------------------------------------------------------------------------
# settings.tcl : kit files and stage settings of the own flow
# -----------------------------------------------------------------------------

# =============================================================================
# Files
# =============================================================================
set design_name   crake_dth
set platform_dir  [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir      [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set sram_names    {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

# A bad input for the CI checks is given by CRAKE_WORK (another build folder)
# or CRAKE_SDC (another constraint file); the defaults are the project's.
set work_dir      [expr {[info exists ::env(CRAKE_WORK)] ? $::env(CRAKE_WORK) : "build/flow"}]
set sdc_file      [expr {[info exists ::env(CRAKE_SDC)] ? $::env(CRAKE_SDC) : "flow/crake_dth_func.sdc"}]
set results_dir   [file join $work_dir results ihp-sg13g2 $design_name base]
set reports_dir   [file join $work_dir reports ihp-sg13g2 $design_name base]
file mkdir $results_dir $reports_dir

set lef_files [list [file join $platform_dir lef sg13g2_tech.lef] \
                    [file join $platform_dir lef sg13g2_stdcell.lef]]
foreach macro $sram_names {
    lappend lef_files [file join $sram_dir lef $macro.lef]
}

# The kit's fast SRAM view is characterized at -55 C and stands in for the
# fast corner.
set corner_libs [dict create]
dict set corner_libs slow [list [file join $platform_dir lib sg13g2_stdcell_slow_1p08V_125C.lib]]
dict set corner_libs fast [list [file join $platform_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach macro $sram_names {
    dict lappend corner_libs slow [file join $sram_dir lib ${macro}_slow_1p08V_125C.lib]
    dict lappend corner_libs fast [file join $sram_dir lib ${macro}_fast_1p32V_m55C.lib]
}

# The platform's list, kept for repair.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# =============================================================================
# Floorplan
# =============================================================================
set target_utilization  0.50
set aspect_ratio        2.0
set core_margin_x       15.36
set core_margin_y       7.56
set site_width          0.48
set row_height          3.78

# Track pitches that match the cells' grid: 0.48 for vertical layers and 0.42
# for horizontal ones, on every signal layer.
set track_pitch_x       0.48
set track_pitch_y       0.42

# =============================================================================
# Macros
# =============================================================================
set macro_halo          10.0
set pin_channel_min     80.0
set bus_channel_min     150.0

# =============================================================================
# Pins
# =============================================================================
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3
set pin_spacing_tracks   1

# =============================================================================
# Power grid
# =============================================================================
set rail_width          0.44
set top_strap_width     2.20
set top_strap_pitch     75.60
set top_strap_offset    13.60
set sram_strap_width    2.00
set sram_strap_pitch    40.00
set sram_strap_offset   4.00
set sram_free_tracks    0.70

# =============================================================================
# Placement
# =============================================================================
set signal_layers       Metal2-Metal5
# A target density of 0.9 keeps each quantizer's cells closer together:
# with the revised RTL, setup at global route read -0.695 ns against
# -0.879 ns at 0.75, and 0.95 gave no more.
set place_density       0.90
# Each lane's quantizer is placed in an exclusive square fence whose padded
# cell area fills this share of the fence at the target density (see
# place.tcl).
set fence_fill          0.65

# Global route estimate only; the Metal2 and Metal3 adjustments leave room
# for pin access at the cells.
set route_adjustments   {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set clock_layers        Metal4-Metal5

# The kit's extraction rules are nominal. The slow corner takes their
# capacitance times 1.12 and the fast corner times 0.88, as sign-off does.
set extraction_scale    {slow 1.12 fast 0.88}

# The platform's layer RC overstates the quantizers' short nets at global
# route by about a quarter, so the estimates from global route on take
# values fitted to the kit's extraction of release-36's routed layout
# (scripts/layer_rc_fit.tcl and layer_rc_fit.py): ohm/um and fF/um a layer,
# ohm a via.
set layer_rc {
    Metal2  {0.5895 0.0943}
    Metal3  {0.4854 0.1529}
    Metal4  {0.5827 0.1162}
    Metal5  {0.4946 0.1941}
}
set via_resistance {
    Via1    38.05
    Via2    9.73
    Via3    21.93
    Via4    27.97
}

# The SRAM inputs allow 0.595 ns at slow. The flow holds them to 0.45 ns, so
# that a longer route after repair stays within the limit.
set sram_slew_limit     0.45
set scan_chains         9
