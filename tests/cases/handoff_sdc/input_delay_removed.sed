/-max .*get_ports {port_id\[0\]}/d
