# CORE PERIOD
set core_period 666.7
