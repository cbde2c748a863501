read_db build/gme_tile/5_place.odb
write_abstract_lef -bloat_occupied_layers build/gme_tile/views/gme_tile.lef
