# =============================================================================
# scan_swap.tcl
# Scan flops and test-enabled clock gates for plain ones
# =============================================================================

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The new instance keeps the old one's name and the nets of the pins that
# both masters have; supply pins follow from global_connect.
proc replace_master {inst master} {
    set block [$inst getBlock]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        set iterm [$replacement findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$name: [$master getName] has no pin $pin"
        }
        $iterm connect $net
    }
    return $replacement
}

# =============================================================================
# Flops and clock gates
# =============================================================================

# Each plain flop (df*, edf*) has a scan twin of the same drive (sdf*,
# sedf*), and each latch clock gate a test-enabled one (sdlclkp).
set swapped [dict create]
set enables_moved 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {__(e?df)} $name {__s\1} scan_name] || [regsub {__(dlclkp)} $name {__s\1} scan_name]} {
        set scan_master [[ord::get_db] findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            error "no scan cell $scan_name for [$inst getName]"
        }
        set inst [replace_master $inst $scan_master]
        [$inst findITerm SCE] connect $scan_enable
        dict incr swapped "$name -> $scan_name"
    } elseif {[string match *__sdlclkp_* $name]} {
        # A gate's test enable must follow scan_en, even where synthesis tied it
        set enable [$inst findITerm SCE]
        set old_net [$enable getNet]
        if {$old_net ne $scan_enable} {
            $enable connect $scan_enable
            incr enables_moved
            if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
                set driver [[lindex [$old_net getITerms] 0] getInst]
                odb::dbNet_destroy $old_net
                set loaded 0
                foreach iterm [$driver getITerms] {
                    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                        set loaded 1
                    }
                }
                if {!$loaded} {
                    odb::dbInst_destroy $driver
                }
            }
        }
    }
}

dict for {change count} $swapped {
    puts [format "scan swap  %-60s %6d" $change $count]
}
puts [format "scan swap  %-60s %6d" "sdlclkp test enables moved to scan_en" $enables_moved]
