# -----------------------------------------------------------------------------
# stitch.tcl : scan chains stitched by location
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

load_stage [file join $results_dir 3_place.odb]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# The output pin on a net, if an instance drives it.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return "NULL"
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The input port behind a net, through buffers only.
proc source_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# =============================================================================
# Scan flip-flops by clock
# =============================================================================
# scan.tcl swapped every register for its scan twin before the grid. A plain
# flip-flop here would be left out of every chain.
set flops(clk)     {}
set flops(fab_clk) {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $master]} {
        set port [clock_port [$inst findITerm CLK]]
        if {$port ni {clk fab_clk}} {
            error "stitch: [$inst getName] is clocked from '$port', not from clk or fab_clk"
        }
        lappend flops($port) $inst
    } elseif {[regexp {^sg13g2_(df|dl|sdl)} $master]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "stitch: [llength $plain] registers without scan, first: [lrange $plain 0 9]"
}
puts "stitch: [llength $flops(clk)] scan flip-flops on clk, [llength $flops(fab_clk)] on fab_clk"

# =============================================================================
# Reset synchronizers
# =============================================================================
# A chain must never end on a synchronizer's first stage. Each synchronizer
# is kept together in its functional order (first stage, second stage and
# the stage after it), so the first stage's scan successor is always the
# second stage.
set synchronizers {}
foreach inst [concat $flops(clk) $flops(fab_clk)] {
    set port [source_port [[$inst findITerm D] getNet]]
    if {$port in {rst_n fab_rst_n}} {
        set group [list $inst]
        set current $inst
        while {1} {
            set net [[$current findITerm Q] getNet]
            set next {}
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "D" &&
                    [regexp {^sg13g2_sdf} [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [$iterm getInst]
                }
            }
            if {[llength $next] != 1 || [lindex $next 0] in $group} break
            set current [lindex $next 0]
            lappend group $current
        }
        if {[llength $group] < 2} {
            error "stitch: the synchronizer first stage [$inst getName] has no single second stage"
        }
        lappend synchronizers $group
        puts "stitch: synchronizer on $port: [join [lmap stage $group {$stage getName}] { -> }]"
    }
}
if {[llength $synchronizers] != 2} {
    error "stitch: [llength $synchronizers] reset synchronizers found, 2 expected"
}

# Stitching items: a flip-flop, or a synchronizer at its first stage's place.
proc items_of {instances} {
    global synchronizers
    set grouped {}
    foreach group $synchronizers {
        foreach stage $group {
            set member($stage) $group
        }
    }
    set items {}
    foreach inst $instances {
        if {![info exists member($inst)]} {
            lappend items [list $inst]
        } elseif {[lindex $member($inst) 0] eq $inst} {
            lappend items $member($inst)
        }
    }
    return $items
}

# =============================================================================
# Chain order
# =============================================================================
# Each chain runs north through the west half of its region in bands of
# rows, alternating direction, and comes back south through the east half,
# so both ends lie near the test pins on the south edge.
set band_height 30.24

proc sort_by {items axis} {
    set keyed {}
    foreach item $items {
        lappend keyed [list [lindex [centre [lindex $item 0]] $axis] $item]
    }
    return [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
}

proc split_even {items axis parts} {
    set sorted [sort_by $items $axis]
    set count  [llength $sorted]
    set result {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last  [expr {($part + 1) * $count / $parts - 1}]
        lappend result [lrange $sorted $first $last]
    }
    return $result
}

proc serpentine {items northward} {
    global band_height
    set bands [dict create]
    foreach item $items {
        lassign [centre [lindex $item 0]] x y
        dict lappend bands [expr {int(floor($y / $band_height))}] [list $x $item]
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$northward} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 0 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        foreach pair $row {
            lappend order [lindex $pair 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc chain_order {items} {
    lassign [split_even $items 0 2] west east
    set order [concat [serpentine $west 1] [serpentine $east 0]]
    return [concat {*}$order]
}

# Eight clk regions of equal count: four slices west to east, each split
# into a south and a north half. Chain 8 holds the fabric domain.
set chains {}
foreach slice [split_even [items_of $flops(clk)] 0 4] {
    foreach half [split_even $slice 1 2] {
        lappend chains [list clk [chain_order $half]]
    }
}
lappend chains [list fab_clk [chain_order [items_of $flops(fab_clk)]]]
if {[llength $chains] != $scan_chains} {
    error "stitch: [llength $chains] chains made, $scan_chains planned"
}

# =============================================================================
# Stitching
# =============================================================================
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc net_of {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# A port buffer at the pin, legalized later.
proc port_buffer {name bterm} {
    global block buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set index 0
set lengths {}
foreach chain $chains {
    lassign $chain clock order
    set in_pin  [$block findBTerm "scan_in\[$index\]"]
    set out_pin [$block findBTerm "scan_out\[$index\]"]
    if {$in_pin eq "NULL" || $out_pin eq "NULL"} {
        error "stitch: no scan_in\[$index\] or scan_out\[$index\] port"
    }

    # Head: scan_in through its port buffer
    set in_buffer [port_buffer "scan_in_buffer_$index" $in_pin]
    [$in_buffer findITerm A] connect [$in_pin getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$in_buffer findITerm X] connect $previous

    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set previous [net_of [$inst findITerm Q] "scan_link_[$inst getId]"]
    }

    # Tail: the RTL ties scan_out low, and the tie goes.
    set out_net [$out_pin getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[regexp {^sg13g2_tie} [[$tie getMaster] getName]] && [llength [$tie getITerms]] > 0} {
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set out_buffer [port_buffer "scan_out_buffer_$index" $out_pin]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net

    lappend lengths [list $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    set chain_members($index) $order
    incr index
}

# Every scan enable on the scan_en tree, every scan input stitched.
set unstitched 0
set unenabled  0
foreach inst [concat $flops(clk) $flops(fab_clk)] {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        incr unstitched
    }
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
        incr unenabled
    }
}
if {$unstitched || $unenabled} {
    error "stitch: $unstitched scan inputs unstitched, $unenabled scan enables off scan_en"
}

# =============================================================================
# Legalization and repair
# =============================================================================
# The chain links and port buffers are new loads; the test ports are freed
# from their case analysis while nets are repaired, as in placement.
global_connect
join_fences
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -match_cell_footprint
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize stitch
global_connect
check_supply_pins

# The functional SDC false-paths scan_in, so each chain head's scan input
# has no constrained path left there. Those nine are expected; any other
# unconstrained endpoint stops the stage.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set text [utl::redirectStringEnd]
set unconstrained {}
set heads 0
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [regexp {/SCD$} $name] &&
        [string match scan_in* [source_port [[sta::sta_to_db_pin $pin] getNet]]]} {
        incr heads
        continue
    }
    lappend unconstrained $name
}
if {[llength $unconstrained] || $heads != $scan_chains} {
    error "stitch: $heads chain heads and [llength $unconstrained] other unconstrained endpoints:\n[join [lrange $unconstrained 0 19] \n]"
}
puts "stitch: check_setup lists only the $heads chain heads as unconstrained"

# =============================================================================
# Records
# =============================================================================
# The chain file lists each chain's flip-flops from scan_in to scan_out; the
# scan shift simulation takes its lengths from it.
set listing [open [file join $results_dir scan_chains.txt] w]
set figures [open [file join $reports_dir 3_stitch_chains.txt] w]
puts $figures [format "%-6s %-8s %7s  %-40s %s" chain clock length head tail]
foreach row $lengths {
    lassign $row index clock length head tail
    puts $figures [format "%-6s %-8s %7d  %-40s %s" $index $clock $length $head $tail]
    puts [format "stitch: chain %d on %-7s %4d flip-flops" $index $clock $length]
    puts $listing "chain $index $clock $length"
    foreach inst $chain_members($index) {
        puts $listing "  [$inst getName]"
    }
}
close $listing
close $figures

write_stage 3_stitch
elapsed "stitching"
