# Stage database as DEF

set stage $::env(STAGE)
puts "def: writing $stage.def"
read_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
