# Incremental detailed route of the nets whose wires were taken up, for the
# ECO route stage (eco_route.tcl).
#
# A worker of the router that holds part of a packet stub but none of its
# access points stops the router with DRT-1231, also on a packet net that
# the ECO left alone (out_data[265] in run pipe-22; out_data[473], [501]
# and [411] in turn in a trial on run pipe-28's route in a session of its
# own). That net's wire is taken up and the router starts again, as often as
# it stops so, up to 6 times.
proc route_again {drc_file args} {
    set block [ord::get_db_block]
    set taken_up {}
    # the error names only its number, so the pin is read from the router's
    # own report of it
    set route_text ""
    set stops 0
    while {[catch {tee -quiet -variable route_text \
                       [concat [list detailed_route -verbose 1 -output_drc $drc_file] $args]} message]} {
        puts $route_text
        set port ""
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin PIN/(\S+) does not have access point} $route_text] {
            set port $pin
        }
        puts "router stopped: $message on $port"
        if {$port eq "" || [incr stops] > 6} {
            error $message
        }
        set net [[$block findBTerm $port] getNet]
        if {[lsearch -exact $taken_up [$net getName]] >= 0 || [$net getWire] eq "NULL"} {
            error $message
        }

        # The stops come in runs along one edge (out_data[265], [280], [282],
        # [284] and [287] in turn in run pipe-22), on the stubs whose ends lie
        # by one boundary of the router's workers, so every packet net whose
        # stub ends within 3 um of this one is taken up with it.
        set stub [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
        set west [expr {[$stub xMin] == 0}]
        set end [expr {$west ? [$stub xMax] : [$stub xMin]}]
        set count 0
        foreach bterm [$block getBTerms] {
            if {![string match [expr {$west ? "in_*" : "out_*"}] [$bterm getName]]} continue
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set other_end [expr {$west ? [$box xMax] : [$box xMin]}]
            if {abs($other_end - $end) > 3000} continue
            set other [$bterm getNet]
            if {[$other getWire] ne "NULL"} {
                odb::dbWire_destroy [$other getWire]
                lappend taken_up [$other getName]
                incr count
            }
        }
        puts "DRT-1231 on $port: $count packet nets ending within 3 um taken up, the router starts again"
    }
    puts $route_text
    puts "packet nets taken up for DRT-1231: [llength $taken_up] ([join $taken_up {, }])"
    return $taken_up
}
