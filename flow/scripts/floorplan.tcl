# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macro origins sit on the site grid in x and on a row that is also an M4
# track in y (every 2.16 um). From the wanted x, the origin moves east one
# site at a time until the pin edge holds both an M3 and an M5 track, so the
# fakeram pins can be reached in either orientation, and until the first M3
# track outside the pin edge is not a trap. The macros' obstructions cover
# M1 to M4 up to the edge. An M3 track whose centre lies 27 to 40 nm from
# it is legal for M3 (9 nm half width, 18 nm spacing), but a VIA23 on it
# puts its M2 landing (14 nm half length) within 18 nm of the M2
# obstruction, with the end-of-line keep-out of 25 nm beyond. A pin that
# the router drops to such a track can leave it only upwards: R26 and R27
# each kept one M2 spacing marker at 27 nm on u_buffer/g_bank[3].u_low
# through every pass of the router. A step of one site moves the track
# 18 nm, so a trapped origin becomes one with the track 9 nm out, which
# the router leaves alone, and the next at 45 nm. Where no origin within
# reach meets all three (the row store's R0 macro, whose clock pin is 24 nm
# wide, holds an M3 track only at the trapped phase), the trap stands and
# the log says so.
set grid_y 2.16
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc place_on_grid {inst x y orient} {
  set placed [place_on_grid_try $inst $x $y $orient 1]
  if {$placed ne ""} {
    return $placed
  }
  puts "Macro [$inst getName]: no origin avoids the M3 trap, which stands"
  set placed [place_on_grid_try $inst $x $y $orient 0]
  if {$placed ne ""} {
    return $placed
  }
  utl::error FLW 912 "No pin-aligned origin for [$inst getName] near $x"
}

proc place_on_grid_try {inst x y orient avoid_trap} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set box [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry]
  set pin_low [expr {[[lindex $box 0] xMin] / double($dbu)}]
  set pin_high [expr {[[lindex $box 0] xMax] / double($dbu)}]
  if {$orient eq "MY"} {
    lassign [list [expr {$width - $pin_high}] [expr {$width - $pin_low}]] pin_low pin_high
  }
  set site 0.054
  set x [expr {ceil($x / $site - 1e-6) * $site}]
  for {set step 0} {$step < 64} {incr step} {
    set low [expr {$x + $pin_low}]
    set high [expr {$x + $pin_high}]
    set m3 [expr {ceil(($low - 0.009) / 0.036 - 1e-6) * 0.036 + 0.009}]
    set m5 [expr {ceil(($low - 0.012) / 0.048 - 1e-6) * 0.048 + 0.012}]
    # Distance from the pin edge to the first M3 track outside the macro
    if {$orient eq "MY"} {
      set edge [expr {$x + $width}]
      set outside [expr {ceil(($edge - 0.009) / 0.036 + 1e-6) * 0.036 + 0.009 - $edge}]
    } else {
      set outside [expr {$x - (floor(($x - 0.009) / 0.036 - 1e-6) * 0.036 + 0.009)}]
    }
    set trapped [expr {$avoid_trap && $outside > 0.027 - 1e-6 && $outside < 0.040}]
    if {$m3 <= $high + 1e-6 && $m5 <= $high + 1e-6 && !$trapped} {
      puts [format "Macro %s at x %.3f (%s): first M3 track %.0f nm outside the pin edge" \
        [$inst getName] $x $orient [expr {$outside * 1000}]]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      return [expr {$x + $width}]
    }
    set x [expr {$x + $site}]
  }
  return ""
}

# Find the macros by master and instance name
set banks {}
set row_store {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeram7_64x256" && [regexp {g_bank\[(\d+)\]\.u_(low|high)} $name -> bank half]} {
    dict set banks $bank $half $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {g_macro\[(\d+)\]} $name -> index]} {
    dict set row_store $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 910 "Macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $banks] != 8 || [dict size $row_store] != 2} {
  utl::error FLW 911 "Expected 8 banks and 2 row-store macros, found [dict size $banks] and [dict size $row_store]"
}

set bank_master [[dict get $banks 0 low] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Macro band across the middle, bits 255:0 of each bank south of bits
# 511:256. The north band holds the row store against the north edge, with
# the segment input, scheduler and registers beside it (about 5,000 um2 of
# cells at the first synthesis); the south band takes the lanes, framer,
# striper and read register (about 16,000 um2), so it gets the rest.
set store_master [[dict get $row_store 0] getMaster]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
set band_height [expr {[snap_down $bank_height $grid_y] + $grid_y + $bank_height}]
set high_offset [expr {[snap_down $bank_height $grid_y] + $grid_y}]
set north_height [expr {[snap_down $store_height $grid_y] + 4 * $grid_y}]
set band_y0 [snap_down [expr {$core_y1 - $north_height - $band_height}] $grid_y]

# Four bank pairs side by side, flush with the core's east and west edges.
# In each pair the even bank is mirrored (pins east) and the odd bank is not
# (pins west), so both pin edges face the shared channel between them.
# Pairs stand back to back with two keep-outs between them, and 1 um is
# left for the origins to find their tracks.
set pair_gap 4.32
set channel [expr {($core_x1 - $core_x0 - 8 * $bank_width - 3 * $pair_gap - 1.0) / 4.0}]
set channel [snap_down $channel 0.054]
puts [format "Macro band: y %.2f to %.2f um, channels %.3f um, pair gap %.3f um" \
  $band_y0 [expr {$band_y0 + $band_height}] $channel $pair_gap]

for {set pair 0} {$pair < 4} {incr pair} {
  set west_x [expr {$core_x0 + $pair * (2 * $bank_width + $channel + $pair_gap)}]
  set east_x [expr {$west_x + $bank_width + $channel}]
  foreach bank [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] x [list $west_x $east_x] orient {MY R0} {
    place_on_grid [dict get $banks $bank low] $x $band_y0 $orient
    place_on_grid [dict get $banks $bank high] $x [expr {$band_y0 + $high_offset}] $orient
  }
}

# Row store in the north-west, near the scheduler, against the north edge,
# mirrored the same way about its own channel
set store_channel 8.64
set store_x [expr {$core_x0 + 0.22 * ($core_x1 - $core_x0)}]
set store_y [snap_down [expr {$core_y1 - $store_height}] $grid_y]
set store_x [place_on_grid [dict get $row_store 0] $store_x $store_y MY]
place_on_grid [dict get $row_store 1] [expr {$store_x + $store_channel}] $store_y R0

# Lock them for the rest of the flow
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
