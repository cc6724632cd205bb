source flow/pipe/setup.tcl

# SDC of the mode under check, from make
set sdc_file $::env(SDC)
# the checkpoint under check, normally the stage's own
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "$build/4_1_global_place.odb"}]
read_db $checkpoint
load_settings

tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
if {[string trim $report] ne ""} {
    puts $report
    error "check_setup reports problems in $sdc_file"
}
puts "$sdc_file: names and endpoints pass"
