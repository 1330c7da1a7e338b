package require json

lassign $argv work
set limit 15.0
set failures {}

proc read_text {name} {
    if {![file exists $name]} { return "" }
    set file [open $name r]
    set text [read $file]
    close $file
    return $text
}

# marks that place each window, which the second run must repeat
proc marks {text window} {
    if {$window eq "idle"} {
        return [regexp -all -inline -line {^FIGURE idle_(?:start|end)_ns \d+$} $text]
    }
    set marks {}
    foreach {line number} [regexp -all -inline -line {^WINDOW list (\d+) at \d+ ps$} $text] {
        if {$number <= 48} { lappend marks $line }
    }
    return $marks
}

set power [dict create]
foreach line [split [read_text $work/power.txt] \n] {
    set entry {^(idle|workload) duration_ns (\S+) pins (\d+) covered_pct (\S+)$}
    set analysis {^(idle|workload) analysis pins (\d+) simulated_pct (\S+) clock_pins (\d+) clock_simulated (\d+)$}
    if {[regexp $entry $line -> window duration pins covered]} {
        dict set power $window duration $duration
        dict set power $window covered $covered
    } elseif {[regexp $analysis $line -> window pins simulated clock_pins clock_simulated]} {
        dict set power $window simulated $simulated
        dict set power $window clock_pins $clock_pins
        dict set power $window clock_simulated $clock_simulated
    } elseif {[regexp {^parasitics (.+)$} $line -> parasitics]} {
        puts "idle_power: parasitics $parasitics"
    } elseif {[regexp {^error (.+)$} $line -> error]} {
        lappend failures $error
    }
}

set standard [dict create]
foreach window {idle workload} {
    set window_text [string trim [read_text $work/$window.window]]
    if {![regexp {^(\d+) (\d+)$} $window_text -> from to]} {
        lappend failures "no $window window"
        continue
    }
    set first [marks [read_text $work/${window}_first.log] $window]
    set second [marks [read_text $work/$window.log] $window]
    if {[llength $first] == 0 || $first ne $second} {
        lappend failures "the $window activity run does not repeat the run that placed its window"
        continue
    }
    if {![dict exists $power $window]} {
        lappend failures "no $window activity was read"
        continue
    }
    set expected [expr {($to - $from) / 1000.0}]
    set duration [dict get $power $window duration]
    if {abs($duration - $expected) > 10.0} {
        lappend failures "$window activity covers $duration ns of a $expected ns window"
    }
    set covered [dict get $power $window covered]
    if {$covered < 95.0} {
        lappend failures "$window activity reaches only $covered% of the pins"
    }

    # every clock network pin at its simulated activity
    if {![dict exists $power $window clock_pins]} {
        lappend failures "no origin of the $window pin activities"
        continue
    }
    set simulated [dict get $power $window simulated]
    if {$simulated < 95.0} {
        lappend failures "the analysis takes only $simulated% of the $window pin activities from the simulation"
    }
    set clock_pins [dict get $power $window clock_pins]
    set clock_simulated [dict get $power $window clock_simulated]
    if {$clock_pins == 0 || $clock_simulated != $clock_pins} {
        lappend failures "$window: [expr {$clock_pins - $clock_simulated}] of $clock_pins clock network pins take no\
            simulated activity"
    }

    set report [read_text $work/${window}_power.json]
    if {[catch {json::json2dict $report} groups]} {
        lappend failures "no $window power report"
        continue
    }
    set rows [dict create]
    foreach group {Total Macro Pad Sequential Combinational Clock} {
        if {[dict exists $groups $group total] && [string is double -strict [dict get $groups $group total]]} {
            dict set rows $group [dict get $groups $group total]
        }
    }
    if {[dict size $rows] != 6} {
        lappend failures "$window power report lacks a group"
        continue
    }

    # standard cells by clock structure
    set cells [dict create]
    foreach line [split [read_text $work/${window}_breakdown.txt] \n] {
        if {[regexp {^group (\S+) cells (\d+) active (\d+) mw (\S+)$} $line -> part count active milliwatts]} {
            dict set cells $part [list $count $active $milliwatts]
        }
    }
    set parts {trunk leaves gates gated_trees ungated_registers forwarded_clock gated_registers other_registers
        combinational leakage}
    set sum 0.0
    foreach part $parts {
        if {![dict exists $cells $part]} break
        set sum [expr {$sum + [lindex [dict get $cells $part] 2]}]
    }
    if {![dict exists $cells $part]} {
        lappend failures "$window breakdown lacks the group $part"
        continue
    }
    dict with rows {
        dict set standard $window [expr {$Total - $Macro - $Pad}]
        if {abs($sum - 1e3 * ($Total - $Macro - $Pad)) > 0.01 * $sum} {
            lappend failures [format "the %s breakdown sums to %.3f mW, not to the report's %.3f mW" $window $sum \
                [expr {1e3 * ($Total - $Macro - $Pad)}]]
        }
        puts [format "idle_power: %s from %.3f to %.3f us, standard cells %.3f mW (sequential %.3f, combinational\
            %.3f, clock %.3f), SRAMs %.3f mW, pads %.3f mW" $window [expr {$from / 1e6}] [expr {$to / 1e6}] \
            [expr {1e3 * ($Total - $Macro - $Pad)}] [expr {1e3 * $Sequential}] [expr {1e3 * $Combinational}] \
            [expr {1e3 * $Clock}] [expr {1e3 * $Macro}] [expr {1e3 * $Pad}]]
    }
    if {$window eq "idle"} {
        foreach part $parts {
            lassign [dict get $cells $part] count active milliwatts
            puts [format "idle_power: idle %-17s %6d cells, %6d with power, %7.3f mW" $part $count $active $milliwatts]
        }
    }
}

set ratio 0.0
if {[dict exists $standard idle] && [dict exists $standard workload]} {
    if {[dict get $standard workload] > 0.0} {
        set ratio [expr {100.0 * [dict get $standard idle] / [dict get $standard workload]}]
    } else {
        lappend failures "no standard-cell power in the workload"
    }
}

foreach failure $failures {
    puts "idle_power: $failure"
}
set verdict [expr {[llength $failures] == 0 && $ratio <= $limit && [dict size $standard] == 2 ? "PASS" : "FAIL"}]
puts [format "CHECK idle_power %s %.2f %% (%.0f)" $verdict $ratio $limit]
exit [expr {$verdict ne "PASS"}]
