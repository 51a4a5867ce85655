# Macro placement

# Bank field sizes in um; back-to-back macros stand 72 nm apart, the spacing that the M4 rules ask of wide
# metal, since both macros obstruct M4 to their edges
set channel 12.0
set pair_gap 0.072
set spine 14.0

# Shares of the free width west of the field and of the free height south of it; the drain's strip on the east
# and the token engine's band on the north take the rest
set west_share 0.40
set south_share 0.45

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Find the macros by master
set banks {}
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == "fakeram_256x64"} {
    lappend banks $inst
  } elseif {$master == "fakeram7_64x28"} {
    lappend counts $inst
  }
}
puts "Macros: [llength $banks] banks, [llength $counts] count macros"
if {[llength $banks] % 4 || [llength $counts] != 2} {
  utl::error FLW 900 "the field takes banks in fours and two count macros"
}

# Order the banks by their index in the bank array
proc bank_index {inst} {
  if {![regexp {g_bank\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
    utl::error FLW 901 "cannot read a bank index from [$inst getName]"
  }
  return $index
}
set banks [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $banks]

# Macros stand on the site grid across and, so that their M4 pins meet the M4 tracks, on a 2.16 um grid up
set site_width 0.054
set macro_grid_y 2.16
proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# Place bank k in pair k/2: the even bank west and mirrored, the odd one east, so that both pin edges face the channel.
# Pairs 0 to 3 form the south row, the rest the north row.
set master [[lindex $banks 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set east_offset [snap_up [expr {$macro_width + $channel}] 0 $site_width]
set pair_width [snap_up [expr {$east_offset + $macro_width + $pair_gap}] 0 $site_width]
set pairs_per_row [expr {([llength $banks] / 2 + 1) / 2}]
set field_width [expr {$pairs_per_row * $pair_width - $pair_gap}]
set field_height [expr {2 * $macro_height + $spine}]
set field_x [snap_up [expr {$core_west + $west_share * ($core_width - $field_width)}] $core_west $site_width]
set row_y [list [snap_up [expr {$core_south + $south_share * ($core_height - $field_height)}] 0 $macro_grid_y]]
lappend row_y [snap_up [expr {[lindex $row_y 0] + $macro_height + $spine}] 0 $macro_grid_y]
foreach inst $banks {
  set index [bank_index $inst]
  set pair [expr {$index / 2}]
  set row [expr {$pair / $pairs_per_row}]
  set column [expr {$pair % $pairs_per_row}]
  set x [expr {$field_x + $column * $pair_width}]
  set orientation MY
  if {$index % 2} {
    set x [expr {$x + $east_offset}]
    set orientation R0
  }
  set y [lindex $row_y $row]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Place the count macros flush with the west core edge, stacked about the spine, pins facing east; the low half
# goes below
set spine_middle [expr {[lindex $row_y 0] + $macro_height + $spine / 2.0}]
set count_master [[lindex $counts 0] getMaster]
set count_height [expr {[$count_master getHeight] / double($dbu)}]
set count_gap 2.16
set count_y [list [expr {$spine_middle - $count_gap / 2.0 - $count_height}] [expr {$spine_middle + $count_gap / 2.0}]]
foreach name [lsort -decreasing [lmap inst $counts {$inst getName}]] y $count_y {
  set inst [$block findInst $name]
  set y [snap_up $y 0 $macro_grid_y]
  place_macro -macro_name $name -location [list $core_west $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
}

# Report the field
foreach inst [concat $banks $counts] {
  set box [$inst getBBox]
  puts [format "  %-40s %-3s x %7.3f-%7.3f  y %7.3f-%7.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Keep the clock hub in the middle of the spine, where the three trees start
set hub_width 8.0
set hub_height 2.7
set field_east [expr {$field_x + $pairs_per_row * $pair_width}]
set hub_x [snap_up [expr {($field_x + $field_east - $hub_width) / 2.0}] $core_west $site_width]
set hub_y [snap_up [expr {$spine_middle - $hub_height / 2.0}] $core_south 0.27]
set region [odb::dbRegion_create $block hub]
odb::dbBox_create $region [expr {round($hub_x * $dbu)}] [expr {round($hub_y * $dbu)}] \
  [expr {round(($hub_x + $hub_width) * $dbu)}] [expr {round(($hub_y + $hub_height) * $dbu)}]
set group [odb::dbGroup_create $region hub]
set hub_cells 0
foreach inst [$block getInsts] {
  if {[string match {u_clock_hub[./]*} [string map {\\ {}} [$inst getName]]]} {
    $group addInst $inst
    incr hub_cells
  }
}
puts [format "Clock hub: %d cells in %.2f x %.2f um at (%.3f, %.3f)" $hub_cells $hub_width $hub_height $hub_x $hub_y]
