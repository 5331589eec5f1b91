# Staging macros: per subchannel three rows of three facing pairs in the middle band
source flow/settings.tcl
read_libraries
read_db $build_dir/3_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]
set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# Macros by name
# Order within a subchannel: bank 0 data 0 to 7 and meta, then bank 1, so bank 0 fills the south row first.
set slots {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [$inst getName]
    if {![regexp {u_staging_([ab])[./].*u_bank([01])_(data([0-7])|meta)[./]} $name -> side bank word data]} {
        error "macro $name is not a staging bank word"
    }
    set word [expr {$word eq "meta" ? 8 : $data}]
    dict set slots $side [expr {9 * $bank + $word}] $inst
}
foreach side {a b} {
    if {![dict exists $slots $side] || [dict size [dict get $slots $side]] != 18} {
        error "subchannel $side does not have 18 staging macros"
    }
}

# Grid
# x on the site grid; y on rows that also put the macro pins on M4 tracks, every 8 rows (2.16 um).
set y_grid [expr {8 * $row_height}]
proc snap_up {value origin grid} {
    expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid}
}

# Pair geometry
# The pins are on the left edge, so a pair is MY on the left and R0 on the right, pins facing over the channel.
set right_offset [expr {[snap_up [expr {$macro_width + $macro_channel}] 0 $site_width]}]
# Pairs stand back to back with their halos between them, since abutting M4 obstructions break spacing.
set pair_pitch [expr {[snap_up [expr {$right_offset + $macro_width + 2 * $macro_halo}] 0 $site_width]}]
set group_width [expr {2 * $pair_pitch + $right_offset + $macro_width}]
set row_pitch [expr {$macro_height + $macro_row_gap}]
set band_height [expr {3 * $macro_height + 2 * $macro_row_gap}]
set band_y [snap_up [expr {$core_y + ($core_height - $band_height) / 2}] $core_y $y_grid]

# Placement
foreach side {a b} {
    set half_x [expr {$core_x + ($side eq "a" ? 0 : $core_width / 2)}]
    set group_x [snap_up [expr {$half_x + ($core_width / 2 - $group_width) / 2}] $core_x $site_width]
    dict for {slot inst} [dict get $slots $side] {
        set row_index [expr {$slot / 6}]
        set column [expr {$slot % 6}]
        set x [expr {$group_x + ($column / 2) * $pair_pitch + ($column % 2) * $right_offset}]
        set y [expr {$band_y + $row_index * $row_pitch}]
        set orientation [expr {$column % 2 ? "R0" : "MY"}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
}
puts [format "macros: pairs %.3f um apart, channel %.3f um, band at y %.3f um" \
    $pair_pitch [expr {$right_offset - $macro_width}] $band_y]

# Halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

save_stage 4_macros
