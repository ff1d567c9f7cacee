# Standalone mode SDC

set views_dir $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
set mode $::env(VIEWS_MODE)
set corners $::env(VIEWS_CORNERS)
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set output $views_dir/sdc/${design}_$mode.sdc
set start [clock milliseconds]

# Remove the file of an earlier run
file delete $output

# Load every corner in this session, so that each reference pin suits all of them
define_corners {*}$corners
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach corner $corners {
    foreach library $::env(VIEWS_LIBERTY_$corner) {
        puts "Reading $library at $corner"
        read_liberty -corner $corner $library
    }
}
puts "Reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
foreach corner $corners {
    puts "Reading $views_dir/${design}_$corner.spef at $corner"
    read_spef -corner $corner $views_dir/${design}_$corner.spef
}

# Split a script into blank lines, comment blocks and commands, each command with the comment
# block right above it
proc script_items {text} {
    set items {}
    set comment {}
    set command ""
    foreach line [split $text \n] {
        if {$command ne ""} {
            append command \n $line
        } elseif {[string trim $line] eq ""} {
            if {[llength $comment]} {
                lappend items [list comment $comment]
                set comment {}
            }
            lappend items [list blank]
            continue
        } elseif {[string index [string trim $line] 0] eq "#"} {
            lappend comment [string trim $line]
            continue
        } else {
            set command [string trim $line]
        }
        if {[info complete $command\n] && [string index $command end] ne "\\"} {
            lappend items [list command $comment $command]
            set comment {}
            set command ""
        }
    }
    if {$command ne ""} {
        error "incomplete command at the end: $command"
    }
    if {[llength $comment]} {
        lappend items [list comment $comment]
    }
    return $items
}

# Remove the indentation that every line of a branch shares
proc dedent {text} {
    set lines [split [string trim $text \n] \n]
    set indent 1000
    foreach line $lines {
        if {[string trim $line] ne ""} {
            set indent [expr {min($indent, [string length $line] - [string length [string trimleft $line]])}]
        }
    }
    join [lmap line $lines {string range $line $indent end}] \n
}

# Leave out of a comment the sentences that name a variable of the condition it stood above
proc without_sentences {comment names} {
    if {![llength $names]} {
        return $comment
    }
    set text [join [lmap line $comment {string trimleft $line "# "}] " "]
    set kept {}
    foreach sentence [regexp -all -inline {[^.]+\.?} $text] {
        set sentence [string trim $sentence]
        if {$sentence eq "" || [llength [lmap name $names {if {![string match "*$name*" $sentence]} continue; set name}]]} {
            continue
        }
        lappend kept $sentence
    }
    set lines {}
    set line "#"
    foreach word [split [join $kept " "] " "] {
        if {[string length "$line $word"] > 98 && $line ne "#"} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    if {$line ne "#"} {
        lappend lines $line
    }
    return $lines
}

# Each at_mean_arrival result, as the words that replace it
set arrivals {}
set references {}

# Run one command of a committed SDC in this session and return the lines that stand for it.
# OpenSTA reads each caller's command as a list to find the SDC line, so no command that can be
# on the stack here may hold an expansion such as {*}[...].
proc translate_command {comment command} {
    global arrivals references
    set name [lindex [regexp -inline {^\S+} $command] 0]

    # Read the sign-off procedures, which the output does without
    if {$name eq "source"} {
        set file [lindex $command end]
        if {![string match /opt/signoff/* $file]} {
            error "only the sign-off procedures may be sourced, not $file"
        }
        puts "  running $command, left out"
        uplevel #0 $command
        return {}
    }

    # Keep the branch that this mode takes, without its condition
    if {$name eq "if"} {
        set words [lrange $command 1 end]
        set names {}
        while {[llength $words]} {
            if {[llength $words] == 1} {
                set condition else
                set body [lindex $words 0]
                set words {}
            } else {
                set words [lassign $words condition body]
                if {[lindex $words 0] eq "then"} {
                    set words [lassign $words _ body]
                }
                foreach {_ variable} [regexp -all -inline {(?:\$|info exists )(?:::)?(\w+)} $condition] {
                    lappend names $variable
                }
                if {[lindex $words 0] in {else elseif}} {
                    set words [lrange $words 1 end]
                }
            }
            if {$condition eq "else" || [uplevel #0 [list expr $condition]]} {
                puts "  taking the branch under \{$condition\}"
                set lines [translate_script [dedent $body]]
                if {[llength $lines]} {
                    set lines [concat [without_sentences $comment $names] $lines]
                }
                return $lines
            }
            puts "  leaving out the branch under \{$condition\}"
        }
        return {}
    }

    # Find the reference pin with the tool's own procedure
    if {[regexp {^set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $command -> variable clock]} {
        set words [uplevel #0 $command]
        if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
            error "at_mean_arrival $clock gave '$words' with no reference pin. Is the clock tree built?"
        }
        set pin [sta::get_full_name [lindex $words 3]]
        dict set arrivals $variable "-clock [lindex $words 1] -reference_pin \[get_pins {$pin}\]"
        lappend references [list [lindex $words 1] $pin]
        puts "  $variable: $clock refers to $pin"
        return {}
    }

    # Run any other command as it stands and write it with the arrivals filled in
    uplevel #0 $command
    set text $command
    dict for {variable words} $arrivals {
        set text [string map [list "\{*\}\$$variable" $words] $text]
        if {[regexp "\\\$$variable\\M" $text]} {
            error "\$$variable is used other than as \{*\}\$$variable: $command"
        }
    }
    if {[regexp {\m(source|at_mean_arrival|mean_clock_arrival)\M|/opt/signoff} $text]} {
        error "can't write this command without the sign-off procedures: $command"
    }
    return [concat $comment [split $text \n]]
}

proc translate_script {text} {
    set lines {}
    foreach item [script_items $text] {
        switch [lindex $item 0] {
            blank {
                if {[llength $lines] && [lindex $lines end] ne ""} {
                    lappend lines ""
                }
            }
            comment {
                lappend lines {*}[lindex $item 1]
            }
            command {
                set translated [translate_command [lindex $item 1] [lindex $item 2]]
                lappend lines {*}$translated
            }
        }
    }
    return $lines
}

# Read the committed files in order from the project's root with the tree built, as sign-off
# does, and translate them on the way
cd $project_dir
set ::clock_tree_built 1
set body {}
foreach sdc $::env(VIEWS_MODE_SDC) {
    puts "Reading $sdc"
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set lines [translate_script $text]
    while {[llength $lines] && [lindex $lines end] eq ""} {
        set lines [lrange $lines 0 end-1]
    }
    lappend body {*}$lines ""
}
if {![llength $references]} {
    error "the files $::env(VIEWS_MODE_SDC) hold no at_mean_arrival call"
}

# Propagate the clocks
lappend body "# Propagate every clock through the built tree" "set_propagated_clock \[all_clocks\]"
set_propagated_clock [all_clocks]

# Write the file with its header
set odb [file normalize $::env(VIEWS_ODB)]
set header [list \
    "# Generated by scripts/write_mode_sdc.tcl from" \
    "# [join $::env(VIEWS_MODE_SDC) { and }]." \
    "# Each port delay refers to the register whose clock arrival was nearest its clock's mean at" \
    "# [join [string toupper [lrange $corners 0 end-1]] {, }] and [string toupper [lindex $corners end]] on the database" \
    "# $odb" \
    "# (written [clock format [file mtime $odb] -format {%Y-%m-%d %H:%M} -gmt 1] UTC). Regenerate it with 'make views-sdc'." \
    ""]
set text [join [concat $header $body] \n]
foreach word {source /opt/signoff at_mean_arrival mean_clock_arrival} {
    if {[string first $word $text] >= 0} {
        error "the output still holds '$word'"
    }
}
puts "Writing $output"
set channel [open $output.[pid] w]
puts $channel $text
close $channel
file rename -force $output.[pid] $output

foreach reference [lsort -unique $references] {
    puts "REFERENCE $mode [lindex $reference 0] [lindex $reference 1]"
}
puts "TIME sdc_$mode [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]"
