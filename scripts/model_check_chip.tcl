# -----------------------------------------------------------------------------
# model_check_chip.tcl : port slack of the block's timing models
# -----------------------------------------------------------------------------
# Run by scripts/model_check.sh in OpenSTA, one mode and corner a session,
# after model_check_block.tcl.
source [file join [file dirname [info script]] .. flow settings.tcl]

set mode      $::env(MODEL_CHECK_MODE)
set corner    $::env(MODEL_CHECK_CORNER)
set side      $::env(MODEL_CHECK_SIDE)
set ports     $::env(MODEL_CHECK_PORTS)
set block     $::env(MODEL_CHECK_BLOCK)
set output    $::env(MODEL_CHECK_OUTPUT)
set tolerance $::env(MODEL_CHECK_TOLERANCE)
set sdc       [file join [file dirname [info script]] .. flow ${design_name}_$mode.sdc]
set views_dir [file join $work_dir final views]
set models    {}
foreach model_side {max min} {
    set path [file join $views_dir ${design_name}_${mode}_${corner}_$model_side.lib]
    if {![file readable $path] || [file size $path] == 0} {
        error "model_check: $path is missing or empty"
    }
    lappend models $model_side $path
}

# =============================================================================
# Chip of one block instance
# =============================================================================
set cell_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_liberty [file join $platform_dir lib sg13g2_stdcell_$cell_view.lib]

# Clocks, uncertainty, modes, derates, drivers and loads come from the
# block's own SDC. Its clocks stay ideal while it is read, so that its budgets
# need no register inside the block. Any warning stops the session, also one
# from the models: OpenSTA only warns of an arc that the min model lacks and
# then times it from the max model.
foreach command {set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} {}
}
sta::redirect_string_begin
set failed [catch {
    foreach {model_side path} $models {
        read_liberty -$model_side $path
    }
    read_verilog [file join [file dirname $block] ${design_name}_chip.v]
    link_design ${design_name}_chip
    read_sdc $sdc
} message]
set text [sta::redirect_string_end]
puts $text
foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename sdc_$command $command
}
if {$failed} {
    error "model_check: the chip does not read: $message"
}
set warnings [regexp -all -inline -line {^.*Warning.*$} $text]
if {[llength $warnings]} {
    error "model_check: the chip reads with [llength $warnings] warning(s):\n[join [lrange $warnings 0 9] \n]"
}
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# The chip derates its own cells and the drivers at the block's inputs, but
# not the block's instance, whose models carry its derates.
foreach derate {early late} {
    set_timing_derate -$derate -cell_delay 1.0 [get_cells u_block]
}

# =============================================================================
# Budgets and slack
# =============================================================================
set channel [open $block]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
    if {[regexp {^reference (\S+) (min|max) (\S+)$} $line -> pin line_side value]} {
        dict set references $pin $line_side $value
    } elseif {[regexp {^budget (\S+) (\S+) (\S+) (min|max) (\S+) (\S+)$} $line -> command name clock line_side value pin]} {
        dict set budgets $name $line_side $clock [list $command $value $pin]
    } elseif {[regexp {^slack (\S+) (\S+) (\S+)$} $line -> name direction value]} {
        dict set block_slack $name $value
    }
}

# Budgets move from the reference register to the clock port. OpenSTA takes
# the register's late arrival for setup and its early one for hold. A port
# given as PORT:CLOCK is timed against that clock alone, as in the block.
set plain   [lsearch -all -inline -not $ports *:*]
set clocked [lsearch -all -inline $ports *:*]
set faults  {}
set channel [open $output w]
foreach entry [concat $plain $clocked] {
    lassign [split $entry :] name clock
    if {![dict exists $budgets $name $side] || ![dict exists $block_slack $entry]} {
        error "model_check: no block figures for $entry in $block"
    }
    if {$clock eq ""} {
        if {[dict size [dict get $budgets $name $side]] != 1} {
            error "model_check: $name has budgets on [join [dict keys [dict get $budgets $name $side]] { and }], name one"
        }
        set budget_clock [lindex [dict keys [dict get $budgets $name $side]] 0]
    } else {
        if {$entry eq [lindex $clocked 0]} {
            set groups {}
            foreach other [all_clocks] {
                lappend groups -group $other
            }
            set_clock_groups -asynchronous {*}$groups
        }
        if {![dict exists $budgets $name $side $clock]} {
            error "model_check: no budget of $name on $clock in $block"
        }
        set budget_clock $clock
    }
    lassign [dict get $budgets $name $side $budget_clock] command budget pin
    set reference [expr {$pin eq "-" ? 0.0 : [dict get $references $pin $side]}]
    set port [get_ports $name]
    if {$clock ne "" && $side eq "max"} {
        unset_path_exceptions -setup -from $port
    }
    if {$command eq "set_input_delay"} {
        set_input_delay -clock $budget_clock -$side [expr {$budget + $reference}] $port
        set option -from
    } else {
        set_output_delay -clock $budget_clock -$side [expr {$budget - $reference}] $port
        set option -to
    }
    set worst ""
    foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$clock ne "" && ([$end target_clk_edge] eq "NULL" || [get_name [[$end target_clk_edge] clock]] ne $clock)} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "model_check: no $side path through $entry in the model"
    }
    set difference [expr {$worst - [dict get $block_slack $entry]}]
    puts $channel [format "%-6s %-5s %-18s %-6s %8.3f %8.3f %+7.3f" $mode $corner $entry \
                       [dict get {max setup min hold} $side] [dict get $block_slack $entry] $worst $difference]
    if {abs($difference) > $tolerance} {
        lappend faults [format "%s %s %s: model %.4f, block %.4f" $mode $corner $entry $worst [dict get $block_slack $entry]]
    }
}
close $channel
if {[llength $faults]} {
    error "model_check: [llength $faults] ports differ from the block by more than $tolerance ns:\n[join $faults \n]"
}
