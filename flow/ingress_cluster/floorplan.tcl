# Ingress cluster floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set row 0.27
set site 0.054

# Snap a length in um to a grid
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# Return the size of an instance's master in um
proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Collect partitions and SRAMs by master and name
set partitions {}
set route_banks {}
set buffer_banks {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        ingress_port {
            regexp {u_port(\d+)} $name -> port
            dict set partitions $port $inst
        }
        fakeram_256x128 {
            regexp {u_route_w(\d+)_b(\d+)} $name -> way bank
            dict set route_banks [expr {4 * $way + $bank}] $inst
        }
        fakeram7_256x256 {
            regexp {u_buf(\d+)_(\d+)} $name -> port half
            dict set buffer_banks $port $half $inst
        }
    }
}
puts "floorplan: [dict size $partitions] partitions, [dict size $route_banks] route SRAMs,\
      [expr {2 * [dict size $buffer_banks]}] packet SRAMs"
if {[dict size $partitions] != 8 || [dict size $route_banks] != 16 || [dict size $buffer_banks] != 8} {
    error "floorplan: expected 8 partitions, 16 route SRAMs and 16 packet SRAMs"
}

# Place the partitions in one row under the north strip, u_port0 at the west
# x is kept on a multiple of 0.432 um, the common grid of sites and M5 tracks, so that the top's lane pins line
# up with the partition's.
lassign [master_size [dict get $partitions 0]] partition_width partition_height
set channel $::env(PARTITION_CHANNEL)
set pitch [expr {$partition_width + $channel}]
set row_width [expr {8 * $partition_width + 7 * $channel}]
set west [snap [expr {$core_left + ($core_width - $row_width) / 2}] 0.432]
set partition_y [expr {$core_bottom + floor(($core_top - $::env(NORTH_STRIP) - $partition_height - $core_bottom) / $row) * $row}]
set partition_x {}
for {set port 0} {$port < 8} {incr port} {
    set x [snap [expr {$west + $port * $pitch}] 0.432]
    lappend partition_x $x
    place_macro -macro_name [[dict get $partitions $port] getName] -location [list $x $partition_y] \
        -orientation R0
}
puts [format "floorplan: partitions at y %.2f um, x %.2f to %.2f um, pitch %.3f um" \
    $partition_y [lindex $partition_x 0] [expr {[lindex $partition_x 7] + $partition_width}] $pitch]

# Place each port's packet SRAM pair on the south edge, centred under its partition
# Bank 0 is mirrored so that both pin edges face the channel between them, which holds the buffer pipeline.
lassign [master_size [dict get $buffer_banks 0 0]] buffer_width sram_height
set pair_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
set buffer_channel [expr {$pitch - 2 * $buffer_width - $pair_gap}]
set buffer_channels {}
for {set port 0} {$port < 8} {incr port} {
    set centre [expr {[lindex $partition_x $port] + $partition_width / 2}]
    set left [snap [expr {$centre - $buffer_channel / 2 - $buffer_width}] $site]
    set right [snap [expr {$centre + $buffer_channel / 2}] $site]
    place_macro -macro_name [[dict get $buffer_banks $port 0] getName] -location [list $left $core_bottom] \
        -orientation MY
    place_macro -macro_name [[dict get $buffer_banks $port 1] getName] -location [list $right $core_bottom] \
        -orientation R0
    lappend buffer_channels [list [expr {$left + $buffer_width}] $right]
}
puts [format "floorplan: packet SRAM pairs with %.2f um channels, %.2f um apart" $buffer_channel $pair_gap]

# Place the route SRAMs in one row of eight mirrored pairs, centred under u_port2 to u_port5
# The row sits MACRO_ROW_GAP above the packet SRAMs, so the band above it, up to the partitions, holds the lookup
# engine, stash and insertion unit. Over the SRAMs only M6 runs east to west, and with the rows abutting, global
# routing overflowed on M6 along their seam; the gap gives M2 and M4 tracks there. Way w takes pairs 2w and 2w+1.
# Each channel keeps 14 um of rows inside the halos, the least that still gets taps, to keep the row short: the
# read stage gathers words from all sixteen banks in the SRAM's own cycle. Neighbouring pairs stand
# MACRO_PAIR_GAP apart on their pinless edges, since abutting SRAMs put their M4 shapes closer than the spacing
# rule; the halos cover the gap, so it gets no rows.
lassign [master_size [dict get $route_banks 0]] route_width
set route_channel [expr {14.04 + 2 * $::env(MACRO_ROWS_HALO_X)}]
set route_pair [expr {2 * $route_width + $route_channel}]
set route_gap $::env(MACRO_PAIR_GAP)
set route_row [expr {8 * $route_pair + 7 * $route_gap}]
set route_centre [expr {([lindex $partition_x 2] + [lindex $partition_x 5] + $partition_width) / 2}]
set buffer_top [expr {double([[[dict get $buffer_banks 0 0] getBBox] yMax]) / $dbu}]
set route_y [expr {$core_bottom + ceil(($buffer_top + $::env(MACRO_ROW_GAP) - $core_bottom) / $row - 0.001) * $row}]
set route_west [expr {$route_centre - $route_row / 2}]
set left [snap $route_west $site]
for {set pair 0} {$pair < 8} {incr pair} {
    set right [snap [expr {$left + $route_width + $route_channel}] $site]
    place_macro -macro_name [[dict get $route_banks [expr {2 * $pair}]] getName] \
        -location [list $left $route_y] -orientation MY
    set upper [dict get $route_banks [expr {2 * $pair + 1}]]
    place_macro -macro_name [$upper getName] -location [list $right $route_y] -orientation R0
    set left [snap [expr {double([[$upper getBBox] xMax]) / $dbu + $route_gap}] $site]
}
puts [format "floorplan: route SRAM row at y %.2f um, x %.2f to %.2f um, pairs %.2f um apart, band of %.2f um above it" \
    $route_y $route_west [expr {$route_west + $route_row}] $route_gap [expr {$partition_y - $route_y - $sram_height}]]

# Hold the reset synchronizers at the centre of the middle band
# Beside its pin in the southwest corner, the synchronizer left the credit and channel reset registers of the
# eastern ports one hop of up to 1,150 um away (-145 ps). From the centre no hop is longer than about 550 um, and
# the asynchronous rst_n crosses to it within its bound.
lassign $::env(FLOORPLAN_RESET_REGION) reset_width reset_height
set reset_x [expr {([$core xMin] + [$core xMax]) / 2}]
set reset_y [expr {round(($route_y + $sram_height + $partition_y) / 2 * $dbu)}]
set region [odb::dbRegion_create $block core_reset]
odb::dbBox_create $region [expr {$reset_x - round($reset_width * $dbu / 2)}] [expr {$reset_y - round($reset_height * $dbu / 2)}] \
    [expr {$reset_x + round($reset_width * $dbu / 2)}] [expr {$reset_y + round($reset_height * $dbu / 2)}]
set group [odb::dbGroup_create $region core_reset]
set synchronizer 0
foreach inst [$block getInsts] {
    if {[string match u_core_reset.* [$inst getName]] || [string match u_cfg_reset.* [$inst getName]]} {
        $group addInst $inst
        incr synchronizer
    }
}

# Hold the gate that joins the two resets of the cfg_clk synchronizer there too
foreach inst [$group getInsts] {
    set reset_pin [$inst findITerm RESETN]
    if {![string match u_cfg_reset.* [$inst getName]] || $reset_pin eq "NULL"} continue
    foreach iterm [[$reset_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getGroup] eq "NULL"} {
            $group addInst [$iterm getInst]
        }
    }
}
puts [format "floorplan: %d reset synchronizer flops held at x %.1f um, y %.1f um" $synchronizer \
    [expr {double($reset_x) / $dbu}] [expr {double($reset_y) / $dbu}]]

# Keep each port's pin-side skid buffers at the foot of its packet SRAM channel, beside the egress pins
# Left free, the placer put them up to 192 um from their pins, and after the tree they missed by up to 131 ps.
# Held in the whole channel, they made the placer spread the design (half-perimeter wire up from 1.68 to 2.29 m);
# a region of FLOORPLAN_SKID_HEIGHT at the channel's foot costs 1.73 m.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set skids 0
for {set port 0} {$port < 8} {incr port} {
    lassign [lindex $buffer_channels $port] from to
    set region [odb::dbRegion_create $block egress_skid$port]
    odb::dbBox_create $region [expr {round($from * $dbu) + $halo_x}] [$core yMin] \
        [expr {round($to * $dbu) - $halo_x}] [expr {[$core yMin] + round($::env(FLOORPLAN_SKID_HEIGHT) * $dbu)}]
    set group [odb::dbGroup_create $region egress_skid$port]
    foreach inst [$block getInsts] {
        if {[string match "u_channel$port.u_*_pin_skid.*" [$inst getName]]} {
            $group addInst $inst
            incr skids
        }
    }
}
puts "floorplan: $skids pin-side skid buffer flops held at the foot of the packet SRAM channels"

# Keep each port's partition-side skid buffers in a strip under its partition
# Left free, the descriptor skid buffer of port 5 went down the band, and the partition's outputs reached it
# through ten buffers and missed setup by 41 ps at SS (layout of 536ac90). Its outputs have a whole cycle to the
# pin-side buffers.
set strip [expr {round($::env(FLOORPLAN_PARTITION_SKID_HEIGHT) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set skids 0
for {set port 0} {$port < 8} {incr port} {
    set from [expr {round([lindex $partition_x $port] * $dbu)}]
    set to [expr {$from + round($partition_width * $dbu)}]
    set top [expr {round($partition_y * $dbu) - $halo_y}]
    set region [odb::dbRegion_create $block partition_skid$port]
    odb::dbBox_create $region $from [expr {$top - $strip}] $to $top
    set group [odb::dbGroup_create $region partition_skid$port]
    foreach inst [$block getInsts] {
        if {[string match "u_channel$port.u_desc_skid.*" [$inst getName]] ||
            [string match "u_channel$port.u_read_skid.*" [$inst getName]]} {
            $group addInst $inst
            incr skids
        }
    }
}
puts "floorplan: $skids partition-side skid buffer flops held under the partitions"


# Fix every macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Place a pin on an edge, on the first free track at or after x (or y)
proc place_edge_pin {name edge along layer} {
    upvar #0 used_tracks used_tracks
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$edge in {north south}} {
        set pitch [expr {double([$tech_layer getPitchX]) / $dbu}]
        set offset [expr {double([$tech_layer getOffsetX]) / $dbu}]
    } else {
        set pitch [expr {double([$tech_layer getPitchY]) / $dbu}]
        set offset [expr {double([$tech_layer getOffsetY]) / $dbu}]
    }
    set track [expr {round(($along - $offset) / $pitch)}]
    while {[dict exists $used_tracks $edge $track] || [dict exists $used_tracks $edge [expr {$track - 1}]]} {
        incr track
    }
    dict set used_tracks $edge $track 1
    set along [expr {$offset + $track * $pitch}]
    switch $edge {
        north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
        south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
        east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
        west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Find where a port meets a partition pin, or return nothing
proc partition_pin_x {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return {} }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "ingress_port"} {
            lassign [$iterm getAvgXY] found x y
            if {$found} { return [expr {double($x) / $dbu}] }
        }
    }
    return {}
}

# Sort port names with their bits in order
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

set ::used_tracks {}

# Place lane, lane clock, reset and credit pins straight above the partition pins they feed
# A port that reaches its partition only through top logic is spread over the partition's width.
set north 0
for {set port 0} {$port < 8} {incr port} {
    set names [concat [ports_matching rx_clk$port] [ports_matching rx${port}_*] [ports_matching credit${port}_*]]
    set spare [lindex $partition_x $port]
    foreach name $names {
        set x [partition_pin_x [$block findBTerm $name]]
        if {$x eq {}} {
            set x [expr {$spare + 1.0}]
            set spare [expr {$spare + 0.5}]
        }
        place_edge_pin $name north $x M5
        incr north
    }
}
puts "floorplan: $north pins on the north edge"

# Place each port's egress pins on the south edge under its packet SRAM channel
set south 0
for {set port 0} {$port < 8} {incr port} {
    lassign [lindex $buffer_channels $port] from to
    set names [ports_matching eg${port}_*]
    set step [expr {max(($to - $from) / [llength $names], 0.096)}]
    set from [expr {($from + $to) / 2 - $step * [llength $names] / 2}]
    set index 0
    foreach name $names {
        place_edge_pin $name south [expr {$from + ($index + 0.5) * $step}] M5
        incr index
        incr south
    }
}
puts "floorplan: $south pins on the south edge"

# Place the AXI4-Lite pins on the east edge, in the band between the SRAMs and the partitions
set names [concat [ports_matching axi_*] [ports_matching cfg_*]]
set band_bottom [expr {$route_y + $sram_height}]
set step [expr {($partition_y - $band_bottom) / ([llength $names] + 1)}]
set index 0
foreach name $names {
    incr index
    place_edge_pin $name east [expr {$band_bottom + $index * $step}] M4
}
puts "floorplan: [llength $names] pins on the east edge"

# Place clock, reset and test pins in the southwest corner, clock lowest, then the scan chains above them
set names [concat core_clk rst_n scan_clk test_mode scan_en [ports_matching scan_in*] [ports_matching scan_out*]]
set y [expr {$core_bottom + 2.0}]
foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} continue
    place_edge_pin $name west $y M4
    set y [expr {$y + 0.192}]
}
puts "floorplan: [llength $names] pins in the southwest corner"

# Check that every signal port has a place
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
    error "floorplan: no place for [llength $missing] ports: [lrange $missing 0 9]"
}
