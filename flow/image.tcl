set stage_dir $::env(STAGE_DIR)
set stage [file tail $stage_dir]

read_db $stage_dir/$stage.odb
write_def $stage_dir/$stage.def
