# ----------------------------------------------------------------------------
# scan.tcl  Scan replacement and stitching by location
# ----------------------------------------------------------------------------

proc swt_is_flop {master_name} {
    return [regexp {^sg13g2_s?df} $master_name]
}

proc swt_scan_replace {} {
    scan_replace

    set plain {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[swt_is_flop $name] && [$inst findITerm SCE] eq "NULL"} {
            lappend plain "[$inst getName] ($name)"
        }
    }
    if {[llength $plain]} {
        utl::error FLW 901 "[llength $plain] flops have no scan twin: [lrange $plain 0 9]"
    }
}

# The port that clocks a pin, through buffers, inverters and clock gates
proc swt_clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}

# A first synchronizer stage takes its D from another domain or from a tie cell
proc swt_first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set name [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $name]} { return 1 }
        if {[swt_is_flop $name] && [swt_clock_root [$driver findITerm CLK]] ne $domain} { return 1 }
    }
    return 0
}

proc swt_net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Boustrophedon order over horizontal bands
proc swt_order_by_location {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# chains: {domain {port_index ...} ...}, one chain per index on scan_in/scan_out
proc swt_stitch_chains {chains enable_port {in_bus scan_in} {out_bus scan_out}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} { utl::error FLW 902 "scan enable port $enable_port has no net" }

    # Flops by domain
    array set members {}
    set stray {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCE] eq "NULL" || ![swt_is_flop [[$inst getMaster] getName]]} continue
        set domain [swt_clock_root [$inst findITerm CLK]]
        if {![dict exists $chains $domain]} {
            lappend stray "[$inst getName] ($domain)"
            continue
        }
        lappend members($domain) $inst
    }
    if {[llength $stray]} {
        utl::error FLW 903 "[llength $stray] scan flops lie in no listed clock domain: [lrange $stray 0 9]"
    }

    dict for {domain indices} $chains {
        if {![info exists members($domain)]} {
            utl::error FLW 904 "no scan flops in clock domain $domain"
        }
        set count [llength $indices]
        set ordered [swt_order_by_location $members($domain) [expr {50 * $dbu}]]
        set total [llength $ordered]

        for {set chain 0} {$chain < $count} {incr chain} {
            set index [lindex $indices $chain]
            set first [expr {$chain * $total / $count}]
            set last [expr {($chain + 1) * $total / $count - 1}]
            set cells [lrange $ordered $first $last]

            # Tail that is no first synchronizer stage
            set tail [expr {[llength $cells] - 1}]
            while {$tail > 0 && [swt_first_stage [lindex $cells $tail] $domain]} { incr tail -1 }
            if {[swt_first_stage [lindex $cells $tail] $domain]} {
                utl::error FLW 905 "chain $index holds only first synchronizer stages"
            }
            set cells [concat [lreplace $cells $tail $tail] [list [lindex $cells $tail]]]

            set in_port [$block findBTerm "${in_bus}\[$index\]"]
            set out_port [$block findBTerm "${out_bus}\[$index\]"]
            if {$in_port eq "NULL" || $out_port eq "NULL"} {
                utl::error FLW 906 "ports ${in_bus}\[$index\] and ${out_bus}\[$index\] are needed for chain $index"
            }
            set previous [$in_port getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "${in_bus}\[$index\]"]
                $in_port connect $previous
            }

            foreach inst $cells {
                foreach pin {SCD SCE} {
                    set iterm [$inst findITerm $pin]
                    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
                }
                [$inst findITerm SCD] connect $previous
                [$inst findITerm SCE] connect $enable
                set previous [swt_net_of [$inst findITerm Q]]
            }

            # Scan output off its tie cell
            set old [$out_port getNet]
            if {$old ne "NULL"} {
                $out_port disconnect
                foreach iterm [$old getITerms] {
                    set inst [$iterm getInst]
                    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                        odb::dbInst_destroy $inst
                    }
                }
                if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                    odb::dbNet_destroy $old
                }
            }
            $out_port connect $previous
            utl::info FLW 907 "chain $index in $domain: [llength $cells] flops, [[lindex $cells 0] getName] to [[lindex $cells end] getName]"
        }
    }
}

# Nets of the buffer tree that repair may grow on a net
proc swt_buffer_tree {net} {
    set tree [list $net]
    for {set i 0} {$i < [llength $tree] && $i < 1000} {incr i} {
        foreach iterm [[lindex $tree $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend tree [$output getNet] }
                }
            }
        }
    }
    return $tree
}

# Chains as stitched: scan_in index -> {flop count, whether the chain reaches scan_out}
proc swt_trace_chains {{in_bus scan_in} {out_bus scan_out}} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {![regexp "^${in_bus}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        set length 0
        set reached 0
        while {$net ne "NULL" && $length < 100000} {
            set flop ""
            set tree [swt_buffer_tree $net]
            foreach branch $tree {
                foreach iterm [$branch getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SCD"} { set flop [$iterm getInst] }
                }
            }
            if {$flop eq ""} {
                foreach branch $tree {
                    foreach port [$branch getBTerms] {
                        if {[$port getName] eq "${out_bus}\[$index\]"} { set reached 1 }
                    }
                }
                break
            }
            incr length
            set net [[$flop findITerm Q] getNet]
        }
        dict set found $index [list $length $reached]
    }
    return $found
}
