# Pictures of a saved layout

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "4_place"}]

read_lef $tech_lef
read_lef $cell_lef
foreach macro [list $tile_macro $bank_macro] {
  read_lef [lindex [glob -nocomplain $platform_dir/lef/$macro.lef $sram_dir/lef/$macro.lef] 0]
}
read_def $results_dir/$stage.def

# Whole die
save_image -resolution 1.5 -display_option {Misc/Instances/Names false} \
  $reports_dir/${stage}_layout.png
