#!/bin/sh
# Hand-off views README

set -e
views_dir=$1
odb=$2
gds=$3
design=${4:-kalinite_dpd}
logs=$views_dir/logs

# Collect the run time of each view from the session logs
seconds() {
    sed -n "s/^TIME $1 \([0-9.]*\) s$/\1/p" "$2" | tail -1
}
lef_time=$(seconds lef $logs/physical.log)
netlist_time=$(seconds netlist $logs/physical.log)
netlist_pg_time=$(seconds netlist_pg $logs/physical.log)
spef_time=$(seconds spef $logs/physical.log)
for corner in ss tt ff; do
    eval "liberty_${corner}_time=\$(seconds liberty_$corner $logs/liberty_$corner.log)"
    eval "liberty_${corner}_count=\$(grep -c '^Reading .*\\.lib' $logs/liberty_$corner.log || true)"
done
sdc_func_time=$(seconds sdc_func $logs/sdc_func.log)
sdc_shift_time=$(seconds sdc_shift $logs/sdc_shift.log)
for value in "$lef_time" "$netlist_time" "$netlist_pg_time" "$spef_time" "$liberty_ss_time" "$liberty_tt_time" "$liberty_ff_time" \
    "$sdc_func_time" "$sdc_shift_time"; do
    if [ -z "$value" ]; then
        echo "views: a session log in $logs has no run time" >&2
        exit 1
    fi
done
spef_warnings=$(grep -c 'STA-1652' $logs/liberty_ss.log || true)
spef_nets=$(sed -n 's/.*STA-1652.* pin \([^:]*\):.*/\1/p' $logs/liberty_ss.log | sort -u | tr '\n' ' ' | sed 's/ $//')
references=$(awk '$1 == "REFERENCE" { printf "  %-8s %-9s %s\n", $2, $3, $4 }' $logs/sdc_func.log $logs/sdc_shift.log)
if [ -z "$references" ]; then
    echo "views: the SDC logs in $logs name no reference pin" >&2
    exit 1
fi
removed=$(sed -n 's/^Writing .* without \([0-9]*\) physical-only masters$/\1/p' $logs/physical.log)

# Set the file table in one column, whatever the design's name
row() {
    printf "  %-32s %s\n" "$1" "$2"
}
files=$( {
    row File "How it was made"
    row $design.gds "Copy of $gds"
    row $design.lef "write_abstract_lef -bloat_occupied_layers. Every layer with a shape"
    row "" "(M1 to M9) is blocked over the whole block, so route around it"
    row "" "and join VDD and VSS at the M9 pins."
    row $design.v "write_verilog without supply pins. The $removed masters with no"
    row "" "signal pin (fillers, decaps, taps) are left out."
    row ${design}_pg.v "write_verilog -include_pwr_gnd, with every instance"
    row ${design}_ss.spef "extract_parasitics with the platform's rcx_patterns.rules, then write_spef"
    row ${design}_tt.spef "Copy of the SS file"
    row ${design}_ff.spef "Copy of the SS file"
    row ${design}_ss.lib "write_timing_model at SS (the platform's WC libraries)"
    row ${design}_tt.lib "write_timing_model at TT (TC libraries)"
    row ${design}_ff.lib "write_timing_model at FF (BC libraries)"
    row sdc/${design}_func.sdc "Functional-mode constraints, standing alone"
    row sdc/${design}_shift.sdc "Scan shift constraints, standing alone"
    row model_sdc/ "The functional constraints as the Liberty models read them"
    row logs/ "The openroad session logs"
} )
title="$design hand-off views"
underline=$(echo "$title" | sed 's/./=/g')

echo "Writing $views_dir/README.txt"
cat > $views_dir/README.txt <<EOF
$title
$underline

These are the views of the routed $design block for chip integration. They were written
by 'make views' (scripts/views.mk with the Tcl scripts it names) from the database below, and
each file is rewritten on every run.

  Database   $odb
  Written    $(date -u '+%Y-%m-%d %H:%M UTC') from a database dated $(date -u -r "$odb" '+%Y-%m-%d %H:%M UTC')

Files
-----

$files

The three SPEF files are equal, because the platform's extraction rules hold a single RC model.
Use them at every corner.

Each Liberty model was written in an openroad session of its own, with only that corner's cell
libraries loaded ($liberty_ss_count, $liberty_tt_count and $liberty_ff_count files at SS, TT and FF, counting the three SRAM libraries).
The session read the corner's SPEF and the functional-mode constraints (kalinite_dpd_func.sdc and
kalinite_dpd_scan.sdc), and propagated the clocks. Note these points when you time the block:

- The constraints were read without set_driving_cell, because write_timing_model would add the
  clock port's driver to every arc. The SDC's derates, uncertainty and case analysis apply.
- The SRAM libraries have a typical view only, so all three models time the SRAMs at TT.
- clk_scan is stopped in functional mode, so the models hold no shift-mode timing. Time scan
  shift with the netlist, the SPEF and the shift-mode SDC.
- write_timing_model lists VDD and VSS as input pins of the cell.

Reading the SPEF at SS, OpenSTA gave $spef_warnings STA-1652 warnings, each for a node of a net
that shares its name with an instance (${spef_nets:-none}). It leaves those entries out.

Constraints
-----------

Time the block with sdc/${design}_func.sdc in functional mode and with sdc/${design}_shift.sdc
in scan shift. Each file holds the project's constraints for the mode followed by its scan-port
constraints, with only the branches that the mode takes, and reads no other file. The clocks are
propagated. Each port delay refers to the clock pin of one register (-reference_pin), the one
whose clock arrival was nearest the mean of its clock's registers at SS, TT and FF together on the
database above:

  Mode     Clock     Reference pin
$references

Sign-off picks the reference pin at each corner on its own, so its port paths can differ from
these files' by a few picoseconds. It also times recovery, removal and clock-gating checks, which
must be turned on in your timer to match.

In scan shift, with the platform's SEQ Liberty files, OpenSTA disables the unconditional CLK to
GCLK arcs of the clock gates, because scan_en held at 1 satisfies the when condition of another
arc that passes only the falling edge. The registers behind the clock gates are then not timed.
Sign-off reads copies of those files without that condition, and so does 'make views-check'.

Run times
---------

  View                 Seconds
  LEF                  $lef_time
  Netlist              $netlist_time
  Power netlist        $netlist_pg_time
  SPEF                 $spef_time
  Liberty SS           $liberty_ss_time
  Liberty TT           $liberty_tt_time
  Liberty FF           $liberty_ff_time
  SDC func             $sdc_func_time
  SDC shift            $sdc_shift_time

'make views-check' reads the LEF and the Liberty models back and compares their pins with the
netlists' top ports. It then times each mode's SDC at SS and FF with sign-off's parasitics and
compares the worst setup and hold slack with sign-off's figures.
EOF
