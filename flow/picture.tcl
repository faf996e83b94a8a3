# ==============================================================================
# picture.tcl
# Layout picture of a stage from its DEF
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros, pins and blockages; supply wires would hide them
save_image -resolution $picture_resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_FILE)
