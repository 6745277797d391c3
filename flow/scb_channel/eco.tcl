# the trace log's read-clock gates take trace_ready through the pop logic, against a clock that
# leads the flops by the SRAM target; their read data has 540 ps to spare (runs/channel_closure.rst)
set eco_late_clock_pins {
    u_trace_log.u_ram_high.g_read_gate.u_read_gate.u_icg/CLK
    u_trace_log.u_ram_low.g_read_gate.u_read_gate.u_icg/CLK
}

# registers that capture a path from a channel input with less than 10 ps of setup, and whose own
# paths have 40 ps to spare, take their clock one buffer later. the port budgets count from the
# register nearest the mean clock arrival, which sign-off can pick some ps after the flow's, so an
# early leaf on a port path keeps that much in hand (runs/channel_clock_tree.rst)
sta::worst_slack_cmd max
set registers {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 200 \
        -endpoint_path_count 1 -slack_max 10] {
    lappend registers [get_full_name [get_cells -of_objects [$end pin]]]
}
# each search below frees the path ends of the one before
foreach register $registers {
    set clock_pin [get_pins -quiet $register/CLK]
    if {![llength $clock_pin] || [get_full_name $clock_pin] in $eco_late_clock_pins} continue
    set launch [find_timing_paths -from [get_cells $register] -path_delay max -group_path_count 1]
    if {[llength $launch] && [sta::time_sta_ui [[lindex $launch 0] slack]] < 40.0} continue
    lappend eco_late_clock_pins [get_full_name $clock_pin]
}
utl::report "late clock pins: [llength $eco_late_clock_pins]"

