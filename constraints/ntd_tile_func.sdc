set clock_period 709.0
set scan_enable 0

source [file join [file dirname [info script]] ntd_tile.sdc]
