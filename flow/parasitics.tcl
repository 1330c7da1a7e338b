# corner copies of a nominal extraction
# sign-off scales the capacitance of its one extraction by 1.12 at the slow corner and by 0.88 at the fast one
# (the capacitance unit of its SPEF files), and keeps the resistance. The flow's last timing does the same
proc scaled_spef {spef copy scale} {
    set source [open $spef r]
    set target [open $copy w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $target "*C_UNIT [expr {$value * $scale}] $unit"
            set scaled 1
            break
        }
        puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} { error "$spef has no capacitance unit" }
}

proc read_corner_parasitics {spef} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set copy [file rootname $spef]_$corner.spef
        scaled_spef $spef $copy $scale
        read_spef -name $corner $copy
    }
    read_spef -name typical $spef
    set ::corner_parasitics 1
}
