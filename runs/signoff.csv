name,figure,value
idx_port,cell_area_um2,3697.27
idx_port,core_area_um2,7578.06
idx_port,die_area_um2,7965
idx_port,hold_slack_ns,-0.000525
idx_port,period_ns,1
idx_port,power_mw,33.7673
idx_port,setup_slack_ns,0.013624
idx_port,synth_cells,22659
idx_port,wire_length_um,125178
