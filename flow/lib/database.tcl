# Stage databases

# Every stage leaves a database and a DEF, so that a later stage, the sign-off
# early check and other tools can start from it.
proc save_stage {stage} {
    write_db $::db_dir/$stage.odb
    write_def $::db_dir/$stage.def
}

proc load_stage {stage} {
    set path $::db_dir/$stage.odb
    if {![file exists $path]} {
        error "stage database $path is missing"
    }
    read_db $path
}
