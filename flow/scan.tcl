# Scan insertion

# Name the SDFH twin of a plain rising-edge flop, or nothing for any other cell
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# Find the net of a port, or make one
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Remove a tie cell whose output no longer reaches any pin
proc drop_idle_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set loads 0
    set ties {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            incr loads
        } elseif {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
            lappend ties [$pin getInst]
        }
    }
    if {$loads > 0} {
        return 0
    }
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
    return 1
}

# Swap every flop for its scan twin and put every scan enable on scan_en
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [port_net $block scan_en]
    set swapped 0
    set gates 0
    set ties {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential] && $twin eq "" && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
            error "scan: [$inst getName] is a [$master getName], which has no scan twin"
        }
        if {[string match ICG* [$master getName]]} {
            set enable [$inst findITerm SE]
            set old [$enable getNet]
            if {$old ne $scan_enable} {
                $enable disconnect
                $enable connect $scan_enable
                lappend ties $old
            }
            incr gates
            continue
        }
        if {$twin eq ""} {
            continue
        }

        # Rebuild the flop under its own name with the scan master
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    foreach net [lsort -unique $ties] {
        drop_idle_tie $net
    }
    puts "scan: swapped $swapped flops, $gates clock gates on scan_en"
}

# Follow a net back through buffers, inverters and clock gates to a port or a register
proc net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port [$port getName]]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
            set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            set net [[lindex $inputs 0] getNet]
        } elseif {[$master isSequential]} {
            return [list register $inst]
        } else {
            return [list logic $inst]
        }
    }
    return ""
}

# Name the clock port that reaches a flop's clock pin
proc flop_domain {inst} {
    lassign [net_source [[$inst findITerm CLK] getNet]] kind source
    if {$kind ne "port"} {
        error "scan: the clock of [$inst getName] comes from no port"
    }
    return $source
}

# Tell whether a flop is the first stage of a synchronizer: its data comes straight from a reset
# port or from a register of the other clock
proc first_sync_stage {inst domains} {
    lassign [net_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port"} {
        return [string match *rst_n $source]
    }
    if {$kind eq "register" && [dict exists $domains [$source getName]]} {
        return [expr {[dict get $domains [$source getName]] ne [dict get $domains [$inst getName]]}]
    }
    return 0
}

# Buffer one net into another
proc scan_buffer {block name from to} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    return $buffer
}

# Stitch the scan flops by place into chains of one clock domain each
proc stitch_scan_chains {chain_count chain_limit fab_chains band_height} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set band [expr {round($band_height * $dbu)}]

    # Sort the flops by clock domain
    set domains {}
    set flops {core_clk {} fab_clk {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set domain [flop_domain $inst]
        dict set domains [$inst getName] $domain
        dict lappend flops $domain $inst
    }

    # Give each domain its chains; the fab_clk chains take the highest numbers
    set plan [list core_clk [expr {$chain_count - $fab_chains}] 0 fab_clk $fab_chains [expr {$chain_count - $fab_chains}]]
    foreach {domain count first} $plan {
        set members [dict get $flops $domain]
        set total [llength $members]
        if {$total > $count * $chain_limit} {
            error "scan: $total $domain flops need more than $count chains of $chain_limit"
        }

        # Order the flops along a serpentine of horizontal bands
        set keyed {}
        foreach inst $members {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along [$inst getName] $inst]
        }
        set ordered [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] { lindex $entry 3 }]

        # Cut the order into chains of near-equal length
        for {set chain 0} {$chain < $count} {incr chain} {
            set begin [expr {$chain * $total / $count}]
            set end [expr {($chain + 1) * $total / $count - 1}]
            set members [lrange $ordered $begin $end]

            # Never end a chain on a synchronizer's first stage
            set last [expr {[llength $members] - 1}]
            while {$last >= 0 && [first_sync_stage [lindex $members $last] $domains]} {
                incr last -1
            }
            if {$last < 0} {
                error "scan: chain [expr {$first + $chain}] holds only synchronizer stages"
            }
            set tail [lindex $members $last]
            set members [lreplace $members $last $last]
            lappend members $tail

            connect_chain $block [expr {$first + $chain}] $members
        }
        puts "scan: $domain has $total flops in $count chains, at most [expr {($total + $count - 1) / $count}] a chain"
    }
}

# Wire one chain from scan_in to scan_out
proc connect_chain {block chain members} {
    set previous [port_net $block "scan_in\[$chain\]"]
    set head [odb::dbNet_create $block "scan_in_buffered_$chain"]
    scan_buffer $block "scan_in_buffer_$chain" $previous $head
    set previous $head
    foreach inst $members {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # Take scan_out off its constant driver
    set tail [port_net $block "scan_out\[$chain\]"]
    foreach pin [$tail getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        set driver [$pin getInst]
        if {[regexp {^BUF} [[$driver getMaster] getName]]} {
            set source [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            drop_idle_tie $source
        } else {
            $pin disconnect
        }
    }
    scan_buffer $block "scan_out_buffer_$chain" $previous $tail
}
