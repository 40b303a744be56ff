# Tile DEF for pictures

read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(TILE_VIEW)
