# Sanaga-OAM 125 MHz grade, functional mode

set core_period 8.0
set core_bound 8.0
source [file join [file dirname [info script]] sanaga_oam.func.sdc]
