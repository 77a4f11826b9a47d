# The top's four chains (32 to 35) each take a horizontal band with a quarter of its flops, from the
# south strip up to the north strip. A chain leaves its scan_in pin on the west edge, runs east
# through the lower half of its band and comes back west through the upper half to its scan_out pin.
set block [ord::get_db_block]

# the CK_ROOT clock net, on the output of the mux that takes the ck_root pin
foreach iterm [[$block findNet ck_root] getITerms] {
  if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
    set root_mux [$iterm getInst]
  }
}
foreach iterm [$root_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_clock [$iterm getNet]
  }
}

# registers behind a clock gate of single registers, which takes the root clock, are CK_ROOT
# registers too; the divider's gates are not
set root_nets [list $root_clock]
foreach iterm [$root_clock getITerms] {
  set gate [$iterm getInst]
  if {[string match ICG* [[$gate getMaster] getName]] && ![string match u_clock_ctrl* [$gate getName]]} {
    lappend root_nets [[$gate findITerm GCLK] getNet]
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

for {set band 0} {$band < 4} {incr band} {
  set chain [expr {32 + $band}]
  set members [lrange $flops [expr {$band * $count / 4}] [expr {($band + 1) * $count / 4 - 1}]]
  set middle [expr {[llength $members] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $members 0 [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $members $middle end]]]
  set order [lmap entry $order {lindex $entry 0}]

  # The last flop drives scan_out, which the functional mode times against CK_ROOT, so it is the
  # CK_ROOT register nearest the end. It is never the first stage of a synchronizer, whose output
  # must feed its second stage alone, nor a divider register, whose output the constraints make a
  # clock once the tree is built.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $order $index]
    set name [$flop getName]
    if {[[$flop findITerm CLK] getNet] in $root_nets && ![string match *sync_stage1_q* $name]
        && ![string match u_clock_ctrl?div* $name]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain has no CK_ROOT register to end on"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # At a CK_ROOT period of 0.8 ns the first flop is a CK_ROOT register as well. scan_in is timed
  # against CK_ROOT in functional mode, and an HCLK register there turns it into a crossing whose
  # bound of one period must hold the input's budget and the hold cells that shift mode adds.
  if {[info exists ::env(SCAN_FIRST_ROOT)] && $::env(SCAN_FIRST_ROOT)} {
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
      set flop [lindex $order $index]
      if {[[$flop findITerm CLK] getNet] in $root_nets && ![string match u_clock_ctrl?div* [$flop getName]]} {
        break
      }
    }
    if {$index == [llength $order] - 1} {
      error "chain $chain has no CK_ROOT register to start on"
    }
    set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
  }

  # scan_in to the first SI, each QN to the next SI
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set output [$flop findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $source
    }
  }

  # The last QN takes over scan_out from the tie cell that held it low.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach pin [$tied getITerms] {
      set tie [$pin getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $source
  puts "chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
