source [file join [file dirname [info script]] load.tcl]

write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT).lef
