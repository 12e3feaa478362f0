source [file join [file dirname [info script]] .. capture.sdc]
source [file join [file dirname [info script]] budgets.tcl]
