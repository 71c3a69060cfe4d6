# ============================================================================
# eco_join_chains.tcl : deliberate test bug, two scan chains joined
# ============================================================================

# Usage: ODB=<database> OUT=<bad copy> openroad -exit eco_join_chains.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

# The last flop of the chain of scan_in[0] feeds the first flop of the
# chain of scan_in[1], whose port is left without a load.
proc first_si {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return [first_si [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  error "no SI behind [$net getName]"
}
set out_net [[$block findBTerm {scan_out[0]}] getNet]
set driver ""
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
while {![string match SDF* [[$driver getMaster] getName]]} {
  set net [[$driver findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
}
set first [first_si [[$block findBTerm {scan_in[1]}] getNet]]
$first disconnect
$first connect [[$driver findITerm QN] getNet]
puts "chain of scan_in\[1\] joined after [$driver getName]"
write_db $::env(OUT)
