source [file join [file dirname [info script]] base_grade.sdc]
source [file join [file dirname [info script]] modes flow.sdc]
