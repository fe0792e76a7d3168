# -----------------------------------------------------------------------------
# place.tcl : global and detailed placement with repair
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

load_stage [file join $results_dir 2_floorplan.odb]
check_constraints
check_macros

# =============================================================================
# Port buffers and high-fanout nets
# =============================================================================
# Every switching port gets a buffer of its own, placed at the pin, and the
# nets with thousands of loads (scan enable, resets) get a buffer tree
# before placement.
# The repair passes over constant nets, so scan_en and test_mode are
# released from their case analysis meanwhile.
with_test_ports_free {
    buffer_ports -inputs -outputs
    repair_design -pre_placement -match_cell_footprint
}
elapsed "port buffers"

# =============================================================================
# Read-data registers in the pin channels
# =============================================================================
# Each SRAM's read data is registered right at its pin, in the first row of
# the macro's own side of the pin channel, with no logic in front. The
# registers stay fixed through global placement, so the lane logic is placed
# around them, and are released for the repair and legalization.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row   [expr {round($row_height * $dbu)}]
set halo  [expr {round($macro_halo * $dbu)}]
set read_registers {}
foreach macro [block_instances] {
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MX"} {
        set y [expr {[$core yMin] + (([$box yMax] + $halo - [$core yMin] + $row - 1) / $row) * $row}]
    } else {
        set y [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $row - 1) * $row}]
    }
    foreach iterm [$macro getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![regexp {^sg13g2_s?df} [[$register getMaster] getName]]} continue
            $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
            $register setPlacementStatus FIRM
            lappend read_registers $register
        }
    }
}
puts "place: [llength $read_registers] read-data registers at their SRAM pins"

# =============================================================================
# Quantizer fences
# =============================================================================
# A first global placement finds where each lane's quantizer sits. Each gets an
# exclusive square fence there, of its cell area over fence_fill, clear of the
# macros' halos, so that the loop's cells stay close together.
global_placement -density $place_density -pad_left 1 -pad_right 1
proc snap_step {steps direction} {
    if {$direction > 0} { return [expr {int(ceil($steps))}] }
    if {$direction < 0} { return [expr {int(floor($steps))}] }
    return [expr {int(round($steps))}]
}
set boxes {}
foreach macro [block_instances] {
    set box [$macro getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set members {}
foreach inst [$block getInsts] {
    set lane [fence_lane [$inst getName]]
    if {$lane ne "" && ![$inst isFixed]} { dict lappend members $lane $inst }
}
set site [expr {round(0.48 * $dbu)}]
set fences {}
foreach lane [lsort [dict keys $members]] {
    set area 0.0; set sx 0.0; set sy 0.0
    foreach inst [dict get $members $lane] {
        set box [$inst getBBox]
        set a [expr {double([$box getDX] + 2 * $site) * [$box getDY]}]
        set area [expr {$area + $a}]
        set sx [expr {$sx + $a * ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + $a * ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set side [expr {sqrt($area / $fence_fill / $place_density)}]
    set w [expr {int(ceil($side / $site)) * $site}]
    set h [expr {int(ceil($side / $row)) * $row}]
    set x0 [expr {round($sx / $area - $w / 2.0)}]
    set y0 [expr {round($sy / $area - $h / 2.0)}]
    # clear of the macros' halos and the other fences, with the least shift
    set clear 0
    set dx 0
    set dy 0
    for {set pass 0} {$pass < 12 && !$clear} {incr pass} {
        set clear 1
        foreach b [concat $boxes $fences] {
            lassign $b bx0 by0 bx1 by1
            if {$x0 < $bx1 && $bx0 < $x0 + $w && $y0 < $by1 && $by0 < $y0 + $h} {
                set clear 0
                set best ""
                foreach {d axis} [list [expr {$bx1 - $x0}] x [expr {$bx0 - $x0 - $w}] x [expr {$by1 - $y0}] y [expr {$by0 - $y0 - $h}] y] {
                    if {$best eq "" || abs($d) < abs([lindex $best 0])} { set best [list $d $axis] }
                }
                lassign $best d axis
                if {$axis eq "x"} { set x0 [expr {$x0 + $d}]; set dx $d } else { set y0 [expr {$y0 + $d}]; set dy $d }
            }
        }
        set x0 [expr {max([$core xMin], min($x0, [$core xMax] - $w))}]
        set y0 [expr {max([$core yMin], min($y0, [$core yMax] - $h))}]
        # on the site and row grid, away from what was just cleared
        set x0 [expr {[$core xMin] + [snap_step [expr {double($x0 - [$core xMin]) / $site}] $dx] * $site}]
        set y0 [expr {[$core yMin] + [snap_step [expr {double($y0 - [$core yMin]) / $row}] $dy] * $row}]
        foreach b [concat $boxes $fences] {
            lassign $b bx0 by0 bx1 by1
            if {$x0 < $bx1 && $bx0 < $x0 + $w && $y0 < $by1 && $by0 < $y0 + $h} { set clear 0 }
        }
    }
    if {!$clear} {
        error "place: no clear place for the fence of lane $lane near ($x0 $y0), size $w x $h"
    }
    lappend fences [list $x0 $y0 [expr {$x0 + $w}] [expr {$y0 + $h}]]
    set region [odb::dbRegion_create $block quantizer_fence_$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 [expr {$x0 + $w}] [expr {$y0 + $h}]
    set group [odb::dbGroup_create $region quantizer_fence_$lane]
    foreach inst [dict get $members $lane] { $group addInst $inst }
    puts [format "place: fence of lane %s, %d cells, %.0f um2 at (%.2f %.2f)-(%.2f %.2f)" $lane \
        [llength [dict get $members $lane]] [expr {$area / $dbu / $dbu}] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x0 + $w) / $dbu}] [expr {double($y0 + $h) / $dbu}]]
}
elapsed "quantizer fences"

# =============================================================================
# Global placement
# =============================================================================
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach register $read_registers {
    $register setPlacementStatus PLACED
}
elapsed "global placement"

# =============================================================================
# Electrical repair
# =============================================================================
estimate_parasitics -placement
with_test_ports_free {
    repair_design -match_cell_footprint
}
elapsed "electrical repair"
write_stage 3_1_place_gp

# =============================================================================
# Setup repair
# =============================================================================
# Sizing, pin swaps, cloning and load splits only. With buffering allowed the
# repair strings dozens of buffers along the quantizer loop and still fails
# there. Hold waits for the clock tree.
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_passes 10 \
    -sequence "unbuffer,sizeup,swap,clone,split"
elapsed "setup repair"

# =============================================================================
# Detailed placement
# =============================================================================
legalize place

# New buffers take their supplies.
global_connect
check_grid
check_macros
check_constraints

write_stage 3_place
elapsed "detailed placement"
