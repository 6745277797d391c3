# the trace log's read-clock gates take trace_ready through the pop logic, against a clock that
# leads the flops by the SRAM target; their read data has 540 ps to spare (runs/channel_closure.rst)
set eco_late_clock_pins {
    u_trace_log.u_ram_high.g_read_gate.u_read_gate.u_icg/CLK
    u_trace_log.u_ram_low.g_read_gate.u_read_gate.u_icg/CLK
}
