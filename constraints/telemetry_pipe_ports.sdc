# port groups
set packet_in [get_ports {in_valid in_sop in_eop in_data[*] in_len[*] in_queue[*] in_qdepth[*] in_port[*] in_ts[*]}]
set packet_in_ready [get_ports in_ready]
set packet_out [get_ports {out_valid out_sop out_eop out_data[*] out_bytes[*]}]
set packet_out_ready [get_ports out_ready]
set spine_in [get_ports {rst_n pipe_id[*] rpt_ready cfg_req_* time_ns[*] time_valid scan_in[*]}]
set spine_out [get_ports {rpt_valid rpt_data[*] cfg_rsp_* scan_out[*]}]

# drivers and loads
# Packet pins are driven from the top's port buffers over about 100 um of
# M7, spine pins from spine registers a short way off, and clk from the last
# buffer of the top's H-tree. The timing views are written without drivers,
# since write_timing_model would count them into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $packet_in $packet_out_ready]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $spine_in
set_load 15 [concat $packet_out $packet_in_ready]
set_load 8 $spine_out

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# packet in, from the traffic manager
# The top's port buffer and M7 wire bring the data in up to about 15 ps
# ahead of the mean register clock at FF, so the minimum budget is -15.
set_input_delay {*}$outside -max 520 $packet_in
set_input_delay {*}$outside -min -15 $packet_in
set_output_delay {*}$outside -max 520 $packet_in_ready
set_output_delay {*}$outside -min 0 $packet_in_ready

# packet out, toward the MAC
set_output_delay {*}$outside -max 475 $packet_out
set_output_delay {*}$outside -min 0 $packet_out
set_input_delay {*}$outside -max 475 $packet_out_ready
set_input_delay {*}$outside -min 0 $packet_out_ready

# spine: reports, configuration, time, reset, identity and scan
set_input_delay {*}$outside -max 200 $spine_in
set_input_delay {*}$outside -min 0 $spine_in
set_output_delay {*}$outside -max 200 $spine_out
set_output_delay {*}$outside -min 0 $spine_out
