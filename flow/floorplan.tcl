# Floorplan

source flow/common.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(LAYOUT_NETLIST)
link_design hdma
read_constraints
check_constraints

# Sum the SRAM area and the cell area with every flop in its scan form
set block [ord::get_db_block]
set db [ord::get_db]
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core for the final utilization
# The core holds the SRAMs and the scan-mapped cells grown by the tree and repair,
# at the target utilization. The die around it is 1.5 times as wide as high:
# its height solves (ratio * H - 2 * margin_x) * (H - 2 * margin_y) = core area.
set core_area [expr {($sram_area + $cell_area_growth * $cell_area) / $target_utilization}]
set linear [expr {2 * $core_margin_x + 2 * $aspect_ratio * $core_margin_y}]
set constant [expr {4 * $core_margin_x * $core_margin_y - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect_ratio * $constant)) / (2 * $aspect_ratio)}]
set core_height [expr {round(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_width [expr {round(($aspect_ratio * $die_height - 2 * $core_margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]

# Take the die from a reference abstract where the settings name one
# The core keeps its margins inside that die, so rows and SRAM bands follow it.
if {[info exists outline_reference]} {
    if {![regexp -line {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} [read_file $outline_reference] -> die_width die_height]} {
        utl::error FLW 11 "$outline_reference gives no SIZE"
    }
    set core_width [expr {$die_width - 2 * $core_margin_x}]
    set core_height [expr {$die_height - 2 * $core_margin_y}]
    if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6
        || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
        utl::error FLW 12 "the die of $outline_reference leaves a core off the row and site grid"
    }
    puts [format "Floorplan: die taken from %s" $outline_reference]
}
puts [format "Floorplan: SRAM area %.0f um2, scan-mapped cell area %.0f um2" $sram_area $cell_area]
puts [format "Floorplan: core %.2f x %.2f um for %.0f um2" $core_width $core_height $core_area]
puts [format "Floorplan: die %.2f x %.2f um, %.0f um2, %.4f:1" $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

# Make die, core and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Make routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# Place the SRAMs in lane bands
# Lane 0 is the north band. Each lane's two banks sit side by side against the
# west edge in R0, so their pins face south onto the lane's logic strip.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set band_height [expr {$core_height / $lane_count}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_lane(\d+)\W+u_bank(\d+)\W+u_macro$} [$inst getName] -> lane bank]} {
        utl::error FLW 10 "[$inst getName] is no lane SRAM"
    }
    set sram_width [microns [[$inst getMaster] getWidth]]
    set sram_height [microns [[$inst getMaster] getHeight]]
    set band_top [expr {$core_top - $lane * $band_height}]
    set rows_below [expr {floor(($band_top - $sram_height - $core_bottom) / $row_height)}]
    set y [expr {$core_bottom + $rows_below * $row_height}]
    set bank_step [expr {ceil(($sram_width + $bank_gap) / $site_width) * $site_width}]
    set x [expr {$core_left + $bank * $bank_step}]
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend macros $inst
    puts [format "Floorplan: %s at %.2f %.2f" [$inst getName] $x $y]
}

# Keep cells out of the halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Block the channel between the two banks of a lane
# Only buffers may land there, so that the channel stays free for the grid.
foreach inst $macros {
    if {![regexp {u_bank1\W+u_macro$} [$inst getName]]} continue
    set box [$inst getBBox]
    set gap_right [$box xMin]
    set gap_left [expr {$gap_right - [dbu $bank_gap]}]
    set channel [odb::dbBlockage_create $block $gap_left [$box yMin] $gap_right [$box yMax]]
    $channel setSoft
}

# Cap the density of the logic strip under each lane's SRAMs
# Where the settings give a cap, the strip's western part is held to it below
# a row of strip_pin_depth microns along the SRAM pins, which stays free for
# the read registers and accumulator, so that the compressor's block slots stay
# near their coder east of the SRAMs.
if {[info exists strip_max_density]} {
    foreach inst $macros {
        if {![regexp {u_bank0\W+u_macro$} [$inst getName]]} continue
        set box [$inst getBBox]
        set band_bottom [expr {$core_bottom + floor(([microns [$box yMin]] - $core_bottom) / $band_height) * $band_height}]
        set strip_top [expr {[microns [$box yMin]] - $macro_halo_y - $strip_pin_depth}]
        set strip_right [expr {$core_left + $strip_width}]
        set strip [odb::dbBlockage_create $block [dbu $core_left] [dbu $band_bottom] [dbu $strip_right] [dbu $strip_top]]
        $strip setMaxDensity $strip_max_density
        puts [format "Floorplan: strip x %.0f to %.0f, y %.0f to %.0f held to %d%% density" \
            $core_left $strip_right $band_bottom $strip_top $strip_max_density]
    }
}

# Leave room beside the scheduler for the late change
set spare_right [expr {$core_left + $core_width - 60.0}]
set spare_top [expr {$core_bottom + 0.5 * $core_height - 40.0}]
set spare [odb::dbBlockage_create $block \
    [dbu [expr {$spare_right - $spare_box_size}]] [dbu [expr {$spare_top - $spare_box_size}]] \
    [dbu $spare_right] [dbu $spare_top]]
$spare setMaxDensity $spare_box_density

check_macros
save_stage 1_floorplan
