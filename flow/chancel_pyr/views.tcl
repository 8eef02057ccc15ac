source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib views.tcl]
