# Layout picture of a placed database
# The picture is taken without the power grid, which would cover the cells.
# Nothing is written back to the database.
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
foreach supply {VDD VSS} {
    foreach wire [[$block findNet $supply] getSWires] {
        odb::dbSWire_destroy $wire
    }
}
save_image -width 1600 $::env(IMAGE_PNG)
