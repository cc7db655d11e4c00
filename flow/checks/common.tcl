# Shared by the levels' checks: database, results and the scan chains

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set stage [file rootname [file tail $::env(CHECK_DB)]]
set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc finish_checks {} {
  puts "$::passed passed, $::failed failed"
  if {$::failed} {
    exit 1
  }
}

# Loads of a scan net through buffers and inverters: flops by their SI pin, scan-out ports and the
# scan inputs of hardened blocks
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [plain_name $bterm]]} {
        lappend found [list port [plain_name $bterm]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getName] eq "txeq_tile" && [string match scan_in* $pin]} {
        lappend found [list tile "[plain_name $inst]/$pin"]
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Each chain from its scan_in port to the scan_out port of the same number, every scan flop on one
proc check_chains {block} {
  set chained 0
  set chain_errors {}
  set lengths {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set end ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend chain_errors "chain $chain forks or stops after $length flops"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind ne "flop"} {
        set end $object
        break
      }
      incr length
      set net [[$object findITerm QN] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
      lappend chain_errors "chain $chain ends on $end"
    }
    lappend lengths $length
    incr chained $length
  }
  set flops [llength [lsearch -all [lmap inst [$block getInsts] {string match SDFH* [[$inst getMaster] getName]}] 1]]
  result scan_chains [expr {[llength $chain_errors] == 0 && $chained == $flops && [tcl::mathfunc::max {*}$lengths] <= 400}] \
    "lengths $lengths, $chained of $flops flops on chains (400 a chain at most) [lrange $chain_errors 0 4]"
}
