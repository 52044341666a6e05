read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]

# the first spare flop clocked from the leaf net of a scan flop of the design
set spare [$block findInst spare_g01_sdfh_1]
if {$spare eq "NULL"} {
  error "no spare flop spare_g01_sdfh_1"
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    break
  }
}
$spare setDoNotTouch 0
[[$spare findITerm CLK] getNet] setDoNotTouch 0
set clock_pin [$spare findITerm CLK]
$clock_pin disconnect
$clock_pin connect $leaf
puts "scan-chains: spare_g01_sdfh_1 clocked from [$leaf getName]"
write_db $::env(FAULT_DB_OUT)
