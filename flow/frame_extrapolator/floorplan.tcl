# frame_extrapolator floorplan: two tile rows around the band, SRAMs at the east end
source flow/frame_extrapolator/settings.tcl
source flow/libraries.tcl
set build $::env(FX_BUILD)/frame_extrapolator

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_macros {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(FX_BUILD)/lane_tile/lane_tile.lef
read_verilog $build/synth.v
link_design frame_extrapolator

# Weak kit drives stay out of repair, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

source flow/scan_swap.tcl

# Outline
# The outline is fixed at RTL freeze (die_size in the settings). It was
# derived from the cells, SRAMs and tile outlines of the frozen RTL at the
# starting utilization and aspect ratio, rounded to 0.432 um, a common
# multiple of the site and the M3 and M5 pitches, and to two rows in y.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lassign $die_size die_width die_height
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: used %.1f um2, die %.3f x %.3f um, utilization %.1f%%" $used_area $die_width $die_height \
  [expr {100.0 * $used_area / ($die_width - 2 * $core_margin) / ($die_height - 2 * $core_margin)}]]

proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Tiles
# A tile's lane is read from the tie cells on its lane_index pins. Column c
# holds lane 2c in the north row (R0) and lane 2c+1 in the south row (MX),
# so both rows turn their pin edge to the band.
lassign [size_of lane_tile] tile_width tile_height
foreach tile [macros_of lane_tile] {
  set lane 0
  foreach iterm [$tile getITerms] {
    if {[regexp {^lane_index\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
          incr lane [expr {1 << $bit}]
        }
      }
    }
  }
  set column [expr {$lane / 2}]
  set x [snap [expr {$core_left + $west_end + $column * ($tile_width + $tile_channel)}] 0.432]
  if {$lane % 2 == 0} {
    set y [expr {0.27 * floor(($core_top - $tile_height - $core_bottom) / 0.27) + $core_bottom}]
    place_macro -macro_name [$tile getName] -location [list $x $y] -orientation R0
  } else {
    place_macro -macro_name [$tile getName] -location [list $x $core_bottom] -orientation MX
  }
  set tile_column($column) $x
}
set tiles_end [expr {$tile_column(3) + $tile_width}]
set band_bottom [expr {$core_bottom + $tile_height}]
set band_top [expr {$core_top - $tile_height}]

# Splat buffers
# Band column c holds banks 2c and 2c+1, both sets of each, in one row along
# the middle of the band. A row on the band's south edge left the south
# tiles' pin edge 2 um of channel, and the trial global route overflowed
# there. Each buffer sits at the east end of its quarter of
# the column, so its west pin edge faces that quarter's logic channel. The
# bank and set are the first and second index in the buffer's name.
lassign [size_of fakeregfile_64x64] buffer_width buffer_height
set slot [expr {($tile_width + $tile_channel) / 4}]
foreach buffer [macros_of fakeregfile_64x64] {
  if {![regexp {\[(\d+)\\?\].*\[(\d+)\\?\]} [$buffer getName] -> bank set]} {
    error "floorplan: no bank and set index in [$buffer getName]"
  }
  set column [expr {$bank / 2}]
  set position [expr {2 * ($bank % 2) + $set}]
  set x [snap [expr {$tile_column($column) + ($position + 1) * $slot - $buffer_width - $tile_channel / 2}] 0.054]
  set y [snap [expr {($band_bottom + $band_top - $buffer_height) / 2}] 0.048]
  place_macro -macro_name [$buffer getName] -location [list $x $y] -orientation R0
}

# East end
# The depth SRAMs stand in one column on the east core edge and the color
# SRAMs in two columns of two west of them, all R0 with their pins west,
# each facing a logic channel. The stacks are centred on the band.
lassign [size_of fakeram_256x128] depth_width depth_height
lassign [size_of fakeram7_64x256] color_width color_height
set middle [expr {($core_bottom + $core_top) / 2}]
set depth_x [snap [expr {$core_right - $depth_width}] 0.054]
set index 0
foreach sram [macros_of fakeram_256x128] {
  set y [snap [expr {$middle - $depth_height - $macro_halo + $index * ($depth_height + 2 * $macro_halo)}] 0.048]
  place_macro -macro_name [$sram getName] -location [list $depth_x $y] -orientation R0
  incr index
}
set index 0
foreach sram [macros_of fakeram7_64x256] {
  set column [expr {1 - $index / 2}]
  set x [snap [expr {$depth_x - ($column + 1) * ($color_width + $sram_channel)}] 0.054]
  set y [snap [expr {$middle - $color_height - $macro_halo + ($index % 2) * ($color_height + 2 * $macro_halo)}] 0.048]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0
  incr index
}
set east_start [expr {$depth_x - 2 * ($color_width + $sram_channel)}]
if {$east_start - $tiles_end < $sram_channel} {
  error "floorplan: the east end leaves [expr {$east_start - $tiles_end}] um west of the color SRAMs"
}

# Halos
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# Pins
set pitch(M4) 0.048
set offset(M4) 0.012
set width(M4) 0.024
set pitch(M5) 0.048
set offset(M5) 0.012
set width(M5) 0.024
set pitch(M6) 0.064
set offset(M6) 0.016
set width(M6) 0.032
set pitch(M7) 0.064
set offset(M7) 0.016
set width(M7) 0.032

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    foreach name [lsort -dictionary $group] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Pins spread evenly from start to end along one edge, alternating layers
proc place_edge {names edge layers start end} {
  upvar #0 pitch pitch offset offset width width die_width die_width die_height die_height
  set step [expr {($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$offset($layer) + $pitch($layer) * round(($start + ($index + 0.5) * $step - $offset($layer)) / $pitch($layer))}]
    switch $edge {
      north { set location [list $along [expr {$die_height - 0.096}]] }
      south { set location [list $along 0.096] }
      west  { set location [list 0.096 $along] }
    }
    if {$edge eq "west"} {
      set size [list 0.192 $width($layer)]
    } else {
      set size [list $width($layer) 0.192]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# AXI above the east end, the core clock above the channel between tile
# columns 1 and 2, the ring, strobes and resets on the west edge around the
# band, and the scan ports on the south edge on M7. The global router takes
# M7 over a tile as blocked, since every layer below it is, so no pin stands
# over a tile.
# In name order axi_wr_wready would stand at the east corner, 90 um east of
# the write data registers that it loads (they stand west of the SRAMs, at
# x 488 to 576 um in run top-23), and its path to them missed by 53.2 ps at
# the global route there, 116 um of it from the pin to the pop logic. It
# stands in the middle of the read data pins instead, above those registers.
set axi_ports [ports_of {axi_rd_* axi_wr_*}]
set axi_ports [lsearch -all -inline -exact -not $axi_ports axi_wr_wready]
set axi_ports [linsert $axi_ports [expr {[lsearch -exact $axi_ports {axi_rd_rdata[255]}] + 1}] axi_wr_wready]
if {[llength $axi_ports] != [llength [ports_of {axi_rd_* axi_wr_*}]] || [lsearch -exact $axi_ports {axi_rd_rdata[255]}] < 0} {
  error "floorplan: the AXI port order lost or misplaced a port"
}
place_edge $axi_ports north {M5 M7} [expr {$tiles_end + $tile_channel}] $core_right
set clock_x [expr {$tile_column(2) - $tile_channel / 2}]
place_edge {core_clk} north {M5} [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}]
set west_ports [ports_of {ring_clk ring_rst_n core_rst_n ring_in_* ring_out_* dc_*}]
place_edge $west_ports west {M4 M6} [expr {$middle - 20}] [expr {$middle + 20}]

# Scan pairs
# The pairs that lead into the tiles of column c stand in the free stretch
# of the south edge just west of that column, and the top's own pairs, with
# the scan enable and test mode, east of the tiles. The scan stage later
# moves the own pairs below their chains' ends.
set spans [list [list $core_left $tile_column(0)]]
foreach column {1 2 3} {
  lappend spans [list [expr {$tile_column([expr {$column - 1}]) + $tile_width}] $tile_column($column)]
}
lappend spans [list $tiles_end $core_right]
set span_ports {}
foreach name [ports_of scan_in*] {
  set span 4
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set span [expr {int(round(double([[$inst getBBox] xMin]) / $dbu - $core_left - $west_end) / ($tile_width + $tile_channel))}]
    }
  }
  dict lappend span_ports $span $name [string map {scan_in scan_out} $name]
}
dict lappend span_ports 4 scan_en test_mode
set scan_ports {}
dict for {span names} $span_ports {
  lassign [lindex $spans $span] start end
  place_edge $names south {M7} $start $end
  lappend scan_ports {*}$names
}

set placed [expr {[llength [ports_of {axi_rd_* axi_wr_*}]] + 1 + [llength $west_ports] + [llength $scan_ports]}]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: [llength [$block getBTerms]] ports, $placed placed"
}

# Tie cells next to their loads
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [get_lib_cells */$cell] library]]
  repair_tie_fanout $library/$cell/$pin
}

write_db $build/floorplan.odb
