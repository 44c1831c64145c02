# ==============================================================
# tile_pin_budgets.tcl  Delivered time against budget at tile pins
# ==============================================================

# Sourced by flat_timing.tcl once the flat design is timed. It reads
# corner, mode, tiles and reports from the caller, and leaves the count
# of pins below their budget in pin_budget_misses.

# --------------------------------------------------------------
# Tile budgets
# --------------------------------------------------------------

# The tile's own SDC runs in a second interpreter whose SDC commands only
# record what they are given, so the budgets come from the file that the
# tile is built with and are never retyped here. A command or option that
# the reader does not know stops the session, so no budget is skipped.
# A speed grade has constraints and build folders of its own
set grade [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "" ? "_$::env(FLOW_GRADE)" : ""}]
set tile_sdc [require [setting FLAT_TILE_SDC constraints/wmc_tile$grade.$mode.sdc]]

set tile_ports {}
foreach pin [get_pins [lindex $tiles 0]/*] {
    set port [string range [get_full_name $pin] [string length [lindex $tiles 0]/] end]
    dict set tile_ports $port [get_property $pin direction]
}

namespace eval ::budget {
    variable delays {}
    variable clock {}
    variable uncertainty {}

    proc ports {args} {
        set found {}
        foreach pattern [concat {*}$args] {
            if {[string match -* $pattern]} {
                error "get_ports $pattern is not read"
            }
            set glob [string map {\[ \\\[ \] \\\] \\ \\\\} $pattern]
            set matches [lsearch -all -inline -glob [dict keys $::tile_ports] $glob]
            if {![llength $matches]} {
                error "get_ports $pattern matches no tile port"
            }
            lappend found {*}$matches
        }
        return [lsort -unique $found]
    }

    proc direction {wanted} {
        return [dict keys [dict filter $::tile_ports value $wanted]]
    }

    proc remove {list removed} {
        return [lmap item $list {
            if {$item in $removed} {
                continue
            }
            set item
        }]
    }

    proc create_clock {args} {
        variable clock
        set options [lrange $args 0 end-1]
        if {[llength $options] % 2 || ![dict exists $options -name] || ![dict exists $options -period]} {
            error "create_clock $args is not read"
        }
        set clock [dict create name [dict get $options -name] period [dict get $options -period] \
            ports [lindex $args end]]
    }

    proc uncertainty {args} {
        variable uncertainty
        if {[llength $args] != 3 || [lindex $args 0] ni {-setup -hold}} {
            error "set_clock_uncertainty $args is not read"
        }
        dict set uncertainty [string range [lindex $args 0] 1 end] [lindex $args 1]
    }

    # Later delays on a port replace earlier ones of the same bound, as
    # in the timer
    proc delay {kind args} {
        variable delays
        set bounds {}
        set values {}
        while {[llength $args]} {
            set args [lassign $args word]
            switch -- $word {
                -max - -min {
                    lappend bounds [string range $word 1 end]
                }
                -clock - -reference_pin {
                    set args [lrange $args 1 end]
                }
                default {
                    if {[string match -* $word] && ![string is double -strict $word]} {
                        error "set_${kind}put_delay option $word is not read"
                    }
                    lappend values $word
                }
            }
        }
        if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
            error "set_${kind}put_delay $values is not read"
        }
        if {![llength $bounds]} {
            set bounds {max min}
        }
        lassign $values value objects
        foreach port $objects {
            if {[dict get $::tile_ports $port] ne "${kind}put"} {
                error "set_${kind}put_delay on $port, which is an [dict get $::tile_ports $port]"
            }
            foreach bound $bounds {
                dict set delays $port $bound $value
            }
        }
    }

    proc source_file {path} {
        # The sign-off helper only places budgets on the layout's clock
        if {[file tail $path] eq "sdc.tcl"} {
            return
        }
        budget_reader invokehidden source $path
    }

    proc unknown {args} {
        error "[lindex $args 0] is not read"
    }
}

interp create budget_reader
interp hide budget_reader source
foreach {command target} {
    get_ports              {::budget::ports}
    all_inputs             {::budget::direction input}
    all_outputs            {::budget::direction output}
    delete_from_list       {::budget::remove}
    get_clocks             {lindex}
    at_mean_arrival        {list -clock}
    create_clock           {::budget::create_clock}
    set_clock_uncertainty  {::budget::uncertainty}
    set_input_delay        {::budget::delay in}
    set_output_delay       {::budget::delay out}
    set_timing_derate      {list}
    set_case_analysis      {list}
    set_driving_cell       {list}
    set_load               {list}
    source                 {::budget::source_file}
    unknown                {::budget::unknown}
} {
    interp alias budget_reader $command {} {*}$target
}
if {[catch {budget_reader invokehidden source $tile_sdc} message]} {
    puts "FLAT TIMING FAIL: tile budgets not read from $tile_sdc: $message"
    exit 1
}
interp delete budget_reader

set budget_clock $::budget::clock
if {![dict size $budget_clock] || [dict size $::budget::uncertainty] != 2} {
    puts "FLAT TIMING FAIL: $tile_sdc gives no clock period or no setup and hold uncertainty"
    exit 1
}
set clock_ports [dict get $budget_clock ports]
dict for {port direction} $tile_ports {
    if {$port in $clock_ports} {
        continue
    }
    if {![dict exists $::budget::delays $port max] || ![dict exists $::budget::delays $port min]} {
        puts "FLAT TIMING FAIL: $tile_sdc gives $port no -max and -min budget"
        exit 1
    }
}

# --------------------------------------------------------------
# Mean register clock arrival of each tile
# --------------------------------------------------------------

# As the sign-off helper counts it: rising-edge registers of the tile's
# clock, midway between early and late arrival, without clock gates or
# dividers
set clock_name [dict get $budget_clock name]
set arrivals {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set tile [lindex [split $name /] 0]
    if {$tile ni $tiles} {
        continue
    }
    set cell [$pin instance]
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            set drives_clock 1
        }
    }
    if {$drives_clock} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    dict lappend arrivals $tile [expr {($early + $late) / 2.0}]
}
set mean_arrival {}
foreach tile $tiles {
    if {![dict exists $arrivals $tile]} {
        puts "FLAT TIMING FAIL: no register of clock $clock_name in $tile"
        exit 1
    }
    set values [dict get $arrivals $tile]
    dict set mean_arrival $tile [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# --------------------------------------------------------------
# Delivered time and margin at every pin
# --------------------------------------------------------------

# Worst of the rise and fall figures, or "" where the pin has none
proc pin_time {pin figure extreme} {
    set times {}
    foreach edge {rise fall} {
        set value [get_property $pin ${figure}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e20} {
            lappend times $value
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [tcl::mathfunc::$extreme {*}$times]
}

set period      [dict get $budget_clock period]
set setup_guard [dict get $::budget::uncertainty setup]
set hold_guard  [dict get $::budget::uncertainty hold]

# Port classes, first match wins
set pin_classes {
    {SM inputs}          input  {sm_req_*}
    {spine-edge inputs}  input  {rst_n enable issue*_credit reply*}
    {scan inputs}        input  {scan_in* scan_en}
    {SM outputs}         output {sm_req_ready sm_rsp_*}
    {spine-edge outputs} output {issue* event_* busy scan_out*}
}
proc pin_class {port direction} {
    foreach {label wanted patterns} $::pin_classes {
        if {$direction ne $wanted} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $label
            }
        }
    }
    return "other $direction"
}

# Times in ps from the tile's mean register clock arrival m, taken at the
# tile pin as the timer gives them there, which are the driving pin's.
#   input  setup  delivered = latest arrival - m                        margin = -max budget - delivered
#   input  hold   delivered = earliest arrival - m                      margin = delivered - -min budget
#   output setup  delivered = period + m - setup uncertainty - required  margin = -max budget - delivered
#   output hold   delivered = m + hold uncertainty - required            margin = delivered - -min budget
# Sign convention: a negative margin is a budget that the top does not deliver.
# A pin counts as timed only where a checked path passes it, so an input
# that reaches no check in this mode carries no budget.
set bound [expr {$check eq "max" ? "max" : "min"}]
set tightest [expr {$check eq "max" ? "min" : "max"}]
set rows {}
foreach tile $tiles {
    set mean [dict get $mean_arrival $tile]
    foreach pin [get_pins $tile/*] {
        set port [string range [get_full_name $pin] [string length $tile/] end]
        if {$port in $clock_ports} {
            continue
        }
        set direction [dict get $tile_ports $port]
        set budget [dict get $::budget::delays $port $bound]
        set arrival [pin_time $pin arrival_$bound $bound]
        set required [pin_time $pin required_$bound $tightest]
        if {$arrival eq "" || $required eq ""} {
            set delivered ""
        } elseif {$direction eq "input"} {
            set delivered [expr {$arrival - $mean}]
        } elseif {$check eq "max"} {
            set delivered [expr {$period + $mean - $setup_guard - $required}]
        } else {
            set delivered [expr {$mean + $hold_guard - $required}]
        }
        if {$delivered eq ""} {
            set margin ""
        } elseif {$check eq "max"} {
            set margin [expr {$budget - $delivered}]
        } else {
            set margin [expr {$delivered - $budget}]
        }
        lappend rows [list $tile $port $direction [pin_class $port $direction] $budget $delivered $margin]
    }
}

# --------------------------------------------------------------
# Table and summary
# --------------------------------------------------------------

set label [expr {$check eq "max" ? "setup" : "hold"}]
set table [setting FLAT_PIN_TABLE build/own_checks/timing/pins.$corner.$mode.txt]
set tables [list $table]
if {$reports ne ""} {
    lappend tables $reports/flat_pins.$mode.$corner.txt
}
foreach path $tables {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts $channel "# Tile pin budgets, flat $mode $label at $corner, budgets of $tile_sdc (-$bound)"
    puts $channel "# Times in ps from the tile's mean register clock arrival (mean) at this corner."
    puts $channel "# Inputs: delivered = arrival at the pin - mean, the latest at SS and the earliest at FF."
    puts $channel "# Outputs: delivered = period + mean - setup uncertainty - required at SS, mean + hold uncertainty - required at FF."
    puts $channel "# Margin is budget - delivered at SS and delivered - budget at FF, negative where the top misses the budget."
    puts $channel [format "# %-9s %7s  %-24s %-7s %7s %9s %9s  %s" \
        tile mean pin direction budget delivered margin class]
    foreach row $rows {
        lassign $row tile port direction class budget delivered margin
        if {$margin eq ""} {
            set delivered untimed
            set margin untimed
        } else {
            set delivered [format %.1f $delivered]
            set margin [format %.1f $margin]
        }
        puts $channel [format "%-11s %7.1f  %-24s %-7s %7s %9s %9s  %s" $tile \
            [dict get $mean_arrival $tile] $port $direction $budget $delivered $margin $class]
    }
    close $channel
}

foreach tile $tiles {
    lappend means [format "%s %.1f" $tile [dict get $mean_arrival $tile]]
}
puts "flat pins $mode $label at $corner: mean register clock arrival [join $means {, }] ps"

set pin_budget_misses 0
set class_labels [lmap {class_label class_direction class_patterns} $pin_classes {set class_label}]
lappend class_labels {other input} {other output}
foreach class $class_labels {
    set timed [lsearch -all -inline -exact -index 3 $rows $class]
    set count [llength $timed]
    if {!$count} {
        continue
    }
    set timed [lsearch -all -inline -not -exact -index 6 $timed ""]
    if {![llength $timed]} {
        puts "flat pins $mode $label at $corner: $class, $count pins, none timed"
        continue
    }
    set worst [lindex [lsort -real -index 6 $timed] 0]
    set extreme [expr {$check eq "max" ? "-decreasing" : "-increasing"}]
    set edge [lindex [lsort -real $extreme -index 5 $timed] 0]
    set budgets [lsort -real -unique [lmap row $timed {lindex $row 4}]]
    set misses 0
    foreach row $timed {
        if {[lindex $row 6] < 0} {
            incr misses
        }
    }
    incr pin_budget_misses $misses
    puts [format "flat pins %s %s at %s: %s, %d of %d pins timed, budget %s ps, worst margin %.1f ps at %s/%s, %s delivered %.1f ps at %s/%s, %d below budget" \
        $mode $label $corner $class [llength $timed] $count [join $budgets " to "] \
        [lindex $worst 6] [lindex $worst 0] [lindex $worst 1] \
        [expr {$check eq "max" ? "latest" : "earliest"}] [lindex $edge 5] [lindex $edge 0] [lindex $edge 1] $misses]
}
