# Sanaga-OAM 125 MHz grade, scan shift mode

set core_bound 8.0
source [file join [file dirname [info script]] sanaga_oam.shift.sdc]
