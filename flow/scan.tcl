proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable_net
        incr count
    }
    return $count
}

# Order one strip of flops as a U: up its west half and down its east half,
# each half in rows of row_height that alternate direction. A chain then
# starts and ends at the spine side.
proc order_strip {flops row_height} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set ordered {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
        set rows {}
        foreach flop $part {
            dict lappend rows [expr {int([lindex $flop 2] / $row_height)}] $flop
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction < 0} {
            set keys [lreverse $keys]
        }
        set forward 1
        foreach key $keys {
            set row [lsort -real -index 1 [dict get $rows $key]]
            if {!$forward} {
                set row [lreverse $row]
            }
            lappend ordered {*}$row
            set forward [expr {!$forward}]
        }
    }
    return $ordered
}

# scan flops with their centres in um, optionally only those of one clock
# port, found by following each clock pin back through gates and buffers
proc scan_flops {{clock_port ""}} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {$clock_port ne "" && [clock_source [$inst findITerm CLK]] ne $clock_port} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    }
    return [lsort -real -index 1 $flops]
}

proc clock_source {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Split the flops into chains of equal length by x and stitch each from its
# scan_in bit to its scan_out bit, starting at the first bit given.
proc stitch_scan_chains {chain_count in_bus out_bus buffer_master {flops ""} {first_bit 0}} {
    if {$flops eq ""} {
        set flops [scan_flops]
    }
    set total [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        lappend lengths [stitch_chain [lrange $flops $first $last] [expr {$first_bit + $chain}] \
                             $in_bus $out_bus $buffer_master]
    }
    return $lengths
}

proc stitch_chain {flops bit in_bus out_bus buffer_master} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set order [order_strip $flops 5.4]

    # A chain must not end on the first stage of a synchronizer, since
    # scan_out would then carry an unsynchronized signal.
    for {set turn 0} {$turn < [llength $order]} {incr turn} {
        if {![regexp {(^|\.)stage1\$} [[lindex $order end 0] getName]]} {
            break
        }
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    # scan in
    set previous [[$block findBTerm "$in_bus\[$bit\]"] getNet]
    foreach entry $order {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
    }

    # scan out replaces the tie that the rtl leaves on the port
    set port_net [[$block findBTerm "$out_bus\[$bit\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_if_unloaded $driver
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set location [[lindex $order end 0] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    return [llength $order]
}

# Remove a tie or buffer whose outputs no longer drive anything, and then
# the tie that fed it.
proc remove_if_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
                return
            }
        }
    }
    set feeders {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend feeders [$other getInst]
                }
            }
        }
    }
    odb::dbInst_destroy $inst
    foreach feeder $feeders {
        remove_if_unloaded $feeder
    }
}
