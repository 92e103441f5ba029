# Before global routing

# Repair slew against ROUTE_SLEW_MARGIN percent below the limit after the global route. The sign-off's
# extraction read the final revision's record nets to lanes 4 and 5 at 0.767 ns against the 0.75 ns limit
# where the router's own read them under it.
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)

source [file join [file dirname [info script]] channel_count.tcl]
