# Planted faults for the levels' checks, one a run (PLANT_KIND)
#   vt:    every cell that has a super-low-Vt twin takes it, which breaks the SLVT share
#   area:  a copy of every cell is added, which doubles the cell area
#   chain: the first flop of chain 0 loses its scan input

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(PLANT_KIND) {
  vt {
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[$inst isDoNotTouch]} {
        continue
      }
      if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin] && [$db findMaster $twin] ne "NULL"} {
        $inst swapMaster [$db findMaster $twin]
        incr swapped
      }
    }
    puts "planted: $swapped cells swapped to SLVT"
  }
  area {
    set copies 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE"} {
        odb::dbInst_create $block [$inst getMaster] plant_copy_[incr copies]
      }
    }
    puts "planted: $copies cells copied"
  }
  chain {
    set nets [list [[$block findBTerm "scan_in\[0\]"] getNet]]
    set cut ""
    while {$cut eq "" && [llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set cut $iterm
        } elseif {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {$cut eq ""} {
      error "no flop behind scan_in\[0\]"
    }
    $cut disconnect
    puts "planted: [[$cut getInst] getName]/SI cut from scan_in\[0\]"
  }
  default {
    error "unknown PLANT_KIND $::env(PLANT_KIND)"
  }
}
write_db $::env(PLANT_DB)
