source [file join [file dirname [info script]] fast_grade.sdc]
source [file join [file dirname [info script]] modes shift.sdc]
