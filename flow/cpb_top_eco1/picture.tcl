set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(PICTURE_VIEWS)/cpb_port.lef
read_def $::env(PICTURE_DEF)

# The session has no selection to highlight, so the picture keeps the partitions, the macros and the
# change's cells alone, and every other cell is taken out of it.
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] || [string match {u_regs.cfg_rejected_q*} $name]} {
    incr changed
  } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
    odb::dbInst_destroy $inst
  }
}
if {$changed == 0} {
  error "no cell of the change in $::env(PICTURE_DEF)"
}
save_image -width 800 -area $::env(PICTURE_AREA) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE)
