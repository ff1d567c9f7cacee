# Slack per clock on the placed database

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(TIMING_CORNER)

# Read the corner's views and the placed database
source $platform_dir/liberty_suppressions.tcl
foreach library [concat \
    [glob $library_dir/asap7sc7p5t_*_{L,R,SL}VT_${corner}_*.lib*] \
    [glob $library_dir/fakeram7_256x32.lib $library_dir/fakeram7_128x64.lib $library_dir/fakeregfile_128x64.lib]] {
    if {![string match *FAKE* $library]} {
        read_liberty $library
    }
}
read_db $::env(DESIGN_ODB)
cd $project_dir
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Worst setup and hold slack of each clock, with ideal clocks before the tree
puts "Slack at $corner in mode $::env(CHECK_MODE), ideal clocks, placement parasitics"
foreach path_delay {max min} {
    report_checks -path_delay $path_delay -group_path_count 1 -format end -digits 1
}
report_tns -digits 1
report_wns -digits 1
