# Macro placement for cte in three bands (north, centre, south)

source flow/common.tcl

set core [$block getCoreArea]
set width [um [$core xMax]]
set bottom [um [$core yMin]]
set height [um [$core yMax]]

# Macro origins sit on the site grid in x and on 2.16 um in y, which is a
# whole number of rows (0.27) and of M4 tracks (0.048), so every pin on the
# macros' left edge lies on an M4 track (upside-down tables: see below).
set x_grid 0.054
set y_grid 2.16
set channel 15.0
set west_table_channel 19.0
set east_table_channel 21.5
set halo 2.0
set pair_gap [expr {2 * $halo}]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# macros by master and instance name
proc find_macros {master_name pattern count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] == $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set found [lsort -command compare_names $found]
  if {[llength $found] != $count} {
    utl::error FLW 10 "expected $count $master_name matching $pattern, found [llength $found]"
  }
  return $found
}

proc compare_names {a b} {
  set names [list [$a getName] [$b getName]]
  if {[$a getName] == [$b getName]} {
    return 0
  }
  return [expr {[lsort -dictionary $names] == $names ? -1 : 1}]
}

proc place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  lappend ::placed [list [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

proc macro_width {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# Soft blockage over a pin channel: general logic stays out, buffers may go in.
proc channel_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $::block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
  lappend ::channels [list $x1 $y1 $x2 $y2]
}

set placed {}
set channels {}

set history [find_macros fakeram_256x128 *hist* 8]
set capture [find_macros fakeram_256x128 *cap* 4]
set flip_tables [find_macros fakeram7_64x256 *flip* 2]
set pattern_tables [find_macros fakeram7_64x256 *pat* 2]
set log [find_macros fakeram_256x64 * 2]

set ram_width [macro_width [lindex $history 0]]
set ram_height [macro_height [lindex $history 0]]
set table_width [macro_width [lindex $flip_tables 0]]
set table_height [macro_height [lindex $flip_tables 0]]
set log_height [macro_height [lindex $log 0]]

# Every fakeram has its pins on the left edge. A facing pair mirrors its
# west macro (MY), so both pin edges open into one channel between them.
proc facing_pair {west east x y {gap {}}} {
  global channel x_grid
  if {$gap == {}} {
    set gap $channel
  }
  set east_x [snap_up [expr {$x + [macro_width $west] + $gap}] $x_grid]
  place $west $x $y MY
  place $east $east_x $y R0
  channel_blockage [expr {$x + [macro_width $west]}] $y $east_x [expr {$y + [macro_height $west]}]
  return [expr {$east_x + [macro_width $east]}]
}

# north band, east end: history in two facing pairs flush with the east edge,
# the pairs back to back
set history_north_y [snap_down [expr {$height - $ram_height}] $y_grid]
set pair_width [expr {2 * $ram_width + $channel}]
set history_x2 [snap_down [expr {$width - $pair_width}] $x_grid]
while {$history_x2 + $pair_width > $width + 1e-6} {
  set history_x2 [expr {$history_x2 - $x_grid}]
}
set history_x1 [snap_down [expr {$history_x2 - $pair_width}] $x_grid]
while {$history_x1 + $pair_width > $history_x2 + 1e-6} {
  set history_x1 [expr {$history_x1 - $x_grid}]
}
facing_pair [lindex $history 0] [lindex $history 1] $history_x1 $history_north_y
facing_pair [lindex $history 2] [lindex $history 3] $history_x2 $history_north_y

# north band, west end: the tables as a 2 x 2 block over the generators, then
# the two log macros stacked. The two columns stand back to back with their
# pins facing outwards, into a channel on the core's west edge and one shared
# with the log macros. With all four tables on one channel between the
# columns, its 2,084 pins overflowed the global route there (37,000 of 55,000
# units). The pattern tables make the west column, over the generators, and
# the flip-mask tables the east one, nearer the builder, since with one of each
# in a column their words crossed below the block and left it the last overflow.
set table_top_y [snap_down [expr {$height - $table_height}] $y_grid]
# A macro turned upside down keeps its pins on the M4 tracks only half a grid
# step (1.08 um) off the 2.16 um grid, since its 46.8 um height is an odd
# number of half tracks.
set table_bottom_y [expr {[snap_down [expr {$table_top_y - $table_height - $y_grid / 2}] $y_grid] + $y_grid / 2}]
# The lower tables' foot is raised onto the global router's next gcell line
# (0.57 um from the die's origin), then onto the M4 tracks. A gcell cut by the
# foot keeps only the horizontal tracks below the macro, and the one at the
# east channel's mouth held the last overflow (15 of 43 units after 45 rip-up
# rounds on run backend-4a, with a capacity of 8 against 23 wires). Raised,
# the route had 42 units after 30 rounds where it had 56 (run backend-4e), with
# the wires turning west over the table's lowest row instead.
set gcell 0.57
set m4_pitch 0.048
set table_bottom_y [expr {ceil($table_bottom_y / $gcell - 1e-6) * $gcell}]
set table_bottom_y [expr {(ceil(($table_bottom_y - $m4_pitch / 2) / $m4_pitch - 1e-6) + 0.5) * $m4_pitch}]
if {$table_bottom_y + $table_height > $table_top_y} {
  utl::error FLW 13 "the lower tables overlap the upper ones"
}
set table_x [snap_up $west_table_channel $x_grid]
set table_east_x [snap_up [expr {$table_x + $table_width}] $x_grid]
set tables_east [expr {$table_east_x + $table_width}]
# A table's read pins lie in the lowest 12.3 um of its edge and its clock,
# enables and address at the top. The lower table of each column is turned
# upside down (MX, R180), so that its foot, at the channel's mouth, holds only
# those few control pins. Upright, the lower flip-mask table put 256 read pins
# in the mouth's corner, which left half of the last global-route overflow
# there (51 of 109 units after 50 rip-up rounds).
place [lindex $pattern_tables 0] $table_x $table_top_y R0
place [lindex $pattern_tables 1] $table_x $table_bottom_y MX
place [lindex $flip_tables 0] $table_east_x $table_top_y MY
place [lindex $flip_tables 1] $table_east_x $table_bottom_y R180
channel_blockage 0.0 $table_bottom_y $table_x [expr {$table_top_y + $table_height}]

set log_x [snap_up [expr {$tables_east + $east_table_channel}] $x_grid]
set log_top_y [snap_down [expr {$height - $log_height}] $y_grid]
set log_bottom_y [snap_down [expr {$log_top_y - $log_height}] $y_grid]
place [lindex $log 0] $log_x $log_top_y R0
place [lindex $log 1] $log_x $log_bottom_y R0
channel_blockage $tables_east [expr {min($table_bottom_y, $log_bottom_y)}] $log_x \
  [expr {max($table_top_y + $table_height, $log_top_y + $log_height)}]
set log_east [expr {$log_x + [macro_width [lindex $log 0]]}]

# An apron below each of the tables' channels keeps logic away from its
# mouth, where the table pins turn into the centre band. Without it the global
# route overflowed there (590 of 923 edges), across the mouth and just below it.
set apron 12.96
channel_blockage 0.0 [expr {$table_bottom_y - $apron}] [expr {$table_x + 6.0}] $table_bottom_y
channel_blockage [expr {$tables_east - 6.0}] [expr {$table_bottom_y - $apron}] \
  [expr {$log_x + 6.0}] $table_bottom_y

if {$log_east + 2 * $halo > $history_x1} {
  utl::error FLW 11 [format "north band needs %.2f um more width" [expr {$log_east + 2 * $halo - $history_x1}]]
}

# south band: capture in two facing pairs at the west end, beside the
# checker, and history in two facing pairs under the north four
set capture_east [facing_pair [lindex $capture 0] [lindex $capture 1] 0.0 $bottom]
set capture_x2 [snap_up [expr {$capture_east + $pair_gap}] $x_grid]
set capture_east [facing_pair [lindex $capture 2] [lindex $capture 3] $capture_x2 $bottom]
facing_pair [lindex $history 4] [lindex $history 5] $history_x1 $bottom
facing_pair [lindex $history 6] [lindex $history 7] $history_x2 $bottom

if {$capture_east + 2 * $halo > $history_x1} {
  utl::error FLW 12 [format "south band needs %.2f um more width" [expr {$capture_east + 2 * $halo - $history_x1}]]
}

# The gap between the capture and the south history is blocked too. Logic
# placed there drew the capture banks' read multiplexer, and their 512 read
# wires then crossed the east capture macro on M6 alone, which left 4,200
# units of overflow after ten rip-up rounds of the global route.
channel_blockage $capture_east $bottom $history_x1 [expr {$bottom + $ram_height}]

# Rows end a halo away from every macro, so no cell sits against one.
cut_rows -halo_width_x $halo -halo_width_y $halo

# report
set north_bottom [expr {min($history_north_y, $table_bottom_y, $log_bottom_y)}]
set report [open $report_dir/macro_place.txt w]
set south_top [expr {$bottom + $ram_height}]
puts $report [format "core %.3f x %.3f um from y %.3f" $width [expr {$height - $bottom}] $bottom]
puts $report [format "bands: south %.3f to %.3f, centre to %.3f (%.3f um), north to %.3f" \
  $bottom $south_top $north_bottom [expr {$north_bottom - $south_top}] $height]
puts $report [format "north band length %.3f um of %.3f, south band %.3f um" \
  [expr {$log_east + ($width - $history_x1)}] $width [expr {$capture_east + ($width - $history_x1)}]]
puts $report "\ninstance master orientation x y"
foreach entry $placed {
  puts $report [format "%-40s %-16s %-3s %9.3f %9.3f" {*}$entry]
}
puts $report "\nchannel blockages (soft)"
foreach entry $channels {
  puts $report [format "%9.3f %9.3f %9.3f %9.3f" {*}$entry]
}
close $report

check_macros
write_stage
