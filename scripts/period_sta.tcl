# ----------------------------------------------------------------------------
# period_sta.tcl  Setup endpoints of a routed layout at another period
# ----------------------------------------------------------------------------

# Environment: LIBS (slow Liberty files), ODB (a database, or a DEF with
# LEFS), SPEF, SDC (functional constraints), PERIOD (ps), OUT (folder), and
# optionally SLACK_MAX (ps, default 0). Every core-clock period and crossing
# bound of the SDC is replaced by PERIOD in a copy, and every endpoint with
# less slack than SLACK_MAX is listed.

foreach name {LIBS ODB SPEF SDC PERIOD OUT} {
    if {![info exists ::env($name)]} {
        puts stderr "period_sta: $name is not set"
        exit 1
    }
}
file mkdir $::env(OUT)

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::env(LIBS) {
    read_liberty $lib
}
if {[string match *.def $::env(ODB)]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(ODB)
} else {
    read_db $::env(ODB)
}
# The extraction names hierarchy with its own divider.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints at the new period
# ----------------------------------------------------------------------------

set source [open $::env(SDC)]
set text [read $source]
close $source
set count [regsub -all {(create_clock -name clk +-period) +[0-9.]+} $text "\\1 $::env(PERIOD)" text]
incr count [regsub -all {set_max_delay [0-9.]+ } $text "set_max_delay $::env(PERIOD) " text]
if {$count < 4} {
    puts stderr "period_sta: only $count period lines replaced in $::env(SDC)"
    exit 1
}
set copy [file join $::env(OUT) func_period.sdc]
set sink [open $copy w]
puts $sink $text
close $sink
read_sdc $copy

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------

set table [open [file join $::env(OUT) endpoints.tsv] w]
puts $table "endpoint\tstartpoint\tslack_ps\tgroup"
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_max]
foreach path $paths {
    set end   [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [format %.1f [get_property $path slack]]
    set group [get_property [get_property $path endpoint_clock] full_name]
    puts $table "$end\t$start\t$slack\t$group"
}
close $table
puts "period_sta: [llength $paths] endpoints below $slack_max ps at $::env(PERIOD) ps"

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > [file join $::env(OUT) setup.rpt]
report_tns > [file join $::env(OUT) tns.rpt]
report_wns >> [file join $::env(OUT) tns.rpt]
exit 0
