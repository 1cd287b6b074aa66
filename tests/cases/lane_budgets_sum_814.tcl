# Lane port budgets with the fork path one picosecond over the limit

# se
set_input_delay {*}$outside -max 583 [get_ports {se_valid se_data[*]}]
set_input_delay {*}$outside -min -30 [get_ports {se_valid se_data[*]}]

# se_ready
set_output_delay {*}$outside -max 628 [get_ports {se_ready}]
set_output_delay {*}$outside -min -30 [get_ports {se_ready}]

# rate
set_output_delay {*}$outside -max 708 [get_ports {rate_valid rate_value[*]}]
set_output_delay {*}$outside -min -30 [get_ports {rate_valid rate_value[*]}]

# fork
set_input_delay {*}$outside -max 502 [get_ports {fork_valid fork_addr[*] fork_data[*]}]
set_input_delay {*}$outside -min -10 [get_ports {fork_valid fork_addr[*] fork_data[*]}]

# commit_request
set_input_delay {*}$outside -max 588 [get_ports {commit_valid commit_addr[*]}]
set_input_delay {*}$outside -min -10 [get_ports {commit_valid commit_addr[*]}]

# commit_data
set_output_delay {*}$outside -max 638 [get_ports {commit_data[*]}]
set_output_delay {*}$outside -min -10 [get_ports {commit_data[*]}]

# cmd_done
set_input_delay {*}$outside -max 633 [get_ports {cmd_done}]
set_input_delay {*}$outside -min -10 [get_ports {cmd_done}]

# lane_idle
set_output_delay {*}$outside -max 743 [get_ports {lane_idle}]
set_output_delay {*}$outside -min -10 [get_ports {lane_idle}]

# bin_costed
set_output_delay {*}$outside -max 728 [get_ports {bin_costed}]
set_output_delay {*}$outside -min -10 [get_ports {bin_costed}]

# nbr_req
set_output_delay {*}$outside -max 583 [get_ports {nbr_req_valid nbr_req_data[*]}]
set_output_delay {*}$outside -min -10 [get_ports {nbr_req_valid nbr_req_data[*]}]

# nbr_req_ready
set_input_delay {*}$outside -max 663 [get_ports {nbr_req_ready}]
set_input_delay {*}$outside -min -10 [get_ports {nbr_req_ready}]

# nbr_rsp
set_input_delay {*}$outside -max 588 [get_ports {nbr_rsp_valid nbr_rsp_data[*]}]
set_input_delay {*}$outside -min -10 [get_ports {nbr_rsp_valid nbr_rsp_data[*]}]

# cu_record
set_output_delay {*}$outside -max 573 [get_ports {cu_record[*]}]
set_output_delay {*}$outside -min -10 [get_ports {cu_record[*]}]

# rst_n
set_input_delay {*}$outside -max 513 [get_ports {rst_n}]
set_input_delay {*}$outside -min -10 [get_ports {rst_n}]

# scan_input
set_input_delay {*}$outside -max 553 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min -10 [get_ports {scan_en scan_in[*]}]

# scan_output
set_output_delay {*}$outside -max 663 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -10 [get_ports {scan_out[*]}]
