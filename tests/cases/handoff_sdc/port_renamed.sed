s/get_ports {port_id\[0\]}/get_ports {port_id_0}/g
