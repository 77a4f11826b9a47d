# Eight chains of equal length, each over a horizontal band that holds an eighth of the flops. A chain
# starts at its scan_in pin on the east edge, runs west through the lower half of its band and comes
# back east through the upper half to its scan_out pin.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  set band [lrange $flops $first $last]
  set middle [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$middle - 1}]]] \
    [lsort -integer -index 1 [lrange $band $middle end]]]
  set order [lmap entry $order {lindex $entry 0}]

  # A chain may not end on the first stage of a synchronizer, whose output must feed its second stage alone.
  if {[string match *sync_stage1_q* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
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
