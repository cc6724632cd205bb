source flow/pipe/corners.tcl

read_db $build/6_eco_route.odb
load_settings
reload_constraints
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# fill
# one filler pair for each flavour, since the placer fills a gap with the
# flavour (implant) of its neighbours
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# database, DEF and netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

# parasitics for each corner
# The kit has one set of extraction rules, so the two files hold the same
# extraction under each corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss ff} {
    write_spef $build/6_final_$corner.spef
    read_spef -corner $corner $build/6_final_$corner.spef
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 1 > $reports/6_final_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# KLayout technology with the LEFs of this run
# The platform's .lyt names its LEFs relative to the DEF, which would drop
# the vias of a DEF streamed from build/, so a copy with full paths is used.
set handle [open $platform/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_128x64.lef
set entries ""
foreach lef $lefs {
    append entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology
regsub {<base-path>[^<]*</base-path>} $technology "<base-path>[file normalize $platform/KLayout]</base-path>" technology
set handle [open $build/asap7.lyt w]
puts -nonewline $handle $technology
close $handle
