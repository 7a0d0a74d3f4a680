# HFU macro stacks

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Share the free width equally between the four lane channels
lassign [core_outline] core_x0 core_y0 core_x1 core_y1
set stacks [stack_plan]
set stack_width 0.0
foreach {stack upper lower} $stacks {
  set stack_width [expr {$stack_width + double([[$upper getMaster] getWidth]) / $micron}]
}
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $micron}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]
set channel [expr {floor(($core_x1 - $core_x0 - $stack_width) / 4 / $site_width) * $site_width}]
set gap [expr {round($::env(STACK_CHANNEL) / $row_height) * $row_height}]
report_line [format "lane channel %.2f um, stack channel %.2f um" $channel $gap]

# Place each stack flush with the south core edge, pin edges facing the stack channel
set x [expr {$core_x0 + $channel}]
foreach {stack upper lower} $stacks {
  set height [expr {double([[$lower getMaster] getHeight]) / $micron}]
  place_macro -macro_name [$lower getName] -location [list $x $core_y0] -orientation MX
  place_macro -macro_name [$upper getName] -location [list $x [expr {$core_y0 + $height + $gap}]] -orientation R0
  foreach instance [list $upper $lower] {
    $instance setPlacementStatus FIRM
    report_line [format "stack %s %-32s %-3s %8.2f %8.2f %8.2f %8.2f" $stack [plain_name $instance] \
      [$instance getOrient] {*}[outline $instance]]
  }
  set x [expr {$x + double([[$upper getMaster] getWidth]) / $micron + $channel}]
}

# Keep standard cells out of the halos
lassign $::env(MACRO_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Keep the middle of every stack's channel free of cells
# Only the capture rows, the address and staging registers and their buffers belong in a stack's channel, in the
# strips along the two pin edges. Other logic placed there has its nets leave the channel round the stack's end,
# since the macros block Metal2 to Metal4: global routing overflowed over stack B (run 03a), and in stacks A and C
# the accumulator, offset and register file flip-flops there set the worst setup and clock slew of run 04d.
set strip $::env(STACK_PIN_STRIP)
foreach {stack upper lower} $stacks {
  lassign [outline $lower] x0 y0 x1 lower_top
  lassign [outline $upper] x0 upper_bottom x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $micron)}] [expr {round(($lower_top + $strip) * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round(($upper_bottom - $strip) * $micron)}]
  report_line [format "stack %s channel kept free from y %.2f to %.2f um" $stack [expr {$lower_top + $strip}] [expr {$upper_bottom - $strip}]]
}

save_stage
