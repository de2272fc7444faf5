# Layout picture

source [file join [file dirname [info script]] kit.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(PICTURE_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and blocks without the supply grid
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $::env(PICTURE_FILE)
