# Scan flop swap

# Replace every plain flop by its scan twin under the same name, with SE on the scan enable and SI open.
# A synchronizer's first stage stays plain, so that no chain passes through it.
proc swap_scan_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFFHQNx[123])_ASAP7_75t_(L|SL|R)$} $master -> base flavour]} {
            continue
        }
        set name [$inst getName]
        if {[string match *sync_meta* $name]} {
            incr kept
            continue
        }
        set twin [$db findMaster [dict get $twins $base]_ASAP7_75t_$flavour]

        # note the connections and swap
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan swap: $swapped flops swapped, $kept synchronizer stages kept"
}
