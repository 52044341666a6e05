# functional mode: the test controller holds test_mode and scan_en low
set_case_analysis 0 [get_ports test_mode]
# scan_en low: the scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] flow.sdc]
