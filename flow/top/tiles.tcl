# Tile placement

# Place every tile at R0 on its grid point
dict for {name origin} [dict get $geometry origins] {
    lassign $origin x y row column
    puts [format "tile row %d column %d at (%.3f, %.3f)" $row $column $x $y]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}
