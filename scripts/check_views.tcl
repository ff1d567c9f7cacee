# Hand-off view check

set views_dir $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
set corners $::env(VIEWS_CORNERS)
set lef $views_dir/$design.lef
set failures 0

proc verdict {ok what} {
    global failures
    puts [format "  %-4s  %s" [expr {$ok ? "ok" : "FAIL"}] $what]
    if {!$ok} {
        incr failures
    }
}

proc read_file {path} {
    set channel [open $path]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return $text
}

# Drop one signal pin from a copy of the abstract, for the selftest
if {[info exists ::env(PERTURB)]} {
    if {$::env(PERTURB) ne "drop_lef_pin"} {
        error "unknown perturbation $::env(PERTURB)"
    }
    set kept {}
    set dropped_pin ""
    set skipping ""
    foreach line [split [read_file $lef] \n] {
        if {$dropped_pin eq "" && [regexp {^  PIN (\S+)$} $line -> name]} {
            set skipping $name
            set held [list $line]
            continue
        }
        if {$skipping ne ""} {
            lappend held $line
            if {[regexp {^    USE (\S+)} $line -> use]} {
                if {$use eq "SIGNAL"} {
                    set dropped_pin $skipping
                } else {
                    lappend kept {*}$held
                    set skipping ""
                }
            } elseif {$line eq "  END $skipping"} {
                if {$dropped_pin ne $skipping} {
                    lappend kept {*}$held
                }
                set skipping ""
            }
            continue
        }
        lappend kept $line
    }
    if {$dropped_pin eq ""} {
        error "found no signal pin to drop in $lef"
    }
    set copy_dir $::env(VIEWS_CHECK_DIR)
    file mkdir $copy_dir
    set lef $copy_dir/$design.lef
    set channel [open $lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "Perturbed: dropped pin $dropped_pin from a copy of the LEF at $lef"
}

# Check that every view is there and not empty
puts "Files in $views_dir"
set files [list $views_dir/$design.gds $lef $views_dir/$design.v $views_dir/${design}_pg.v $views_dir/README.txt]
foreach corner $corners {
    lappend files $views_dir/${design}_$corner.spef $views_dir/${design}_$corner.lib
}
foreach sdc $::env(VIEWS_SDC_FILES) {
    lappend files $views_dir/sdc/$sdc
}
foreach path $files {
    verdict [expr {[file isfile $path] && [file size $path] > 0}] "$path present and not empty"
}

# Check the GDS header record and the SPEF design names
set path $views_dir/$design.gds
if {[file isfile $path]} {
    set channel [open $path rb]
    set header [read $channel 4]
    close $channel
    verdict [expr {$header eq "\x00\x06\x00\x02"}] "$design.gds begins with a GDSII HEADER record"
}
foreach corner $corners {
    set path $views_dir/${design}_$corner.spef
    if {![file isfile $path]} {
        continue
    }
    set channel [open $path]
    set head [read $channel 2000]
    close $channel
    verdict [expr {[string match "\*SPEF*" $head] && [regexp "\n\\*DESIGN \"$design\"" $head]}] \
        "${design}_$corner.spef is SPEF of $design"
}

# Read the abstract back over the technology LEF
puts "Reading $lef"
read_lef -tech $::env(VIEWS_TECH_LEF)
read_lef -library $lef
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} {
        set master $found
    }
}
verdict [expr {$master ne ""}] "LEF has macro $design"
if {$master eq ""} {
    puts "FAIL views: $failures checks failed"
    exit 1
}
verdict [expr {[$master getType] eq "BLOCK" && [$master getWidth] > 0 && [$master getHeight] > 0}] \
    "LEF macro $design is a BLOCK of [$master getWidth] by [$master getHeight] DBU"
set lef_signals {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set lef_supplies [$mterm getName] [string tolower [$mterm getSigType]]
    } else {
        dict set lef_signals [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
puts "  LEF has [dict size $lef_signals] signal and [dict size $lef_supplies] supply pins"
verdict [expr {[dict size $lef_signals] > 0 && [dict size $lef_supplies] > 0}] "LEF has signal and supply pins"

# Read each Liberty model back
foreach corner $corners {
    set path $views_dir/${design}_$corner.lib
    if {![file isfile $path] || [file size $path] == 0} {
        continue
    }
    puts "Reading $path"
    if {[catch {read_liberty $path} message]} {
        verdict 0 "${design}_$corner.lib reads: $message"
        continue
    }
    set library [sta::find_liberty ${design}_$corner]
    set cell ""
    if {$library ne "NULL" && $library ne ""} {
        set cell [$library find_liberty_cell $design]
    }
    if {$cell eq "NULL" || $cell eq ""} {
        verdict 0 "${design}_$corner.lib has library ${design}_$corner with cell $design"
        continue
    }
    set pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                set bit [$bits next]
                dict set pins [get_name $bit] [get_property $bit direction]
            }
            $bits finish
        } else {
            dict set pins [get_name $port] [get_property $port direction]
        }
    }
    $ports finish
    dict set liberty_pins $corner $pins
    set arcs [llength [$cell timing_arc_sets]]
    puts "  ${design}_$corner has [dict size $pins] pins and $arcs timing arc sets"
    verdict [expr {$arcs > 0}] "${design}_$corner.lib has timing arcs"
}

# The ports of a netlist's top module, with their directions, from the header and the
# declarations that follow it
proc netlist_ports {path design} {
    set channel [open $path]
    set header ""
    while {[gets $channel line] >= 0} {
        if {$header eq "" && [regexp "^module $design\\s*\\((.*)$" $line -> rest]} {
            set header " $rest"
        } elseif {$header ne ""} {
            append header " $line"
        }
        if {$header ne "" && [string match "*);" [string trim $line]]} {
            break
        }
    }
    if {$header eq ""} {
        close $channel
        error "found no module $design in $path"
    }
    set ports {}
    set declared {}
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);\s*$} $line -> direction msb lsb name]} {
            break
        }
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            set step [expr {$msb >= $lsb ? -1 : 1}]
            for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
        dict set declared $name 1
    }
    close $channel
    set names [split [string map {" " "" "\t" "" ");" ""} $header] ,]
    foreach name $names {
        if {![dict exists $declared $name]} {
            error "port $name of $design in $path has no declaration that this check reads"
        }
    }
    if {[llength $names] != [dict size $declared]} {
        error "$path declares [dict size $declared] ports of $design and lists [llength $names]"
    }
    return $ports
}

# Compare two pin lists, naming what one has and the other lacks
proc compare {first first_pins second second_pins} {
    set only_first {}
    set turned {}
    dict for {name direction} $first_pins {
        if {![dict exists $second_pins $name]} {
            lappend only_first $name
        } elseif {[dict get $second_pins $name] ne $direction} {
            lappend turned "$name $direction/[dict get $second_pins $name]"
        }
    }
    set only_second {}
    foreach name [dict keys $second_pins] {
        if {![dict exists $first_pins $name]} {
            lappend only_second $name
        }
    }
    set detail {}
    if {[llength $only_first]} {
        lappend detail "only in $first: [lrange [lsort $only_first] 0 9]"
    }
    if {[llength $only_second]} {
        lappend detail "only in $second: [lrange [lsort $only_second] 0 9]"
    }
    if {[llength $turned]} {
        lappend detail "directions differ: [lrange [lsort $turned] 0 4]"
    }
    if {[llength $detail]} {
        verdict 0 "$first and $second differ, [join $detail {; }]"
    } else {
        verdict 1 "$first and $second agree on [dict size $first_pins] pins and directions"
    }
}

# Compare the pins of every view with the abstract's
puts "Pin lists"
set lef_all [dict merge $lef_signals [dict map {name use} $lef_supplies {set use inout}]]
foreach {label path expected} [list "netlist top" $views_dir/$design.v $lef_signals \
        "power netlist top" $views_dir/${design}_pg.v $lef_all] {
    if {[catch {netlist_ports $path $design} ports]} {
        verdict 0 "$label reads: $ports"
        continue
    }
    compare "LEF [expr {$label eq "netlist top" ? "signal pins" : "pins"}]" $expected $label $ports
}
foreach corner $corners {
    if {![info exists liberty_pins] || ![dict exists $liberty_pins $corner]} {
        continue
    }
    # write_timing_model lists the supply ports as inputs
    set pins [dict get $liberty_pins $corner]
    set expected [dict merge $lef_signals [dict map {name use} $lef_supplies {set use input}]]
    compare "LEF pins" $expected "${design}_$corner.lib" $pins
}

if {$failures} {
    puts "FAIL views: $failures checks failed"
    exit 1
}
puts "PASS views: every view present, pins agree across LEF, Liberty and netlists"
