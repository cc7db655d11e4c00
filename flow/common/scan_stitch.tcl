# Scan chains by location
# The flops are cut into SCAN_CHAINS vertical strips of equal count, west to east. Each chain runs
# down the west half of its strip and back up the east half, so that it starts and ends at the
# north edge beside its scan ports. SDFHx has only QN, so every chain inverts at each flop.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. Its tie cell goes once the port is freed.
proc free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$driver getITerms]] <= 3} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  return $bterm
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]

  set previous [port_net $block scan_in\[$chain\]]
  foreach flop [concat $down $up] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [free_output $block scan_out\[$chain\]] connect $previous
  puts "scan chain $chain: [llength $strip] flops"
}
