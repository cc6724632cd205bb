source [file dirname [info script]]/kit.tcl
set_thread_count 4

read_db $::env(IN)
set out [file rootname $::env(OUT)]

# fill
# one filler pair for each flavour, since the placer fills a gap with the
# flavour (implant) of its neighbours
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Verilog gives nets and instances one namespace, so a net named like an
# instance would make the netlist unreadable; the tree stage names its nets
# apart, and this stops the stage if one is not.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] has the name of an instance"
  }
}

# database, DEF and netlist
write_db $::env(OUT)
write_def $out.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out.v

# parasitics, one extraction under each corner's name
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef ${out}_$corner.spef
}

# KLayout technology with the LEFs of this run
# the platform's .lyt names its LEFs relative to the DEF, which would drop the
# vias of a DEF streamed from build/, so a copy with full paths is used
set handle [open $kit/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $::env(PIPE_LEF)
set entries ""
foreach lef $lefs {
  append entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology
regsub {<base-path>[^<]*</base-path>} $technology "<base-path>[file normalize $kit/KLayout]</base-path>" technology
set handle [open [file dirname $::env(OUT)]/asap7.lyt w]
puts -nonewline $handle $technology
close $handle
