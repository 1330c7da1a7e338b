# Liberty views of a corner (slow, typical or fast), as flow/views.mk names them for every stage and check
proc corner_views {corner} {
    set name VIEWS_[string toupper $corner]
    if {![info exists ::env($name)] || [llength $::env($name)] != 4} {
        error "$name is not set: run through make, which takes the views from flow/views.mk"
    }
    foreach library $::env($name) {
        if {![file readable $library]} { error "$name: $library missing" }
    }
    return $::env($name)
}

proc read_corner_views {corner} {
    foreach library [corner_views $corner] {
        read_liberty $library
    }
}
