# Scan shift: the functional constraints with every clock at 10 ns and
# scan_en and test_mode held high.
set ::sdc_mode shift
source constraints/idx_port.func.sdc
