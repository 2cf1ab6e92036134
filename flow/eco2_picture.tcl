foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
gui::show "source [file join [file dirname [file normalize [info script]]] eco2_shot.tcl]" false
