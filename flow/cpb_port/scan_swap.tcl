# Each DFFHQN becomes the SDFH of the same drive and threshold, under the same name, so that the
# netlist still pairs with the RTL. SE goes to scan_en now; SI is stitched after placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops: $swapped"
