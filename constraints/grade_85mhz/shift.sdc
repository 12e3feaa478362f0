# 85 MHZ GRADE, SHIFT MODE
# Shift keeps revision A's 40 ns period and its budgets of a quarter period on every port.
source [file join [file dirname [info script]] .. shift.sdc]
