# Input port buffers kept as placed
# Hold repair took the symbol ports' own buffers for delay cells and swapped them for HB1, which
# then drove the wire to F1 with a slew near 400 ps at SS. Kept as they are, the buffers drive the
# wire, and the hold cells go behind them.

set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match input* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr kept
    }
  }
}
puts "input port buffers kept: $kept"
