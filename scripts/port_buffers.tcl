# Port buffers

# Move every connection of a net but the kept terminal to a new net.
proc move_connections {block net keep name} {
    set moved [odb::dbNet_create $block $name]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $moved
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] ne $keep} {
            $bterm disconnect
            $bterm connect $moved
        }
    }
    return $moved
}

# Give every signal port but the clock a buffer of its own, so that a feedthrough gets one repeater at each end.
# buffer_ports is not used because it leaves a net that joins two ports unbuffered.
proc buffer_every_port {master_name skip} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "port buffer $master_name not found"
    }
    set inputs 0
    set outputs 0
    foreach direction {INPUT OUTPUT} {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getIoType] ne $direction || $name in $skip} {
                continue
            }
            set net [$bterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set base [string map {[ _ ] {}} $name]
            if {$direction eq "INPUT"} {
                set inst [odb::dbInst_create $block $master port_in_$base]
                set inner [move_connections $block $net $name port_in_${base}_net]
                [$inst findITerm A] connect $net
                [$inst findITerm Y] connect $inner
                incr inputs
            } else {
                set inst [odb::dbInst_create $block $master port_out_$base]
                set inner [move_connections $block $net $name port_out_${base}_net]
                [$inst findITerm A] connect $inner
                [$inst findITerm Y] connect $net
                if {[$net getName] ne $name && [$block findNet $name] eq "NULL"} {
                    $net rename $name
                }
                incr outputs
            }
        }
    }
    puts "port buffers: $inputs inputs, $outputs outputs"
}

# The net that a port's own buffer drives.
proc port_inner_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match port_in_* [[$iterm getInst] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    error "port $port has no buffer"
}

# Move each port buffer next to its pin, in the row or at the row end on the pin's side of the core,
# so that a feedthrough's repeaters sit at the pins. The legalizer then spreads them over the nearest sites.
proc place_port_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set moved 0
    foreach bterm [$block getBTerms] {
        set base [string map {[ _ ] {}} [$bterm getName]]
        set inst [$block findInst port_in_$base]
        if {$inst eq "NULL"} {
            set inst [$block findInst port_out_$base]
        }
        if {$inst eq "NULL"} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set width [[$inst getMaster] getWidth]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set y [expr {[$core yMin] + $row_height * (($y - [$core yMin]) / $row_height)}]
        if {[$box yMin] >= [$core yMax]} {
            set y [expr {[$core yMax] - $row_height}]
        } elseif {[$box yMax] <= [$core yMin]} {
            set y [$core yMin]
        } elseif {[$box xMax] <= [$core xMin]} {
            set x [$core xMin]
        } else {
            set x [expr {[$core xMax] - $width}]
        }
        set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
        $inst setLocation $x $y
        incr moved
    }
    puts "port buffers: $moved moved to their pins"
}
