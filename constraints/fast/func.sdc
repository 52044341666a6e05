# functional mode: the test controller holds test_mode, scan_en and the scan inputs low
set_case_analysis 0 [get_ports test_mode]
# scan inputs feed only the first scan input of each chain, unused while scan_en is low
set_case_analysis 0 [get_ports scan_in*]
# scan_en low: the scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] flow.sdc]
