set clock_period 10000.0
set scan_enable 1

source [file join [file dirname [info script]] ntd_tile.sdc]
