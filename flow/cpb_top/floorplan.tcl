source flow/cpb_top/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Partitions and macros go where their pins meet the top's tracks (M4 and M5 every 0.048 um) and
# their rows meet the top's rows (0.27 um) and sites (0.054 um).
set grid_x 0.432
set grid_y 2.16
proc snap {value step {direction nearest}} {
  set steps [expr {$value / $step}]
  switch $direction {
    up {set steps [expr {ceil($steps - 1e-6)}]}
    down {set steps [expr {floor($steps + 1e-6)}]}
    default {set steps [expr {round($steps)}]}
  }
  format %.3f [expr {$steps * $step}]
}

# block sizes, from the partition's abstract and the macro's LEF
set port_master [$db findMaster $::env(PORT_MODULE)]
set port_width [ord::dbu_to_microns [$port_master getWidth]]
set port_height [ord::dbu_to_microns [$port_master getHeight]]
set sram_master [$db findMaster fakeregfile_128x64]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# one macro row for each bank of the buffers, bank 0 next to the partitions
set banks 1
foreach inst [$block getInsts] {
  if {[regexp {[./]g_bank\[(\d+)\][./]} [string map {\\ {}} [$inst getName]] -> bank]} {
    set banks [expr {max($banks, $bank + 1)}]
  }
}

# outline
# West to east: the column of top logic, the four partitions with channels between them, a margin.
# South to north: the second pass-through stage, the partitions, the bus channel, the macro row and
# the first pass-through stage. Channels are rounded down and strips up to the placement grid.
set column 24.0
set channel 12.0
set east_margin 6.0
set south_strip 6.0
set bus_channel 8.0
set north_strip 10.0
set port_x [snap $column $grid_x up]
set port_pitch [snap [expr {$port_width + $channel}] $grid_x down]
set port_y [snap $south_strip $grid_y up]
set sram_y [snap [expr {$port_y + $port_height + $bus_channel}] $grid_y up]
set die_width [snap [expr {$port_x + 3 * $port_pitch + $port_width + $east_margin}] 0.054 up]
set bank_pitch [snap $sram_height $grid_y up]
set rows_top [expr {$sram_y + ($banks - 1) * $bank_pitch + $sram_height}]
set die_height [snap [expr {$rows_top + $north_strip}] 0.27 up]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# partitions, all R0, west to east by index
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PORT_MODULE)} {
    continue
  }
  regexp {^u_port(\d)$} [$inst getName] -> index
  set x [expr {$port_x + $index * $port_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $port_y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
}

# Each partition's four macros stand above it as two facing pairs with their pins in a channel
# between them: bits 0 to 127 on the west, under the partition's pins for that half, and 128 to 255
# on the east. The group is centred on the partition and overhangs it a little.
# The macros' pins are M4 stubs 0.024 um wide at the edge, with the macro's supply rails 0.024 um
# behind them. A pin centred on an M5 track is reached by a via in the pin, which breaks the rails'
# spacing, so every pin is centred midway between two M5 tracks and reached by an M4 wire from the
# channel. Each macro moves by at most half a track for it.
# The pairs of a group stand apart by what keeps the channel between groups just under the
# channel width, since the partitions' pitch leaves more than that beside two pairs alone.
set pin_channel 10.0
set track_pitch 0.048
set pin_phase [expr {0.012 + $track_pitch / 2}]
set pin_box [[lindex [[$sram_master findMTerm wclk] getMPins] 0] getBBox]
set pin_centre [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pair_width [expr {2 * $sram_width + $pin_channel}]
set group_width [expr {$port_pitch - $channel + 0.2}]
set pair_pitch [expr {$group_width - $pair_width}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set bank_row 0
  regexp {^u_buffer(\d)[./](?:g_bank\[(\d)\][./])?u_sram(\d)[./]u_macro$} [string map {\\ {}} [$inst getName]] -> index bank_row bank
  if {$bank_row eq ""} {
    set bank_row 0
  }
  set group_x [expr {$port_x + $index * $port_pitch + ($port_width - $group_width) / 2}]
  set channel_x [expr {$group_x + ($bank / 2) * $pair_pitch + $sram_width + $pin_channel / 2}]
  if {$bank % 2 == 0} {
    set orientation MY
    set pin_x [expr {$channel_x - $pin_channel / 2 - $pin_centre}]
  } else {
    set orientation R0
    set pin_x [expr {$channel_x + $pin_channel / 2 + $pin_centre}]
  }
  set pin_x [expr {$pin_phase + round(($pin_x - $pin_phase) / $track_pitch) * $track_pitch}]
  set x [expr {$bank % 2 == 0 ? $pin_x - $sram_width + $pin_centre : $pin_x - $pin_centre}]
  set y [format %.3f [expr {$sram_y + $bank_row * $bank_pitch}]]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# well taps and row ends, with rows cut around the blocks
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

source flow/cpb_top/pins.tcl
source flow/cpb_top/grid.tcl
source flow/cpb_port/scan_swap.tcl

# fences
# The pass-through's first stage is fenced into the north strip and its second into the south strip,
# each register with the gates on its data pins. The rest of the top's logic (clock controller,
# register block and crossings) is fenced into the west column, so that the channels between the
# partitions keep their rows for the repeaters of the wires that cross them. Registers that meet a
# partition pin within the top's 300 ps share of a CK_ROOT cycle stay free to land by their
# partition: the reset fan-out and the CK_ROOT side of the configuration and status crossings.
set core [$block getCoreArea]
set north_edge [ord::microns_to_dbu [expr {$rows_top + 0.54}]]
set south_edge [ord::microns_to_dbu [expr {$port_y - 0.54}]]
set column_edge [ord::microns_to_dbu [expr {$port_x - 1.08}]]
set fences [list \
  north [list [$core xMin] $north_edge [$core xMax] [$core yMax]] {u_lt_pipe[./]north_q*} \
  south [list [$core xMin] [$core yMin] [$core xMax] $south_edge] {u_lt_pipe[./]south_q*} \
  free {} {u_clock_ctrl[./]rst_fanout_q* u_cfg_cdc[./]cfg_q* u_cfg_cdc[./]snap_hold_q* u_cfg_cdc[./]g_port*}]

proc data_gates {inst} {
  set gates {}
  foreach pin {D QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    foreach neighbour [[$iterm getNet] getITerms] {
      set gate [$neighbour getInst]
      if {[[$gate getMaster] getType] eq "CORE" && ![[$gate getMaster] isSequential]} {
        lappend gates $gate
      }
    }
  }
  return $gates
}

set placed {}
foreach {name box patterns} $fences {
  if {$box ne ""} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
  }
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {1 ni [lmap pattern $patterns {string match $pattern $inst_name}]} {
      continue
    }
    foreach member [concat [list $inst] [data_gates $inst]] {
      if {![dict exists $placed $member]} {
        dict set placed $member $name
        if {$box ne ""} {
          $region addInst $member
        }
        incr count
      }
    }
  }
  puts "$name: $count cells"
}

# The bank select reaches its 128 read-data muxes through inverters and buffers after the first. Left
# in the west fence, one of them pulled a mux 75 um away from its macro and partition (run
# top-d32lp-4), so a build that sets BANK_SELECT_CHAIN keeps the whole chain free with the muxes.
proc select_chain {inst} {
  set chain {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach sink [$net getITerms] {
      set gate [$sink getInst]
      set master [[$gate getMaster] getName]
      if {![$sink isInputSignal] || $gate in $chain || !([string match INV* $master] || [string match BUF* $master])} {
        continue
      }
      lappend chain $gate
      foreach pin [$gate getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $chain
}

# With two banks the top decodes the bank into the macros' enables and muxes their read data. Those
# gates, the bank-select registers and any clock gates of the banks stay free to land between the
# macros and their partition.
if {$banks > 1} {
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[string match {u_buffer*bank_q*} $inst_name]} {
      set members [concat [list $inst] [data_gates $inst]]
      if {[info exists ::env(BANK_SELECT_CHAIN)]} {
        lappend members {*}[select_chain $inst]
      }
    } elseif {[string match {u_buffer*_gate*} $inst_name]} {
      set members [list $inst]
    } elseif {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set members {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach neighbour [$net getITerms] {
          set gate [$neighbour getInst]
          if {[[$gate getMaster] getType] eq "CORE" && ![[$gate getMaster] isSequential]} {
            lappend members $gate
          }
        }
      }
    } else {
      continue
    }
    foreach member $members {
      if {![dict exists $placed $member]} {
        dict set placed $member free
        incr count
      }
    }
  }
  puts "bank logic: $count cells"
}

# A bank's clock gates stand in the gap between its two facing pairs, just below the north edge of
# its row, where the macros' clock pins lie, so that each gate's wires to its four macros are short
# and alike. They are held there through placement, each with the drive of a leaf for four macros.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_buffer(\d)[./]g_bank\[(\d)\][./]u_(wr|rd)_gate[./]} $inst_name -> index bank_row kind]} {
    continue
  }
  set centres {}
  set top 0
  foreach macro [$block getInsts] {
    if {[string match "u_buffer${index}?g_bank?${bank_row}??u_sram?.u_macro" [string map {\\ {}} [$macro getName]]]} {
      set box [$macro getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      set top [expr {max($top, [$box yMax])}]
    }
  }
  if {[llength $centres] != 4} {
    error "[$inst getName]: [llength $centres] macros found for its bank"
  }
  set x [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}]
  set y [expr {$top - [ord::microns_to_dbu [expr {$kind eq "wr" ? 2.7 : 4.32}]]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= $y && $y < [$row_box yMax] && [$row_box xMin] <= $x && $x < [$row_box xMax]} {
      set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
      $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
      $inst setDoNotTouch 1
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      puts "[$inst getName]: held at ([ord::dbu_to_microns $x], [ord::dbu_to_microns [$row_box yMin]])"
      break
    }
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "[$inst getName]: no row at the gap of its bank"
  }
}

set region [odb::dbRegion_create $block west]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $south_edge $column_edge $north_edge
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![dict exists $placed $inst]} {
    $region addInst $inst
    incr count
  }
}
puts "west: $count cells"

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
