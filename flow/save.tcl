write_db $build/$::env(STAGE).odb
write_def $build/$::env(STAGE).def
