set_thread_count 8
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set build build/pipe
set design telemetry_pipe
set sdc_file constraints/telemetry_pipe.sdc

# slow corner for setup and hold, fast corner for hold
# The macros have a typical view only, so both corners take it.
define_corners ss ff
set lib_dir $platform/lib/NLDM
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                         OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                         SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$lib
        }
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}

proc read_constraints {file} {
    tee -variable messages -quiet [list read_sdc $file]
    puts $messages
    foreach line [split $messages "\n"] {
        if {[regexp -nocase {not found|matched nothing|matches nothing} $line]} {
            error "constraint names nothing: $line"
        }
    }
}

proc load_settings {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DFFASRHQN* DHL* DLL* ICG*}
    read_constraints $::sdc_file
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M6 -clock M4-M6
}

# The port budgets count from the mean clock arrival, which moves with the
# tree, so the SDC is read again once the clock is propagated.
proc reload_constraints {} {
    set ::clock_tree_built 1
    read_constraints $::sdc_file
}
