# -----------------------------------------------------------------------------
# trunk_wires.tcl : trunk wire items, held as fixed shapes
# -----------------------------------------------------------------------------

# =============================================================================
# Settings
# =============================================================================
set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set trunk_rule [$block findNonDefaultRule $::grade_trunk_rule]
if {$trunk_rule eq "NULL"} {
    error "trunk: no rule $::grade_trunk_rule in the database"
}
set trunk_layers {Metal4 Metal5}
set trunk_ports  {clk fab_clk}

# Width and spacing of each routing layer, the larger of the technology's and
# the trunk rule's
set layer_data [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set width   [$layer getWidth]
    set spacing [$layer getSpacing]
    set layer_rule [$trunk_rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
        set width   [expr {max($width, [$layer_rule getWidth])}]
        set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
    }
    dict set layer_data [$layer getName] [list $layer [$layer getWidth] $width $spacing \
                                              [$layer getRoutingLevel]]
}

# =============================================================================
# Wire items
# =============================================================================
# A net's wire is handled as a flat list of items, one path each, as the
# router writes it:
#   wire  LAYER RULE X1 Y1 EXT1 X2 Y2 EXT2   (an empty EXT is the default)
#   via   LAYER RULE X Y VIA                 (LAYER is the one it starts from)
#   patch LAYER RULE X Y DX1 DY1 DX2 DY2

set decoder [odb::dbWireDecoder]
proc wire_items {wire} {
    global decoder
    set items  {}
    set points [dict create]
    set layer  ""
    set rule   ""
    set fresh  1
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set rule  ""
                set fresh 1
            }
            1 {
                lassign [dict get $points [$decoder getJunctionValue]] x y layer
                set rule  ""
                set ext   ""
                set fresh 0
            }
            11 {
                set rule [[$decoder getRule] getNonDefaultRule]
            }
            4 - 5 {
                if {$op == 4} {
                    lassign [$decoder getPoint] next_x next_y
                    set next_ext ""
                } else {
                    lassign [$decoder getPoint_ext] next_x next_y next_ext
                }
                if {!$fresh && ($next_x != $x || $next_y != $y)} {
                    lappend items [list wire $layer $rule $x $y $ext $next_x $next_y $next_ext]
                }
                set x $next_x
                set y $next_y
                set ext $next_ext
                set fresh 0
                dict set points [$decoder getJunctionId] [list $x $y $layer]
            }
            6 - 7 {
                set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                lappend items [list via $layer $rule $x $y $via]
                set layer [[$decoder getLayer] getName]
                set ext ""
                dict set points [$decoder getJunctionId] [list $x $y $layer]
            }
            8 {
                set index [$decoder getJunctionId]
                lappend items [list patch $layer $rule $x $y [$wire getData $index] \
                                   [$wire getData [expr {$index + 1}]] \
                                   [$wire getData [expr {$index + 2}]] \
                                   [$wire getData [expr {$index + 3}]]]
            }
        }
    }
    return $items
}

set encoder [odb::dbWireEncoder]
proc write_items {wire items} {
    global tech encoder
    $encoder begin $wire
    foreach item $items {
        lassign $item kind layer rule x y
        set tech_layer [$tech findLayer $layer]
        set layer_rule [expr {$rule eq "" ? "NULL" : [$rule getLayerRule $tech_layer]}]
        if {$layer_rule eq "NULL"} {
            $encoder newPath $tech_layer ROUTED
        } else {
            $encoder newPath $tech_layer ROUTED $layer_rule
        }
        switch $kind {
            wire {
                lassign $item - - - x1 y1 ext1 x2 y2 ext2
                foreach {x y ext} [list $x1 $y1 $ext1 $x2 $y2 $ext2] {
                    if {$ext eq ""} {
                        $encoder addPoint $x $y
                    } else {
                        $encoder addPoint $x $y $ext
                    }
                }
            }
            via {
                $encoder addPoint $x $y
                $encoder addTechVia [lindex $item 5]
            }
            patch {
                $encoder addPoint $x $y
                $encoder addRect {*}[lrange $item 5 8]
            }
        }
    }
    $encoder end
}

# Metal boxes of an item: {LAYER XLO YLO XHI YHI} each
set via_boxes [dict create]
proc item_boxes {item} {
    global layer_data via_boxes
    lassign $item kind layer rule x y
    switch $kind {
        wire {
            lassign $item - - - x1 y1 ext1 x2 y2 ext2
            set width [lindex [dict get $layer_data $layer] [expr {$rule eq "" ? 1 : 2}]]
            set half  [expr {$width / 2}]
            if {$ext1 eq ""} {set ext1 $half}
            if {$ext2 eq ""} {set ext2 $half}
            if {$x1 > $x2 || $y1 > $y2} {
                lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
            }
            if {$x1 == $x2 && $y1 != $y2} {
                return [list [list $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] \
                                  [expr {$x1 + $half}] [expr {$y2 + $ext2}]]]
            }
            return [list [list $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] \
                              [expr {$x2 + $ext2}] [expr {$y1 + $half}]]]
        }
        via {
            set via [lindex $item 5]
            if {![dict exists $via_boxes $via]} {
                set boxes {}
                foreach box [$via getBoxes] {
                    set box_layer [$box getTechLayer]
                    if {[$box_layer getType] ne "ROUTING"} continue
                    lappend boxes [list [$box_layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                dict set via_boxes $via $boxes
            }
            return [lmap box [dict get $via_boxes $via] {
                lassign $box box_layer x1 y1 x2 y2
                list $box_layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
            }]
        }
        patch {
            lassign [lrange $item 5 8] x1 y1 x2 y2
            return [list [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
        }
    }
}

proc boxes_touch {first second} {
    lassign $first layer1 ax1 ay1 ax2 ay2
    lassign $second layer2 bx1 by1 bx2 by2
    return [expr {$layer1 eq $layer2 && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Pin shapes of a net on routing layers: instance pins and block pins
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getType] ne "ROUTING"} continue
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
                               [$iterm getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                                   [$bterm getName]]
            }
        }
    }
    return $boxes
}

# Connected groups of items and pins. Items touch where their metal boxes on
# one layer touch or overlap. Returns {{ITEM ...} {PIN ...}} per group.
proc connected_groups {items pins} {
    set shapes {}
    set index 0
    foreach item $items {
        foreach box [item_boxes $item] {
            lappend shapes [list item $index $box]
        }
        incr index
    }
    set index 0
    foreach box $pins {
        lappend shapes [list pin $index $box]
        incr index
    }
    set parent [dict create]
    foreach shape $shapes {
        dict set parent [lrange $shape 0 1] [lrange $shape 0 1]
    }
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
        set first [lindex $shapes $i]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set second [lindex $shapes $j]
            if {![boxes_touch [lindex $first 2] [lindex $second 2]]} continue
            set root1 [lrange $first 0 1]
            while {[dict get $parent $root1] ne $root1} {set root1 [dict get $parent $root1]}
            set root2 [lrange $second 0 1]
            while {[dict get $parent $root2] ne $root2} {set root2 [dict get $parent $root2]}
            if {$root1 ne $root2} {
                dict set parent $root2 $root1
            }
        }
    }
    set groups [dict create]
    dict for {key -} $parent {
        set root $key
        while {[dict get $parent $root] ne $root} {set root [dict get $parent $root]}
        dict lappend groups $root $key
    }
    set result {}
    dict for {root members} $groups {
        set group_items {}
        set group_pins  {}
        foreach member $members {
            lassign $member kind index
            if {$kind eq "item"} {
                lappend group_items $index
            } else {
                lappend group_pins $index
            }
        }
        lappend result [list $group_items $group_pins]
    }
    return $result
}

# One group holding every pin and every item, or an error naming the net
proc check_connected {net items} {
    set pins   [pin_boxes $net]
    set groups [connected_groups $items $pins]
    set pinned [lsearch -all -inline -index 1 -not $groups {}]
    if {[llength $groups] != 1} {
        set floating [expr {[llength $groups] - [llength $pinned]}]
        error "trunk: [$net getName] falls into [llength $groups] parts ($floating without a pin)"
    }
    if {[llength [lindex $groups 0 1]] != [llength $pins]} {
        error "trunk: [$net getName] reaches [llength [lindex $groups 0 1]] of [llength $pins] pin shapes"
    }
}

# =============================================================================
# Trunk nets
# =============================================================================
# Every net under the trunk rule, and the nets of the clock pins
proc trunk_net_list {} {
    global block trunk_rule trunk_ports
    set nets {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq $trunk_rule} {
            lappend nets $net
        }
    }
    foreach port $trunk_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "trunk: no clock pin $port"
        }
        if {[$bterm getNet] ni $nets} {
            lappend nets [$bterm getNet]
        }
    }
    return $nets
}

# =============================================================================
# Trunk wires held fixed
# =============================================================================
# The detailed router reads a routed net's wires at its layer's default width
# and ignores the trunk rule, and in a session that routes other nets it
# reroutes or breaks the trunk wires near them (the ECO of release-38 left
# three trunk nets open). While the router works on other nets, each trunk
# net is therefore special, with its wires drawn as fixed shapes at their
# real width, which the router neither routes nor moves and keeps its
# spacing to. Afterwards the same wires are written back as the net's routed
# wire under the trunk rule.
set trunk_fixed [dict create]

# Fixed shapes of a net from its items
proc draw_fixed {net items} {
    global layer_data
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $items {
        if {[lindex $item 0] eq "via"} {
            lassign $item - - - x y via
            odb::dbSBox_create $swire $via $x $y STRIPE
            continue
        }
        foreach box [item_boxes $item] {
            lassign $box layer x1 y1 x2 y2
            odb::dbSBox_create $swire [lindex [dict get $layer_data $layer] 0] $x1 $y1 $x2 $y2 STRIPE
        }
    }
}

# Hold NETS fixed, from ITEMS (a dict by net name) or else from their wires
proc hold_trunks {nets {items_by_name {}}} {
    global trunk_fixed
    foreach net $nets {
        set name [$net getName]
        if {[dict exists $trunk_fixed $name]} {
            error "trunk: $name is already held"
        }
        if {[dict exists $items_by_name $name]} {
            set items [dict get $items_by_name $name]
        } else {
            set wire [$net getWire]
            if {$wire eq "NULL" || [$wire isGlobalWire]} {
                error "trunk: $name has no routed wire to hold"
            }
            set items [wire_items $wire]
        }
        check_connected $net $items
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength [$net getSWires]]} {
            error "trunk: $name has special wires already"
        }
        draw_fixed $net $items
        $net setSpecial
        # The router stops on guides of a net that it does not route
        $net clearGuides
        dict set trunk_fixed $name $items
    }
    puts "trunk: [llength $nets] trunk nets held as fixed shapes"
}

# Every held net back to a routed wire under the trunk rule, read back and
# compared with what was held
proc release_trunks {} {
    global block trunk_fixed
    dict for {name items} $trunk_fixed {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "trunk: held net $name is gone"
        }
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "trunk: held net $name got a routed wire from the router"
        }
        set wire [odb::dbWire_create $net]
        write_items $wire $items
        if {[wire_items $wire] ne $items} {
            error "trunk: $name reads back other wires than were held"
        }
        check_connected $net $items
    }
    puts "trunk: [dict size $trunk_fixed] trunk nets released as routed wires"
    set trunk_fixed [dict create]
}

# Items of NETS with their rules and vias by name, one net a line, for a
# session that routes the trunks alone to hand to the stage
proc write_trunk_items {nets path} {
    global tech
    set channel [open $path w]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire isGlobalWire]} {
            close $channel
            error "trunk: [$net getName] is not detail routed"
        }
        set named {}
        foreach item [wire_items $wire] {
            set rule [lindex $item 2]
            if {$rule ne ""} {
                lset item 2 [$rule getName]
            }
            if {[lindex $item 0] eq "via"} {
                set via [lindex $item 5]
                if {[$tech findVia [$via getName]] ne $via} {
                    close $channel
                    error "trunk: [$net getName] uses via [$via getName], which is not a technology via"
                }
                lset item 5 [$via getName]
            }
            lappend named $item
        }
        puts $channel [list [$net getName] $named]
    }
    close $channel
}

proc read_trunk_items {path} {
    global block tech
    set items_by_name [dict create]
    set channel [open $path]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line name named
        set items {}
        foreach item $named {
            set rule [lindex $item 2]
            if {$rule ne ""} {
                set object [$block findNonDefaultRule $rule]
                if {$object eq "NULL"} {
                    error "trunk: no rule $rule in the database"
                }
                lset item 2 $object
            }
            if {[lindex $item 0] eq "via"} {
                set via [$tech findVia [lindex $item 5]]
                if {$via eq "NULL"} {
                    error "trunk: no via [lindex $item 5] in the technology"
                }
                lset item 5 $via
            }
            lappend items $item
        }
        dict set items_by_name $name $items
    }
    close $channel
    return $items_by_name
}
