# Times one sign-off timing folder again and writes its worst setup paths
# with input pins, so that wire delay can be read apart from cell delay.

suppress_message STA 1212
foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
read_db $::env(PATHS_ODB)

# The extracted SPEF names its own hierarchy divider, so it is read with
# that divider and the default is put back before the constraints.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
read_spef $::env(PATHS_SPEF)
sta::set_path_divider /

# The written constraints are in ns and fF, and the kit's Liberty in ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(PATHS_SDC)

report_worst_slack -max -digits 6 > $::env(PATHS_OUT).worst

# PATHS_TO names endpoint pins to compare across layouts, else the worst are taken.
set ends {}
if {[info exists ::env(PATHS_TO)] && $::env(PATHS_TO) ne ""} { set ends [list -to [get_pins $::env(PATHS_TO)]] }
report_checks -path_delay max {*}$ends -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4 > $::env(PATHS_OUT)
