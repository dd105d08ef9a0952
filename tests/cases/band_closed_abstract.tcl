# The partition's bloated abstract as written, before the band is opened
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(CLOSED_LEF)
