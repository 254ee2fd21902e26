# ----------------------------------------------------------------------------
# stall_paths.tcl  Stall merge, copies and region gates at SS
# ----------------------------------------------------------------------------

# Environment: LIBS (slow Liberty files), ODB, SPEF, SDC (functional
# constraints), OUT (report file).

foreach name {LIBS ODB SPEF SDC OUT} {
    if {![info exists ::env($name)]} {
        puts stderr "stall_paths: $name is not set"
        exit 1
    }
}

suppress_message STA 1212
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(OUT) w]

proc location {cell} {
    set name [string map {[ \\[ ] \\]} [get_full_name $cell]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        puts stderr "stall_paths: no instance $name in the database"
        exit 1
    }
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    format "(%.1f, %.1f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pin_of {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    puts stderr "stall_paths: no pin $name on [get_full_name $cell]"
    exit 1
}

# ----------------------------------------------------------------------------
# Into the copies, and out of each copy
# ----------------------------------------------------------------------------

set copies [get_cells -hierarchical {u_ctrl.stall_copy* u_ctrl.stall_own*}]
if {[llength $copies] != 8} {
    puts stderr "stall_paths: [llength $copies] stall copies found, not 8"
    exit 1
}

puts $report [format "%-34s %-14s %9s %9s %6s  %s" Copy Location Into_ps From_ps Ends "Worst endpoint"]
# Path objects last only until the next search, so each figure is read at once.
foreach copy $copies {
    set into [find_timing_paths -path_delay max -to [pin_of $copy D] -group_path_count 1]
    if {![llength $into]} {
        puts stderr "stall_paths: no timed path into [get_full_name $copy]"
        exit 1
    }
    set into_slack [get_property [lindex $into 0] slack]
    set from [find_timing_paths -path_delay max -from [pin_of $copy CLK] \
        -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $from]} {
        puts stderr "stall_paths: no timed path out of [get_full_name $copy]"
        exit 1
    }
    set worst_slack ""
    foreach path $from {
        set slack [get_property $path slack]
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
            set worst_end [get_full_name [get_property $path endpoint]]
        }
    }
    puts $report [format "%-34s %-14s %9.1f %9.1f %6d  %s" [get_full_name $copy] [location $copy] \
        $into_slack $worst_slack [llength $from] $worst_end]
}

# ----------------------------------------------------------------------------
# Region gates
# ----------------------------------------------------------------------------

puts $report ""
puts $report [format "%-28s %-14s %9s" Gate Location Enable_ps]
foreach gate [get_cells {g_gate*.u_gate.u_cell}] {
    set paths [find_timing_paths -path_delay max -to [pin_of $gate ENA] -group_path_count 1]
    if {![llength $paths]} {
        puts stderr "stall_paths: no timed path into [get_full_name $gate]/ENA"
        exit 1
    }
    puts $report [format "%-28s %-14s %9.1f" [get_full_name $gate] [location $gate] [get_property [lindex $paths 0] slack]]
}
close $report
exit 0
