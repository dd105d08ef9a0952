/-late 1\.1000 \[get_lib_cells/d
