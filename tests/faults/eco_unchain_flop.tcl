# ============================================================================
# eco_unchain_flop.tcl : deliberate test bug, a new arbiter flop out of scan
# ============================================================================

# Usage: ODB=<database> OUT=<bad copy> openroad -exit eco_unchain_flop.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set flop  [$block findInst {u_arbiter.merge_forced$_DFF_P_}]

# The chain's next pin on the flop's output joins the flop's scan input,
# and the flop keeps no scan input of its own.
set input [[$flop findITerm SI] getNet]
foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "SI" || ([$iterm isInputSignal] && [regexp {^(BUF|HB)} $master])} {
    $iterm disconnect
    $iterm connect $input
    break
  }
}
[$flop findITerm SI] disconnect
puts "[$flop getName] taken out of its chain"
write_db $::env(OUT)
