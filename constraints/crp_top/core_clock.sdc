# CORE PERIOD
# The speed grade sets the core period in ps, here 666.7 for the 1.5 GHz part. Every bound derived from it follows.
# A timing run for another grade names that grade's period in CORE_PERIOD_PS.
set core_period 666.7
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
    set core_period $::env(CORE_PERIOD_PS)
}
