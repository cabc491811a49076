# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# vertex stream from the builder front end
set vertex_inputs [get_ports {vtx_valid vtx_data[*]}]
set_input_delay {*}$core_edge -max $vertex_budget $vertex_inputs
set_input_delay {*}$core_edge -min 0 $vertex_inputs
set_output_delay {*}$core_edge -max $vertex_budget [get_ports vtx_ready]
set_output_delay {*}$core_edge -min 0 [get_ports vtx_ready]

# triangle stream from the builder front end
set triangle_inputs [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$core_edge -max $triangle_budget $triangle_inputs
set_input_delay {*}$core_edge -min 0 $triangle_inputs
set_output_delay {*}$core_edge -max $triangle_budget [get_ports tri_ready]
set_output_delay {*}$core_edge -min 0 [get_ports tri_ready]

# result stream to the node writer
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -max $result_budget $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs
set_input_delay {*}$core_edge -max $result_budget [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
