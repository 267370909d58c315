# Timing ECO: the worst paths read before the rounds, timed again on a database
#
# Reads ECO_START with the revision's modes and reports, at the slow corner of
# the functional mode, the worst path to each endpoint that ECO_ENDPOINTS
# names (instance/pin, separated by spaces), into ECO_EXCERPT.

source [file dirname [info script]]/../flow/lib/setup.tcl
source [file dirname [info script]]/../flow/$::env(FLOW_LEVEL)/setup.tcl
source [file dirname [info script]]/rounds.tcl

set round excerpt
eco_round_read $::env(ECO_START)
set file [open $::env(ECO_EXCERPT) w]
puts $file "Database $::env(ECO_START) at $::env(CLK_CORE_PERIOD) ps, functional mode, slow corner"
close $file
foreach endpoint $::env(ECO_ENDPOINTS) {
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] != 1} {
        fail_flow "endpoint $endpoint is not one pin"
    }
    report_checks -path_delay max -scenes func_slow -to $pins -fields {fanout} >> $::env(ECO_EXCERPT)
}
