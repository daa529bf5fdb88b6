# DEF of a saved stage, for the open tools that cannot read the database

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $flow_dir/$::env(DEF_STAGE)/$design.odb
write_def $flow_dir/$::env(DEF_STAGE)/$design.def
