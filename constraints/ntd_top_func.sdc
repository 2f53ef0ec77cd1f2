set clock_period 709.0
set scan_enable 0
set request_delay 284.0
set result_delay 355.0
set scan_delay [expr {0.4 * $clock_period}]

source [file join [file dirname [info script]] ntd_top.sdc]
