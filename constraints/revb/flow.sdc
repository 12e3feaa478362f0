source [file join [file dirname [info script]] .. flow.sdc]
source [file join [file dirname [info script]] budgets.tcl]
