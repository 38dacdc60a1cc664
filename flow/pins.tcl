# Pin placement
# The west edge takes the fill port, the register port, clocks, resets and
# scan. The east edge takes the four pair lanes, lane 0 northmost, each lane's
# pins together with bit 0 southmost, beside its output registers.
source $::env(PROJECT_FLOW_DIR)/load.tcl
load_stage [results 2_3_macros.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Pins go in the listed order from south to north inside a band of the edge,
# given in fractions of the die height.
proc pin_band {edge from to pins} {
    global die_height
    set_io_pin_constraint -pin_names $pins -region \
        $edge:[format %.3f [expr {$from * $die_height}]]-[format %.3f [expr {$to * $die_height}]]
    set_io_pin_constraint -pin_names $pins -group -order
}

# west edge
# Only M5 to M7 cross the position banks, and the west strip beside them is
# 6 um wide. The register port sits north of bank 0, where its wires and the
# hold buffers on its inputs find free rows. A trial with it beside bank 0
# overflowed there.
pin_band left 0.02 0.15 [concat scan_en [bus scan_in 17] [bus scan_out 17]]
pin_band left 0.15 0.60 [concat fill_valid fill_ready [bus fill_data 128]]
pin_band left 0.60 0.64 {clk rst_n}
pin_band left 0.64 0.68 {cfg_clk cfg_rst_n}
pin_band left 0.84 0.99 [concat reg_req reg_write reg_ack [bus reg_addr 16] [bus reg_wdata 32] [bus reg_rdata 32]]

# east edge, one quarter a lane
for {set lane 0} {$lane < 4} {incr lane} {
    set top [expr {1.0 - 0.25 * $lane}]
    pin_band right [expr {$top - 0.24}] [expr {$top - 0.01}] \
        [concat [bus pair${lane}_data 120] pair${lane}_valid pair${lane}_ready]
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

write_db [results 2_4_pins.odb]
