# Signal pins of the four banks in one direction (INPUT or OUTPUT) that carry a net, bank by bank
# in the database's order.
proc bank_pins {block direction} {
  set pins {}
  foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "corr_bank"} {
      continue
    }
    foreach iterm [$bank getITerms] {
      if {[$iterm getIoType] eq $direction && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# The other pins on a pin's net. A bank output's are its clamps.
proc net_loads {iterm} {
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {$load ne $iterm} {
      lappend loads $load
    }
  }
  return $loads
}
