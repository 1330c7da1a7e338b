# hold and input delay cells of a layout by the class of the pins they feed
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc endpoints {inst} {
    set found {}
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                set master [[$next getMaster] getName]
                if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                    lappend queue $next
                } else {
                    lappend found $load
                }
            }
            foreach port [[$output getNet] getBTerms] { lappend found port }
        }
    }
    return $found
}

set classes [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name]} {
        set kind hold
    } elseif {[string match input_delay* $name]} {
        set kind input_delay
    } else {
        continue
    }
    # a cell that feeds pins of several classes counts once, under the first of these
    set kinds {}
    foreach pin [endpoints $inst] {
        if {$pin eq "port"} { lappend kinds output; continue }
        set master [[$pin getInst] getMaster]
        set term [[$pin getMTerm] getName]
        if {[$master isBlock]} {
            lappend kinds sram
        } elseif {$term eq "SCD"} {
            lappend kinds scan_shift
        } elseif {$term eq "SCE"} {
            lappend kinds scan_enable
        } else {
            lappend kinds functional
        }
    }
    set class other
    foreach candidate {functional sram scan_shift scan_enable output} {
        if {$candidate in $kinds} { set class $candidate; break }
    }
    dict incr classes "$kind $class"
}
foreach key [lsort [dict keys $classes]] {
    puts "HOLD $key [dict get $classes $key]"
}
