set clock_period 10000.0
set scan_enable 1
set request_delay [expr {0.4 * $clock_period}]
set result_delay [expr {0.4 * $clock_period}]
set scan_delay [expr {0.4 * $clock_period}]

source [file join [file dirname [info script]] ntd_top.sdc]
