source [file join [file dirname [info script]] .. func_hi.sdc]
source [file join [file dirname [info script]] functional.sdc]
