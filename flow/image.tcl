read_db $::env(BUILD_DIR)/3_place.odb
write_def $::env(IMAGE_DEF)
