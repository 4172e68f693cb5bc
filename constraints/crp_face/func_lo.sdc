set camera pclk_lo
set pixel_max 2560
source [file join [file dirname [info script]] functional.sdc]
