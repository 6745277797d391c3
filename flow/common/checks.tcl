# a constraint that matches nothing is an error, not a warning
proc read_sdc_checked {file} {
    utl::teeStringBegin
    read_sdc $file
    set text [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $text line]} {
        utl::error FLW 1 "$file: $line"
    }
}

# every endpoint is constrained, apart from pins that match the patterns given
proc check_constraints {{expected {}}} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    set found 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> pin]} continue
        set known 0
        foreach pattern $expected {
            if {[string match $pattern $pin]} { set known 1 }
        }
        if {!$known} { incr found }
    }
    if {$found || [regexp {loop|no clock|generated} $text]} {
        utl::error FLW 2 "check_setup: $found pins unconstrained or unclocked"
    }
}

# every supply pin of every instance is on VDD or VSS
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        utl::error FLW 3 "$open supply pins are not connected"
    }
    utl::report "every supply pin is connected"
}
