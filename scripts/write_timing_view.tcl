# Liberty model at one corner

set views_dir $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set start [clock milliseconds]

# Remove the model of an earlier run
file delete $views_dir/${design}_$corner.lib

# Read this corner's views alone, since a second corner would lend the fast model the slow
# clock-to-output and hide hold at the ports
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(VIEWS_LIBERTY) {
    puts "Reading $library"
    read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $views_dir/${design}_$corner.spef

# Copy the mode's constraints without set_driving_cell. write_timing_model adds the clock port's
# driver to every arc, so the model must be written from undriven ports.
set model_sdc_dir $views_dir/model_sdc
file mkdir $model_sdc_dir
set copies {}
foreach sdc $::env(VIEWS_MODEL_SDC) {
    set channel [open [file join $project_dir $sdc]]
    set text [read $channel]
    close $channel
    set kept {}
    set dropped 0
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            incr dropped
            continue
        }
        if {[regexp {^\s*[^#]*set_driving_cell} $line]} {
            error "$sdc sets a driving cell in a form that can't be left out: $line"
        }
        lappend kept $line
    }
    set copy $model_sdc_dir/[file tail $sdc]
    set channel [open $copy.[pid] w]
    puts $channel "# [file tail $sdc] without set_driving_cell, written by write_timing_view.tcl for the Liberty models"
    puts -nonewline $channel [join $kept \n]
    close $channel
    file rename -force $copy.[pid] $copy
    puts "Copied $sdc to $copy, leaving out $dropped set_driving_cell"
    lappend copies $copy
}

# Read them from the project's root with the tree built, so that the port delays refer to the
# mean clock arrival
cd $project_dir
set ::clock_tree_built 1
foreach copy $copies {
    read_sdc $copy
}
set_propagated_clock [all_clocks]

# Write the model under a library name of its own for each corner
puts "Writing $views_dir/${design}_$corner.lib"
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "TIME liberty_$corner [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]"
