# Port partition pins

source [file join [file dirname [info script]] .. common pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set middle [expr {$width / 2}]
set edge_margin 2.0
set layer M5

# Place the lanes on the north edge, lane 0 at the west, rx clock and reset at the centre
# A lane's start and marker pins stand amid its data bits, since at the end of the lane they lay farthest
# from their capture flops, and the marker of lane 3 spread that lane's capture offsets by 42 ps.
set west_lanes {}
set east_lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
    set names {}
    for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
        if {$bit == 64 * $lane + 32} {
            lappend names "rx_lane_start\[$lane\]" "rx_lane_marker\[$lane\]"
        }
        lappend names "rx_lane_data\[$bit\]"
    }
    if {$lane < 2} { lappend west_lanes {*}$names } else { lappend east_lanes {*}$names }
}
place_pin_row $west_lanes north $edge_margin [expr {$middle - 0.5}] $layer
place_pin_row {rx_rst_n rx_clk} north [expr {$middle - 0.5}] [expr {$middle + 0.5}] $layer
place_pin_row [concat $east_lanes [ports_in_order credit_*]] north [expr {$middle + 0.5}] [expr {$width - $edge_margin}] $layer

# Place test, reset and buffer writes west of core_clk on the south edge
# The top brings test and reset from its southwest corner, and the packet
# SRAM pair sits under the middle of the partition.
set south_west [concat \
    [ports_in_order scan_*] [ports_in_order test_mode] [ports_in_order rst_n] \
    [ports_in_order buf_wr_*]]
place_pin_row $south_west south $edge_margin [expr {$middle - 0.5}] $layer
place_pin_row {core_clk} south [expr {$middle - 0.5}] [expr {$middle + 0.5}] $layer

# Place buffer reads, egress, lookup and settings east of core_clk
# The lookup engine lies toward the middle of the top, east of the
# partitions that are placed first.
set south_east [concat \
    [ports_in_order buf_rd_*] [ports_in_order eg_*] [ports_in_order lookup_req_*] \
    [ports_in_order lookup_rsp_*] [ports_in_order cfg_*] [ports_in_order stat_*]]
place_pin_row $south_east south [expr {$middle + 0.5}] [expr {$width - $edge_margin}] $layer

# Check that every port has a place
set missing {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach pin [$bterm getBPins] { if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 } }
    if {!$placed && [$bterm getSigType] ni {POWER GROUND}} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
    error "pins: no place for [llength $missing] ports: [lrange $missing 0 9]"
}
