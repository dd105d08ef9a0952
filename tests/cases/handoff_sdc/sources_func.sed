1i source constraints/idx_port.func.sdc
