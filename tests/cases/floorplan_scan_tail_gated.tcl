# Top whose chain 0 ends on a flip-flop behind a clock gate: the last flip-flop's clock pin moved to the output
# of the first left-column row gate of the neighbor store

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_out\[0\]"] getNet]
set tail ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set tail [$iterm getInst]
  }
}
if {$tail eq "" || ![string match SDFH* [[$tail getMaster] getName]]} {
  error "scan_out\[0\] is not driven by a scan flip-flop"
}
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_nbr_store.* [$inst getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "no clock gate of the neighbor store"
}
set clock [$tail findITerm CLK]
$clock disconnect
$clock connect [[$gate findITerm GCLK] getNet]
puts "moved chain 0's last flip-flop [$tail getName] behind [$gate getName]"
write_db $::env(CASE_OUTPUT)
