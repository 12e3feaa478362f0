source [file join [file dirname [info script]] .. func.sdc]
source [file join [file dirname [info script]] budgets.tcl]
