# Period of the 156.25 MHz grade

set core_period 6.4
