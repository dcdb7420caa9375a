# Legalizing after repair without moving the cells that repair left alone

proc master_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    return $names
}

# Cells that are new or resized since the snapshot are legalized around the others, which stay where they are.
# Hold buffers crowd the spine inputs near the east pins, and a plain legalization there pushed unrelated cells up
# to 500 um away.
proc legalize_changed {before} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
            [dict get $before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    # The new cells may have to go further than the default 500 sites to find room.
    detailed_placement -max_displacement {2000 200}
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
