set_thread_count 2

foreach name {ODB SPEF SDC CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock report: $name is not set"
    }
}
foreach name {ODB SPEF SDC PIPE_LIB} {
    if {[info exists ::env($name)] && ![file exists $::env($name)]} {
        error "clock report: $::env($name) is missing"
    }
}
if {$::env(CORNER) ni {SS FF}} {
    error "clock report: corner $::env(CORNER) is neither SS nor FF"
}

# one corner per session
# with two corners loaded the timer mixes their clock arrivals
source flow/quad/kit.tcl
foreach flavour {R L SL} {
    if {[get_lib_cells -quiet */SDFHx1_ASAP7_75t_$flavour] eq ""} {
        error "clock report: no $flavour cells at corner $corner"
    }
}
if {[info exists ::env(PIPE_LIB)]} {
    read_liberty $::env(PIPE_LIB)
}

read_db $::env(ODB)

# constraints and parasitics
# the SDC goes first, since a load set after the SPEF is timed wrongly until
# the SPEF is read again
set ::clock_tree_built 1
tee -variable messages -quiet [list read_sdc $::env(SDC)]
puts $messages
foreach line [split $messages "\n"] {
    if {[regexp -nocase {not found|matched nothing|matches nothing} $line]} {
        error "clock report: constraint names nothing: $line"
    }
}
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# drivers with no load, such as the tree's dummy loads, have no parasitics
# and are left out
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? [get_nets -quiet $name] : [$driver net]}]
    if {$net eq "" || $net eq "NULL"} continue
    set net [sta::sta_to_db_net $net]
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
        lappend unannotated $name
    }
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || [llength $unannotated]} {
    error "clock report: the SPEF leaves [llength $unannotated] loaded nets unannotated, for example [lrange $unannotated 0 2]"
}

# every flop that the flow allows samples on the rising edge, so the rising
# arrival at its clock pin is its latency, taken midway between the early
# and the late derate
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "clock report: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# the SRAMs and, at the top, the partitions' timing models count as
# registers too, and are reported apart
proc on_macro {pin} {
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# port registers
# those at the end of a path from a data input, and those that start a
# path to an output
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {![on_macro $pin]} {
        dict set register_pins [get_full_name [$pin instance]] [get_full_name $pin]
    }
}
set port_pins {}
set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
              -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
    set instance [get_full_name [[$end pin] instance]]
    if {[dict exists $register_pins $instance]} {
        dict set port_pins [dict get $register_pins $instance] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name $pin]
    if {[dict exists $register_pins [get_full_name [$pin instance]]]} {
        dict set port_pins $name 1
    }
}

proc row {clock group values reference} {
    if {[llength $values] == 0} {
        error "clock report: no $group pins on $clock"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$reference eq ""} {
        set reference $mean
    }
    set spread 0.0
    set offset 0.0
    foreach value $values {
        set spread [expr {max($spread, abs($value - $mean))}]
        set offset [expr {max($offset, abs($value - $reference))}]
    }
    puts [format "%-8s %-15s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
              $clock $group [llength $values] $low $high $mean [expr {$high - $low}] $spread $offset]
    return $mean
}

# latency table
puts ""
puts "clock latency at $::env(CORNER), [file tail $::env(ODB)] with [file tail $::env(SPEF)], in ps"
puts "spread is the largest distance from the group's own mean, offset from the mean of all registers"
puts [format "%-8s %-15s %6s %8s %8s %8s %8s %8s %8s" clock group pins min max mean skew spread offset]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set ports {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[on_macro $pin]} {
            lappend macros [latency $pin]
        } else {
            set value [latency $pin]
            lappend registers $value
            if {[dict exists $port_pins [get_full_name $pin]]} {
                lappend ports $value
            }
        }
    }

    set mean [row $name registers $registers ""]
    row $name "port registers" $ports $mean
    if {[llength $macros]} {
        row $name "macro pins" $macros $mean
    }
}
