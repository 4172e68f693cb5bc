source [file join [file dirname [info script]] .. func_lo.sdc]
source [file join [file dirname [info script]] functional.sdc]
