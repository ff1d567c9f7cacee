# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_on_grid {inst x y orientation} {
    set site_width 0.054
    set row_height 0.270
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($y / $row_height) * $row_height}]
    puts [format "  %-40s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set regfiles [macros_of $block fakeregfile_128x64]
set captures [macros_of $block fakeram7_128x64]
set stores [macros_of $block fakeram7_256x32]
if {[llength $regfiles] != 4 || [llength $captures] != 4 || [llength $stores] != 1} {
    error "expected 4 fakeregfile_128x64, 4 fakeram7_128x64 and 1 fakeram7_256x32, found\
        [llength $regfiles], [llength $captures] and [llength $stores]"
}

# Lay out the south row as four facing pairs, loopback regfiles west and output captures east.
# Each pair has its left macro mirrored (pins east) and its right one upright (pins west) across a
# shared channel, and the pairs stand back to back with their two halos between them.
set halo 2.0
set south_row [concat $regfiles $captures]
set macro_width 0.0
foreach inst $south_row {
    set macro_width [expr {$macro_width + [[$inst getMaster] getWidth] / double($dbu)}]
}
set pair_gap [expr {2 * $halo}]
set channel [expr {($core_right - $core_left - $macro_width - 3 * $pair_gap) / 4.0}]
puts [format "South row: %.2f um of macros, channels of %.2f um" $macro_width $channel]
if {$channel < 12.0} {
    error [format "south row channels of %.2f um are under 12 um: widen the core" $channel]
}

puts "Macro placement"
set x $core_left
set index 0
foreach inst $south_row {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$index % 2 == 0} {
        place_on_grid $inst $x $core_bottom MY
        set x [expr {$x + $width + $channel}]
    } else {
        place_on_grid $inst $x $core_bottom R0
        set x [expr {$x + $width + $pair_gap}]
    }
    incr index
}

# Put the coefficient store in the north-west corner, mirrored so that its pins face east
set store [lindex $stores 0]
set store_height [expr {[[$store getMaster] getHeight] / double($dbu)}]
set store_y [expr {floor(($core_top - $store_height) / 0.270) * 0.270}]
place_on_grid $store $core_left $store_y MY
