# CORE PERIOD
set core_period 709.2
