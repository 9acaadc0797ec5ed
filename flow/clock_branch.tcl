# Clock branch of a clock net, found by walking up through any buffers to the clock cell that drives it.
proc clock_branch {net} {
    for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[regexp {u_icg_(in|mem|out)\.} $name -> gate]} {
            return gclk_$gate
        }
        foreach {pattern branch} {*u_free_buffer* clk_free *u_apb_clock_mux* pclk_root *u_core_clock_mux* clk_root} {
            if {[string match $pattern $name]} {
                return $branch
            }
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                break
            }
        }
    }
    return none
}
