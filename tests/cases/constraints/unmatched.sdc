source constraints/pbl_stream.func.sdc
set_false_path -from [get_ports no_such_port]
