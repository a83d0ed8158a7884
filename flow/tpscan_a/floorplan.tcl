# OUTLINE AND ROWS
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site CoreSite

# The stock tracks miss the cell grid; these pitches match it on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACRO COLUMNS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

# Each entry is an instance pattern, its orientation and the space above it, from the north edge down. R0 puts
# the pins on the south face and MX on the north face. Positions snap down to the row and site grid.
# Macros back to back keep one row between them: 1.4 um apart, the wells of the two macros broke the kit's
# NW.b1 spacing (1,158 violations in the second sign-off run's DRC).
set back_to_back $row_height
proc stack_column {column stack} {
  global column_west_x column_width core_x0 core_y0 core_top row_height site_width dbu
  set top $core_top
  foreach {pattern orient space} $stack {
    set inst [find_macro $pattern]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {[dict get $column_west_x $column] + ($column_width - $width) / 2.0}]
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set y [expr {$top - $space - $height}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set top $y
  }
}

# Averaging pair, then the band pair back to back with it
stack_column W [list \
  *u_avg_ram0*  R0 0.0 \
  *u_avg_ram1*  MX 160.0 \
  *u_band_ram0* R0 $back_to_back \
  *u_band_ram1* MX 160.0]

# FFT pair around the butterfly channel, then the table memories, both with their pins to the south. The lower
# one faces the logic below the column, since routes out of a channel between the two crossed it.
stack_column M [list \
  *u_fft_ram0*   R0 0.0 \
  *u_fft_ram1*   MX 200.0 \
  *u_table_ram0* R0 $back_to_back \
  *u_table_ram1* R0 140.0]

# Capture buffer, half 0 above half 1
stack_column E [list \
  *u_capture_ram0* R0 0.0 \
  *u_capture_ram1* MX 140.0 \
  *u_capture_ram2* R0 $back_to_back \
  *u_capture_ram3* MX 140.0]

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CORRIDORS
# The corridors carry the north pins, the clock trunks and the vertical routes between the columns and out of the
# channels' ends, so they hold no cells. The west corridor has no pins; it gives column W's channels a west end.
# They are full blockages: with a density ceiling the global placer filled them to 40%, and the detailed placer,
# which treats a hard blockage as full, then moved those cells out by up to 250 um (392 um on revision B) into the
# rows beside them (67% cell density beside the core corridor, 43 to 46% elsewhere), where global routing detoured
# the power unit's nets (run record "Sign-off rebuild of both revisions", section "Corridors").
set column_bottom $core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_bottom [expr {min($column_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
foreach corridor [list $west_corridor $fabric_corridor $core_corridor] {
  lassign $corridor west east
  set blockage [odb::dbBlockage_create $block [expr {round($west * $dbu)}] [expr {round($column_bottom * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($core_top * $dbu)}]]
}

# CHANNELS
# Below a macro whose pins face south, down to the next macro of its column, the rows hold the pin registers and
# carry every route out of the pins to the channel's ends. Global routing of the first floorplan overflowed in and
# around these channels where the placer had filled them with other logic, so their cell density is capped too.
# The caps are soft: the detailed placer treats a hard blockage as full whatever its density, and with hard caps
# it could not legalise 1,595 pin registers and tie cells out of the channels.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach upper $macros {
  foreach lower $macros {
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    if {[$upper_box xMin] != [$lower_box xMin] && [$upper_box xMax] != [$lower_box xMax]} {
      continue
    }
    if {[$upper getOrient] ne "R0" || [$lower_box yMax] >= [$upper_box yMin]} {
      continue
    }
    # the nearest macro below this one in its column
    set nearest 1
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $lower && [$other_box xMin] < [$upper_box xMax] && [$other_box xMax] > [$upper_box xMin] &&
          [$other_box yMax] > [$lower_box yMax] && [$other_box yMax] <= [$upper_box yMin]} {
        set nearest 0
      }
    }
    if {!$nearest} {
      continue
    }
    set blockage [odb::dbBlockage_create $block [expr {min([$upper_box xMin], [$lower_box xMin])}] \
      [expr {[$lower_box yMax]}] [expr {max([$upper_box xMax], [$lower_box xMax])}] [expr {[$upper_box yMin]}]]
    $blockage setMaxDensity $channel_density
    $blockage setSoft
  }
}

# PINS
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins are spread evenly over the span, west to east, on the vertical pin layer.
proc place_edge_pins {names span edge} {
  global pin_layer_vertical die_height site_width
  lassign $span west east
  set pitch [expr {($east - $west) / [llength $names]}]
  set x [expr {$west + $pitch / 2.0}]
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  foreach name $names {
    set snapped [expr {round($x / $site_width) * $site_width}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $snapped $y] -pin_size {0.3 1.0} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# South edge in the channelizer's port order, AHB-Lite at the west end where the fabric arrives
set ahb_pins [concat ahb_hsel [bus_bits ahb_htrans 2] ahb_hwrite [bus_bits ahb_hsize 3] ahb_hready \
  [bus_bits ahb_haddr 16] [bus_bits ahb_hwdata 32] ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata 32]]
set channelizer_pins [concat smp_valid [bus_bits smp_i 12] [bus_bits smp_q 12] tune_strobe [bus_bits tune_word 24]]
place_edge_pins $ahb_pins $ahb_pin_span south
place_edge_pins $channelizer_pins $channelizer_pin_span south

# North edge, in the corridors: the fabric clock, reset and chain 0 west, the core clock, reset and chains 1 to 7 east
place_edge_pins {scan_en test_mode rst_fab_n clk_fab scan_in[0] scan_out[0]} $fabric_corridor north
set core_north_pins {rst_core_n clk_core}
for {set chain 1} {$chain < 8} {incr chain} {
  lappend core_north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $core_north_pins $core_corridor north

# West edge: the interrupt, level with the host
place_pin -pin_name irq -layer $pin_layer_horizontal -location {0.0 150.0} -pin_size {1.0 0.3} -force_to_die_boundary
