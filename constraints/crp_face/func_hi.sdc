set camera pclk_hi
set pixel_max 1280
source [file join [file dirname [info script]] functional.sdc]
