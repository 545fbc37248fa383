# CLOCK GATE LATENCY
# The tree builder balances each clock gate's branch against the free registers by delay buffers ahead of the gate,
# and overshoots: on the partition of repair-1f the settings gate's registers were clocked 0.47 ns after the
# registers' mean at the slow corner, behind a chain of six delay buffers, and the port enable register among them
# launched the paths that failed setup at the list entries' clock gates (-0.148 ns in sign-off). This step takes
# delay buffers out of such a chain while each one leaves the branch nearer the mean than it was. A buffer goes only
# where it drives nothing but the next buffer of the chain, or the gate itself, so no other branch moves.

# The late arrival at the slow corner of the register clock pins below a net, through the tree's buffers.
proc gated_sink_arrivals {net buffers} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master in $buffers} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend arrivals {*}[gated_sink_arrivals $out $buffers]
            }
        } elseif {[$iterm isClocked]} {
            lappend arrivals [get_property [get_pins [$iterm getName]] arrival_max_rise]
        }
    }
    return $arrivals
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The chain of delay buffers that serve only this gate, nearest the gate first.
proc gate_delay_chain {gate} {
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match delaybuf_* [$buffer getName]]} break
        lappend chain $buffer
        set net [[$buffer findITerm A] getNet]
    }
    return $chain
}

# Takes one buffer out: its load moves to the buffer's input net.
proc bypass_buffer {buffer} {
    set in [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm X] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $in
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
}

# A buffer also moves the gate's own clock pin earlier by its delay, so it goes only while the gate's enable keeps
# the given setup slack after it: the list entries' gates, whose enables fail first, keep their chains.
proc trim_gate_latency {clock gate_master buffers setup_margin} {
    set removed 0
    estimate_parasitics -placement
    foreach gate [[ord::get_db_block] getInsts] {
        if {[[$gate getMaster] getName] ne $gate_master} continue
        set gclk [[$gate findITerm GCLK] getNet]
        if {$gclk eq "NULL"} continue
        while 1 {
            set mean [mean_clock_arrival $clock slow]
            set arrivals [gated_sink_arrivals $gclk $buffers]
            if {![llength $arrivals]} break
            set late [expr {[mean_of $arrivals] - $mean}]
            set chain [gate_delay_chain $gate]
            if {![llength $chain]} break
            set buffer [lindex $chain 0]
            set name [$buffer getName]
            set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - \
                [get_property [get_pins $name/A] arrival_max_rise]}]
            set enable_slack [get_property [get_pins [$gate getName]/GATE] slack_max]
            if {$delay >= 2.0 * $late || $enable_slack - $delay < $setup_margin} break
            puts [format "gate latency: %s is %.3f ns late, enable slack %.3f ns, %s (%.3f ns) taken out" \
                [$gate getName] $late $enable_slack $name $delay]
            bypass_buffer $buffer
            estimate_parasitics -placement
            incr removed
        }
    }
    return $removed
}
