# Clock arrival procedures

# Read the arrival of a rising clock edge at a pin
# The value lies midway between the early and late arrival, in ps after the edge at
# the source, which is how the port budgets count it. A pin that the clock does not
# reach gives an empty string.
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# List the register clock pins of a clock
# Macros and clock gates are sinks of the tree but no registers, so they are left out.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Collect arrivals of pins as a dict of pin name and ps
proc pin_arrivals {pins scene} {
    set arrivals [dict create]
    foreach pin $pins {
        set time [clock_arrival $pin $scene]
        if {$time ne ""} {
            dict set arrivals [get_full_name $pin] $time
        }
    }
    return $arrivals
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max([llength $values], 1)}
}

# List the clock pins of the SRAM macros as odb terminals
proc macro_clock_iterms {block pin_names} {
    set iterms {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $pin_names} {
                lappend iterms $iterm
            }
        }
    }
    return $iterms
}

# Lead window of a macro clock pin
# The first pattern of macro_clock_lead_by_pin that matches the pin's name gives its
# window, in ps (least, most); any other pin takes macro_clock_lead.
proc lead_window {pin_name} {
    global macro_clock_lead macro_clock_lead_by_pin
    foreach {pattern window} $macro_clock_lead_by_pin {
        if {[string match $pattern $pin_name]} {
            return $window
        }
    }
    return $macro_clock_lead
}
