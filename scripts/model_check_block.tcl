# -----------------------------------------------------------------------------
# model_check_block.tcl : block's own port slack for the model check
# -----------------------------------------------------------------------------
# Run by scripts/model_check.sh in OpenROAD, one mode and corner a session.
source [file join [file dirname [info script]] .. flow common.tcl]

set mode     $::env(MODEL_CHECK_MODE)
set corner   $::env(MODEL_CHECK_CORNER)
set side     $::env(MODEL_CHECK_SIDE)
set ports    $::env(MODEL_CHECK_PORTS)
set output   $::env(MODEL_CHECK_OUTPUT)
set sdc_file [file join [file dirname [info script]] .. flow ${design_name}_$mode.sdc]
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C _slow}
    typ  {typ_1p20V_25C   typ_1p20V_25C   ""}
    fast {fast_1p32V_m40C fast_1p32V_m55C _fast}
}
if {![dict exists $corners $corner] || $side ni {max min}} {
    error "model_check: no corner '$corner' or side '$side'"
}
lassign [dict get $corners $corner] cell_view sram_view spef_suffix
set final_dir [file join $work_dir final]
set spef [file join $final_dir $design_name$spef_suffix.spef]
foreach file [list [file join $final_dir $design_name.odb] $spef $sdc_file] {
    if {![file readable $file] || [file size $file] == 0} {
        error "model_check: $file is missing or empty"
    }
}

# =============================================================================
# Block as sign-off times it
# =============================================================================
read_liberty [file join $platform_dir lib sg13g2_stdcell_$cell_view.lib]
foreach macro $sram_names {
    read_liberty [file join $sram_dir lib ${macro}_$sram_view.lib]
}
read_db [file join $final_dir $design_name.odb]
read_spef $spef

# The port budgets are noted as the SDC sets them, for the chip session.
set budgets {}
foreach command {set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        global budgets
        set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
        set reference -
        if {"-reference_pin" in $args} {
            set reference [get_full_name [lindex $args [expr {[lsearch -exact $args -reference_pin] + 1}]]]
        }
        set sides [expr {"-max" in $args ? "max" : "-min" in $args ? "min" : "max min"}]
        foreach port [lindex $args end] {
            foreach side $sides {
                lappend budgets [list COMMAND [get_full_name $port] $clock $side [lindex $args end-1] $reference]
            }
        }
        sdc_COMMAND {*}$args
    }]
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Shift mode holds scan_en and test_mode at 1. The models are written with
# both free, for the entry to and the exit from shift, and the block is
# timed the same way.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}
sta::worst_slack_cmd max

# =============================================================================
# References and slack
# =============================================================================
# The budgets count from a register's clock pin. Its early and late arrival
# are the chip session's reference for hold and setup.
set channel [open $output w]
foreach budget $budgets {
    puts $channel "budget [join $budget]"
}
proc clock_arrival {clock label arrival_side} {
    set vertex [lindex [[sta::find_pin $label] vertices] 0]
    set arrivals {}
    set paths [$vertex path_iterator rise $arrival_side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ " [$path tag]]} {
            lappend arrivals [sta::time_sta_ui [$path arrival]]
        }
    }
    $paths finish
    if {![llength $arrivals]} {
        error "model_check: no $clock arrival at $label"
    }
    return [tcl::mathfunc::$arrival_side {*}$arrivals]
}

foreach pair [lsort -unique [lmap budget $budgets {list [lindex $budget 2] [lindex $budget 5]}]] {
    lassign $pair clock label
    if {$label eq "-"} continue
    foreach arrival_side {min max} {
        puts $channel [format "reference %s %s %.5f" $label $arrival_side [clock_arrival $clock $label $arrival_side]]
    }
}

proc worst_slack {entry} {
    global side
    lassign [split $entry :] name clock
    set port [get_ports $name]
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$clock ne "" && ([$end target_clk_edge] eq "NULL" || [get_name [[$end target_clk_edge] clock]] ne $clock)} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "model_check: no $side path through $entry in the block"
    }
    return $worst
}

set plain   [lsearch -all -inline -not $ports *:*]
set clocked [lsearch -all -inline $ports *:*]
foreach name $plain {
    puts $channel [format "slack %s %s %.5f" $name [get_property [get_ports $name] direction] [worst_slack $name]]
}

# =============================================================================
# Inputs against one clock
# =============================================================================
# An input given as PORT:CLOCK is timed against that clock alone, as the
# models time it: the clocks are asynchronous, and an exception from the
# port on setup (the resets' max_delay in functional mode) is lifted, so the
# check is the clocked setup that the model holds. A port that the SDC gives
# no budget (scan_en and test_mode, held in shift mode) takes the 8 ns test
# budget against the clock's mean arrival.
if {[llength $clocked]} {
    set groups {}
    foreach clock [all_clocks] {
        lappend groups -group $clock
    }
    set_clock_groups -asynchronous {*}$groups
}
foreach entry $clocked {
    lassign [split $entry :] name clock
    set port [get_ports $name]
    if {[get_property $port direction] ne "input"} {
        error "model_check: $entry is not an input"
    }
    if {$side eq "max"} {
        unset_path_exceptions -setup -from $port
    }
    set budgeted 0
    foreach budget $budgets {
        if {[lindex $budget 1] eq $name && [lindex $budget 2] eq $clock} {
            set budgeted 1
        }
    }
    if {!$budgeted} {
        set_input_delay {*}[at_mean_arrival $clock] -add_delay -max 8.0 $port
        set_input_delay {*}[at_mean_arrival $clock] -add_delay -min 0.0 $port
        foreach budget [lrange $budgets end-1 end] {
            puts $channel "budget [join $budget]"
        }
        set label [lindex $budgets end 5]
        foreach arrival_side {min max} {
            puts $channel [format "reference %s %s %.5f" $label $arrival_side [clock_arrival $clock $label $arrival_side]]
        }
    }
    puts $channel [format "slack %s input %.5f" $entry [worst_slack $entry]]
}
close $channel

# Wrapper of one block instance, every port wired straight out
set directions [dict create]
set indices [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> name index]} {
        dict lappend indices $name $index
    }
    dict set directions $name [string tolower [$bterm getIoType]]
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $indices $name]} {
        set bits [lsort -integer [dict get $indices $name]]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
set channel [open [file join [file dirname $output] ${design_name}_chip.v] w]
puts $channel "module ${design_name}_chip ([join [dict keys $directions] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design_name u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
