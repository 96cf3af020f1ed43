set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# SRAMS BY GROUP
# Sorted by name, the two macros of each rate-match buffer come together in
# group order (group g holds phys 4g to 4g+3).
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set srams {}
foreach cell [get_cells -filter "ref_name == $sram_master" *] {
  lappend srams [get_full_name $cell]
}
set srams [lsort -dictionary $srams]
if { [llength $srams] != 8 } {
  utl::error FLW 901 "expected eight $sram_master instances, found [llength $srams]"
}
set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# ROWS OF MACROS
# Three rows of SRAMs with equal pin bands above and below them. Each top
# edge sits 1 um above a multiple of the 6.9 um routing grid (offsets of
# 2.5 um and more have left the router short of tracks at such edges), so
# the row pitch is a whole number of grid steps.
set pair_gap 40.0
set row_gap 60.0
set min_band 200.0
set grid_step 6.9
set grid_offset 1.0

set row_pitch [expr {ceil(($sram_height + $row_gap) / $grid_step) * $grid_step}]
set stack_height [expr {2 * $row_pitch + $sram_height}]
set top_edge [expr {$core_uy - ($core_uy - $core_ly - $stack_height) / 2}]
set top_edge [expr {round(($top_edge - $grid_offset) / $grid_step) * $grid_step + $grid_offset}]
set top_row_y [expr {$top_edge - $sram_height}]
set middle_row_y [expr {$top_row_y - $row_pitch}]
set bottom_row_y [expr {$middle_row_y - $row_pitch}]
set north_band [expr {$core_uy - $top_row_y - $sram_height}]
set south_band [expr {$bottom_row_y - $core_ly}]
if { $north_band < $min_band || $south_band < $min_band } {
  utl::error FLW 902 "pin bands of $north_band and $south_band um are under $min_band um"
}

# Macros are flush with the west and east core edges, so no short row is
# left beside them without a tap.
set west_x $core_lx
set pair_x [expr {$core_lx + ceil(($sram_width + $pair_gap) / $site_width - 1e-6) * $site_width}]
set east_x [expr {$core_ux - $sram_width}]

# The east column is centred on the core's height, with the row pitch
# between its two SRAMs. Beside the top two rows it left a band of 210 um
# over it, too low for the horizontal wires of phys 5 to 7 on their way into
# the channel, and global routing overflowed at its north-west corner.
set east_edge [expr {($core_ly + $core_uy + $row_pitch + $sram_height) / 2}]
set east_edge [expr {round(($east_edge - $grid_offset) / $grid_step) * $grid_step + $grid_offset}]
set east_upper_y [expr {$east_edge - $sram_height}]
set east_lower_y [expr {$east_upper_y - $row_pitch}]

# PLACEMENT
# Port 1 (read) is on the top edge in R0, port 0 (write) on the bottom,
# and the port 0 controls are on the west edge. In the top row the west
# SRAM is mirrored (MY), so the controls of both face the pair's gap; rows
# that read downward can only use MX.
# Group 0: top row, reads toward the north pins.
# Group 1: east column at mid height, write edges facing.
# Group 2: bottom row, reads toward the south pins.
# Group 3: middle row, reads down toward its segment in the lower channel.
set arrangement [list \
  [list $west_x $top_row_y MY] [list $pair_x $top_row_y R0] \
  [list $east_x $east_upper_y R0] [list $east_x $east_lower_y MX] \
  [list $west_x $bottom_row_y MX] [list $pair_x $bottom_row_y MX] \
  [list $west_x $middle_row_y MX] [list $pair_x $middle_row_y MX]]

foreach name $srams place $arrangement {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# KEEP-OUTS
# Soft blockages cover every channel between SRAMs: the placer keeps logic
# out and leaves their tracks to the macro pins, while taps and repair
# buffers may still go there.
set west_ux [expr {$pair_x + $sram_width}]
foreach row_y [list $top_row_y $middle_row_y $bottom_row_y] {
  create_blockage -soft -region [list [expr {$west_x + $sram_width}] $row_y \
    $pair_x [expr {$row_y + $sram_height}]]
}
foreach {lower_y upper_y} [list $middle_row_y $top_row_y $bottom_row_y $middle_row_y] {
  create_blockage -soft -region [list $core_lx [expr {$lower_y + $sram_height}] \
    $west_ux $upper_y]
}
create_blockage -soft -region [list $east_x [expr {$east_lower_y + $sram_height}] \
  $core_ux $east_upper_y]

utl::info FLW 903 "SRAM rows at $top_row_y, $middle_row_y and $bottom_row_y um, east column at $east_lower_y and $east_upper_y um, pin bands $north_band and $south_band um, channel [expr {$east_x - $west_ux}] um"
