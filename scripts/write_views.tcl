# Abstract, netlists and parasitics

set views_dir $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
set corners $::env(VIEWS_CORNERS)

proc elapsed {start} {
    format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]
}

# Read the routed database
puts "Reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    error "the database holds [$block getName], not $design"
}

# Remove the views of an earlier run, so that a failed step leaves none behind
foreach name [list $design.lef $design.v ${design}_pg.v {*}[lmap corner $corners {string cat ${design}_$corner.spef}]] {
    file delete $views_dir/$name
}

# Write the abstract. Every layer that holds a shape is blocked over the whole block: M1 to M7
# carry signals all over the core and M8 and M9 carry the grid, so the top level routes around
# the block and joins the supplies at the M9 pins. The default abstract keeps the outline of the
# wiring in tens of thousands of rectangles, with gaps that no top-level wire could use without
# coupling to the block's nets.
set start [clock milliseconds]
puts "Writing $views_dir/$design.lef"
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
puts "TIME lef [elapsed $start]"

# Write the logical netlist without fillers, decaps and taps, whose masters have no signal pin
set start [clock milliseconds]
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0 && [llength [$master getMTerms]] > 0} {
            lappend physical_only [$master getName]
        }
    }
}
puts "Writing $views_dir/$design.v without [llength $physical_only] physical-only masters"
write_verilog -remove_cells $physical_only $views_dir/$design.v
puts "TIME netlist [elapsed $start]"

# Write the power-aware netlist with every instance, for LVS and power analysis
set start [clock milliseconds]
puts "Writing $views_dir/${design}_pg.v"
write_verilog -include_pwr_gnd $views_dir/${design}_pg.v
puts "TIME netlist_pg [elapsed $start]"

# Extract once and write the same parasitics for every corner, because the platform's rules
# hold a single RC model
set start [clock milliseconds]
puts "Extracting parasitics with $::env(VIEWS_RCX_RULES)"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
set first [lindex $corners 0]
puts "Writing $views_dir/${design}_$first.spef"
write_spef $views_dir/${design}_$first.spef
if {![file isfile $views_dir/${design}_$first.spef] || [file size $views_dir/${design}_$first.spef] == 0} {
    error "extraction gave no parasitics, so the database may not be routed"
}
foreach corner [lrange $corners 1 end] {
    puts "Copying it to $views_dir/${design}_$corner.spef"
    file copy -force $views_dir/${design}_$first.spef $views_dir/${design}_$corner.spef
}
puts "TIME spef [elapsed $start]"
