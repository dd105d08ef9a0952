name,figure,value
idx_port,cell_area_um2,3697.27
idx_port,core_area_um2,7578.06
idx_port,die_area_um2,7965
idx_port,synth_cells,22659
